# ============================================================================
# pdn.tcl : cluster power grid, M1 to M9
# ============================================================================

source $::env(CLUSTER_FLOW)/geometry.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap offsets
# ----------------------------------------------------------------------------
# M8 and M9 straps repeat every 5 um for each rail, in step with the 50 um
# bump pitch. A VDD strap lies a quarter pitch below or west of every bump
# centre and a VSS strap a quarter pitch above or east of it, so every 16 um
# pad has three straps of each rail under it. Offsets count from the core's
# corner.
set plan [cluster_plan]
lassign [dict get $plan die]  - - die_width die_height
lassign [dict get $plan core] core_west core_south
set first_bump [lindex [cluster_bumps $die_width $die_height] 0]
lassign $first_bump - bump_x bump_y

# The offset places a strap's centre line. Straps 1.5 um wide keep the 1 um
# spacing that wires as long as the die need.
set mesh_pitch 5.0
set mesh_width 1.5
proc mesh_offset {centre origin pitch} {
    set offset [expr {$centre - $origin}]
    expr {$offset - floor($offset / $pitch) * $pitch}
}
set m9_offset [mesh_offset [expr {$bump_x - $mesh_pitch / 4}] $core_west  $mesh_pitch]
set m8_offset [mesh_offset [expr {$bump_y - $mesh_pitch / 4}] $core_south $mesh_pitch]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows, M5 and M6 straps mesh them, M7 straps
# run north to south over every region and join the lanes' M6 supply pins,
# and M8 and M9 form the bump mesh. The M5 straps stand 2.7 um apart, half
# the lane's pitch, so that no clock buffer of the trunk lies more than
# 1.35 um of rail from a strap: at 5.4 um two trunk buffers between straps
# drew the rails 2.24% down (run C6 of release 1.3).
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
    -offset $m9_offset -extend_to_boundary

# Vias
# V6 and V8 arrays at the default cut pitch break the cut spacing rules, so
# both get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The core's M7 straps cross each lane and drop onto its M6 supply pins.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells vdec_lane -halo 0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# The macros' supply pins run across them on M4. M5 straps over each macro
# join them to the core's M6 straps. The grid's halo is kept under the rows'
# cut, so that the rails next to each macro still meet core straps.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeregfile_128x64} -orient {R0 MY} -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
