# ============================================================================
# vdec_cluster.scan_shift.sdc : cluster top, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 10000
set ring_period 10000
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

source constraints/vdec_cluster.common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift runs with scan_en held at 1, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# Chains are kept per clock domain, so no shift path crosses. The functional
# crossings stay bounded by one clk period, with hold left unchecked across
# the asynchronous boundary.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------
# Every port has 40% of the shift period each way
set core_clock [port_reference clk]
set budget     4000

set core_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tdest[*] s_axis_tuser[*]
                         s_axis_tlast s_axis_tvalid m_axis_tready
                         scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                         scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                         scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                         scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*]
                         m_axis_tlast m_axis_tvalid
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                         scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                         scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                         scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_clock -max $budget $core_in
set_input_delay  {*}$core_clock -min 0       $core_in
set_output_delay {*}$core_clock -max $budget $core_out
set_output_delay {*}$core_clock -min 0       $core_out

# Core reset
# rst_n is asynchronous and passes a two-flop synchronizer, so it is bounded
# by one clk period from the pin and its hold is not checked.
set core_reset [get_ports rst_n]
set_input_delay  {*}$core_clock -max $budget $core_reset
set_input_delay  {*}$core_clock -min 0       $core_reset
set_max_delay $core_period -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset

# ----------------------------------------------------------------------------
# ring_clk ports
# ----------------------------------------------------------------------------
set ring_clock [port_reference ring_clk]

set ring_in  [get_ports {ring_in_valid ring_in_data[*] scan_in[20]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[20]}]
set_input_delay  {*}$ring_clock -max $budget $ring_in
set_input_delay  {*}$ring_clock -min 0       $ring_in
set_output_delay {*}$ring_clock -max $budget $ring_out
set_output_delay {*}$ring_clock -min 0       $ring_out

# Ring reset
# ring_rst_n is asynchronous and passes a two-flop synchronizer, so it is
# bounded by one ring_clk period from the pin and its hold is not checked.
set ring_reset [get_ports ring_rst_n]
set_input_delay  {*}$ring_clock -max $budget $ring_reset
set_input_delay  {*}$ring_clock -min 0       $ring_reset
set_max_delay $ring_period -ignore_clock_latency -from $ring_reset
set_false_path -hold -from $ring_reset
