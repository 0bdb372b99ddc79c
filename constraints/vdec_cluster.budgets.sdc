# ============================================================================
# vdec_cluster.budgets.sdc : cluster clocks, crossings and port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 888
set ring_period 4000
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

source constraints/vdec_cluster.common.sdc

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The copy handshake passes words under a request and acknowledge through
# two-flop synchronizers. Each crossing is bounded by one clk period, so that
# the held words settle before the synchronized signal can be seen, and hold
# is not checked across the asynchronous boundary.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------
set core_clock  [port_reference clk]
set input_late  424
set output_late 376

# Input stream (s_axis)
set stream_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tdest[*] s_axis_tuser[*]
                           s_axis_tlast s_axis_tvalid}]
set stream_out [get_ports {s_axis_tready}]
set_input_delay  {*}$core_clock -max $input_late  $stream_in
set_input_delay  {*}$core_clock -min 0            $stream_in
set_output_delay {*}$core_clock -max $output_late $stream_out
set_output_delay {*}$core_clock -min 0            $stream_out

# Output stream (m_axis)
set rows_in  [get_ports {m_axis_tready}]
set rows_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$core_clock -max $input_late  $rows_in
set_input_delay  {*}$core_clock -min 0            $rows_in
set_output_delay {*}$core_clock -max $output_late $rows_out
set_output_delay {*}$core_clock -min 0            $rows_out

# Core reset
# rst_n is asynchronous and passes a two-flop synchronizer, so it is bounded
# by one clk period from the pin and its hold is not checked. The bound
# ignores clock latency, so its budget counts from the clock's edge without
# a reference pin: with one, the tree's latency at that pin (about 580 ps at
# SS) would be added to the pin's arrival but not to the sampling flop's.
set core_reset [get_ports rst_n]
set_input_delay  -clock clk -max $input_late $core_reset
set_input_delay  -clock clk -min 0           $core_reset
set_max_delay $core_period -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset

# Scan chains 0 to 19
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                              scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                              scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_clock -max $input_late  $core_scan_in
set_input_delay  {*}$core_clock -min 0            $core_scan_in
set_output_delay {*}$core_clock -max $output_late $core_scan_out
set_output_delay {*}$core_clock -min 0            $core_scan_out

# ----------------------------------------------------------------------------
# ring_clk ports
# ----------------------------------------------------------------------------
set ring_clock  [port_reference ring_clk]
set ring_budget 2000

# Register ring
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max $ring_budget $ring_in
set_input_delay  {*}$ring_clock -min 0            $ring_in
set_output_delay {*}$ring_clock -max $ring_budget $ring_out
set_output_delay {*}$ring_clock -min 0            $ring_out

# Ring reset
# ring_rst_n is asynchronous and passes a two-flop synchronizer, so it is
# bounded by one ring_clk period from the pin and its hold is not checked.
set ring_reset [get_ports ring_rst_n]
set_input_delay  {*}$ring_clock -max $ring_budget $ring_reset
set_input_delay  {*}$ring_clock -min 0            $ring_reset
set_max_delay $ring_period -ignore_clock_latency -from $ring_reset
set_false_path -hold -from $ring_reset

# Scan chain 20
set ring_scan_in  [get_ports {scan_in[20]}]
set ring_scan_out [get_ports {scan_out[20]}]
set_input_delay  {*}$ring_clock -max $ring_budget $ring_scan_in
set_input_delay  {*}$ring_clock -min 0            $ring_scan_in
set_output_delay {*}$ring_clock -max $ring_budget $ring_scan_out
set_output_delay {*}$ring_clock -min 0            $ring_scan_out
