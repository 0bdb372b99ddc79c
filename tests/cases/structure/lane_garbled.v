// Bad case: a behavioural line in a netlist
module vdec_lane(clk, lane_clk_en, d, q);
  input clk;
  input lane_clk_en;
  input [8:0] d;
  output [8:0] q;
  wire enable_q;
  wire gated_clk;
  wire clk_buffered;
  always @(posedge clk) stray <= d[0];
  DFFHQNx1_ASAP7_75t_R enable_capture (.QN(enable_q), .D(lane_clk_en), .CLK(clk));
  ICGx1_ASAP7_75t_R u_root_gate (.GCLK(gated_clk), .ENA(enable_q), .SE(1'b0), .CLK(clk));
  BUFx2_ASAP7_75t_SL clock_buffer (.Y(clk_buffered), .A(gated_clk));
  DFFHQNx1_ASAP7_75t_R r0 (.QN(q[0]), .D(d[0]), .CLK(clk_buffered));
  DFFHQNx1_ASAP7_75t_R r1 (.QN(q[1]), .D(d[1]), .CLK(clk_buffered));
  DFFHQNx1_ASAP7_75t_L r2 (.QN(q[2]), .D(d[2]), .CLK(clk_buffered));
  DFFHQNx1_ASAP7_75t_R r3 (.QN(q[3]), .D(d[3]), .CLK(clk_buffered));
  DFFHQNx1_ASAP7_75t_R r4 (.QN(q[4]), .D(d[4]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r5 (.QN(q[5]), .D(d[5]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r6 (.QN(q[6]), .D(d[6]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r7 (.QN(q[7]), .D(d[7]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R r8 (.QN(q[8]), .D(d[8]), .CLK(gated_clk));
endmodule
