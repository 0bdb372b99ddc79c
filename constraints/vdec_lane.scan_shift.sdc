# ============================================================================
# vdec_lane.scan_shift.sdc : lane partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 10000
create_clock -name clk -period $period [get_ports clk]

source constraints/vdec_lane.common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift runs with scan_en held at 1, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port has 40% of the shift period each way
set outside [at_mean_arrival clk]
set budget  4000
set inputs  [get_ports {lane_clk_en rst_n seg_valid seg_data[*] seg_bytes[*] seg_first seg_last
                        seg_desc[*] drain_grant[*] drain_end_grant[*] cfg_max_bytes[*] scan_in[*]}]
set outputs [all_outputs]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs
