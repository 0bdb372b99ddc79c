# ============================================================================
# counter_claim.sby : a full count reloads its own value
# ============================================================================

[tasks]
any
reachable

[options]
mode bmc
depth 4

[engines]
smtbmc yices

[script]
reachable: read -define REACHABLE
read -formal -sv counter_rtl.sv
read -formal -sv counter_claim.sv
prep -top counter_claim

[files]
counter_rtl.sv
counter_claim.sv
