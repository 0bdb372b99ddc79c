# ============================================================================
# vdec_lane.budgets.sdc : lane core clock and port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 888
create_clock -name clk -period $period [get_ports clk]

source constraints/vdec_lane.common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every lane port is registered next to its pin and the top drives and
# captures it from registers across the north or south band. The top takes
# 600 ps of each boundary path and the lane the rest of the period.
set outside     [at_mean_arrival clk]
set input_late  600
set output_late 600

# Root gate controls
set control_in [get_ports {lane_clk_en rst_n}]
set_input_delay {*}$outside -max $input_late $control_in
set_input_delay {*}$outside -min 0           $control_in

# Input beats and credit return (seg_)
set segment_in  [get_ports {seg_valid seg_data[*] seg_bytes[*] seg_first seg_last seg_desc[*]}]
set segment_out [get_ports {seg_freed[*]}]
set_input_delay  {*}$outside -max $input_late  $segment_in
set_input_delay  {*}$outside -min 0            $segment_in
set_output_delay {*}$outside -max $output_late $segment_out
set_output_delay {*}$outside -min 0            $segment_out

# Drain port (drain_)
set drain_in  [get_ports {drain_grant[*] drain_end_grant[*]}]
set drain_out [get_ports {drain_valid drain_data[*] drain_pad drain_level[*] drain_end_valid drain_end_count[*]}]
set_input_delay  {*}$outside -max $input_late  $drain_in
set_input_delay  {*}$outside -min 0            $drain_in
set_output_delay {*}$outside -max $output_late $drain_out
set_output_delay {*}$outside -min 0            $drain_out

# Configuration, status and busy
set status_in  [get_ports {cfg_max_bytes[*]}]
set status_out [get_ports {stat_values[*] stat_errors[*] lane_busy}]
set_input_delay  {*}$outside -max $input_late  $status_in
set_input_delay  {*}$outside -min 0            $status_in
set_output_delay {*}$outside -max $output_late $status_out
set_output_delay {*}$outside -min 0            $status_out

# Scan
# scan_en has no budget. Both sign-off modes hold it by case analysis, and
# the layout flow leaves it free, so that the shift paths get hold repair
# and its buffer tree is sized by fanout and slew rather than by the period.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $input_late  $scan_in_ports
set_input_delay  {*}$outside -min 0            $scan_in_ports
set_output_delay {*}$outside -max $output_late $scan_out_ports
set_output_delay {*}$outside -min 0            $scan_out_ports
