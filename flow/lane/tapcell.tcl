# ============================================================================
# tapcell.tcl : lane taps and keep-outs around the SRAMs
# ============================================================================

# Rows are cut around each macro by the row halo, which is the macros'
# keep-out. It leaves each channel between facing pin edges 12 um of rows.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
