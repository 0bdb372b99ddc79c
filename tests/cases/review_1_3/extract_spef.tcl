# ============================================================================
# extract_spef.tcl : SPEF of a routed database, with the flow's rules
# ============================================================================

read_db $::env(CASE_DATABASE)
extract_parasitics -ext_model_file $::env(CASE_PLATFORM)/rcx_patterns.rules
write_spef $::env(CASE_SPEF)
puts "EXTRACT DONE"
