// Small stitched netlist of scan_small.v with a spare group's flop, tied low
// and on no chain
module scan_case(clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire gated_clk;
  wire spare_00_low;
  wire f0_qn, f0_inverted, f1_qn, f2_qn, f3_qn, in1_gated, en_buffered;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(1'b0), .SE(scan_en), .CLK(clk));
  SDFHx1_ASAP7_75t_R f0 (.QN(f0_qn), .D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(gated_clk));
  INVx1_ASAP7_75t_R scan_inverter (.Y(f0_inverted), .A(f0_qn));
  SDFHx1_ASAP7_75t_SL f1 (.QN(f1_qn), .D(d), .SE(scan_en), .SI(f0_inverted), .CLK(gated_clk));
  BUFx2_ASAP7_75t_L scan_buffer (.Y(scan_out[0]), .A(f1_qn));
  BUFx2_ASAP7_75t_R en_buffer (.Y(en_buffered), .A(scan_en));
  AND2x2_ASAP7_75t_R gate_in_1 (.Y(in1_gated), .A(scan_in[1]), .B(en_buffered));
  SDFHx1_ASAP7_75t_R f2 (.QN(f2_qn), .D(d), .SE(scan_en), .SI(in1_gated), .CLK(clk));
  SDFHx2_ASAP7_75t_L f3 (.QN(f3_qn), .D(f2_qn), .SE(scan_en), .SI(f2_qn), .CLK(clk));
  AND2x2_ASAP7_75t_R gate_out_1 (.Y(scan_out[1]), .A(scan_en), .B(f3_qn));
  TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00_low));
  SDFHx1_ASAP7_75t_R spare_00_flop (.QN(), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low), .CLK(spare_00_low));
endmodule
