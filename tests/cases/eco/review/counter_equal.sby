# ============================================================================
# counter_equal.sby : cone and RTL from any common state
# ============================================================================

[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read -formal -sv counter_rtl.sv
read -formal -sv counter_cone.sv
read -formal -sv counter_equal.sv
prep -top counter_equal

[files]
counter_rtl.sv
counter_cone.sv
counter_equal.sv
