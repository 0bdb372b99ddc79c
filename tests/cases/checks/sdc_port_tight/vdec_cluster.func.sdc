# ============================================================================
# vdec_cluster.func.sdc : small cluster case, late outputs, functional mode
# ============================================================================

create_clock -name clk -period 8000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_input_delay  -clock clk -max 300 [get_ports {data_in lane_enable[*]}]
set_input_delay  -clock clk -min 50  [get_ports {data_in lane_enable[*]}]
set_output_delay -clock clk -max 7990 [get_ports {data_out[*]}]
set_output_delay -clock clk -min 0   [get_ports {data_out[*]}]
set_case_analysis 0 [get_ports scan_en]
