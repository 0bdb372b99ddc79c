# ============================================================================
# tapcell.tcl : cluster taps and row cuts around the macros
# ============================================================================

# Rows are cut one halo around each macro. Pieces under 14 um, which are left
# only in the closed channels and between macros, are dropped, because rows
# that short beside a macro get no tap.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   1.08 \
    -halo_width_y   1.08 \
    -row_min_width  14.0
