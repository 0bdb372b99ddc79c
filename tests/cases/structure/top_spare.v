// Small top netlist of top_small.v with a spare flop, its clock tied low
module vdec_cluster(clk, enable, d, q);
  input clk;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire gated_clk;
  wire spare_00_low;
  vdec_lane u_lane0 (.clk(clk), .lane_clk_en(enable), .d(d[8:0]), .q());
  vdec_lane u_lane1 (.clk(clk), .lane_clk_en(enable), .d(d[8:0]), .q());
  vdec_lane u_lane2 (.clk(clk), .lane_clk_en(enable), .d(d[8:0]), .q());
  vdec_lane u_lane3 (.clk(clk), .lane_clk_en(enable), .d(d[8:0]), .q());
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  DFFHQNx1_ASAP7_75t_R r0 (.QN(q[0]), .D(d[0]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r1 (.QN(q[1]), .D(d[1]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r2 (.QN(q[2]), .D(d[2]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r3 (.QN(q[3]), .D(d[3]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r4 (.QN(q[4]), .D(d[4]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r5 (.QN(q[5]), .D(d[5]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r6 (.QN(q[6]), .D(d[6]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r7 (.QN(q[7]), .D(d[7]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r8 (.QN(q[8]), .D(d[8]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_SL r9 (.QN(q[9]), .D(d[9]), .CLK(gated_clk));
  TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00_low));
  SDFHx1_ASAP7_75t_R spare_00_flop (.QN(), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low), .CLK(spare_00_low));
endmodule
