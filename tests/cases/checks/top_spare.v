// ============================================================================
// top_spare.v : top.v with a spare group's flop, its clock held by the tie cell
// ============================================================================
module vdec_cluster(clk, scan_en, lane_enable, data_in, data_out);
  input clk;
  input scan_en;
  input [3:0] lane_enable;
  input data_in;
  output [3:0] data_out;
  wire [3:0] lane_clk_en;
  wire [3:0] lane_out;
  wire top_stage;
  wire top_enable;
  wire tie_low;
  TIELOx1_ASAP7_75t_R spare_00_tie (
    .L(tie_low)
  );
  SDFHx1_ASAP7_75t_R spare_00_flop (
    .CLK(tie_low),
    .D(tie_low),
    .SE(tie_low),
    .SI(tie_low),
    .QN()
  );
  DFFHQNx1_ASAP7_75t_R \stage_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(top_stage)
  );
  INVx1_ASAP7_75t_R _0001_ (
    .A(top_stage),
    .Y(top_enable)
  );
  DFFHQNx1_ASAP7_75t_R \enable_reg[0]  (
    .CLK(clk),
    .D(lane_enable[0]),
    .QN(lane_clk_en[0])
  );
  vdec_lane \g_lane[0].u_lane  (
    .clk(clk),
    .lane_clk_en(lane_clk_en[0]),
    .scan_en(scan_en),
    .data_in(top_stage),
    .data_out(lane_out[0])
  );
  DFFHQNx1_ASAP7_75t_R \out_reg[0]  (
    .CLK(clk),
    .D(lane_out[0]),
    .QN(data_out[0])
  );
  DFFHQNx1_ASAP7_75t_R \enable_reg[1]  (
    .CLK(clk),
    .D(lane_enable[1]),
    .QN(lane_clk_en[1])
  );
  vdec_lane \g_lane[1].u_lane  (
    .clk(clk),
    .lane_clk_en(lane_clk_en[1]),
    .scan_en(scan_en),
    .data_in(top_stage),
    .data_out(lane_out[1])
  );
  DFFHQNx1_ASAP7_75t_R \out_reg[1]  (
    .CLK(clk),
    .D(lane_out[1]),
    .QN(data_out[1])
  );
  DFFHQNx1_ASAP7_75t_R \enable_reg[2]  (
    .CLK(clk),
    .D(lane_enable[2]),
    .QN(lane_clk_en[2])
  );
  vdec_lane \g_lane[2].u_lane  (
    .clk(clk),
    .lane_clk_en(lane_clk_en[2]),
    .scan_en(scan_en),
    .data_in(top_stage),
    .data_out(lane_out[2])
  );
  DFFHQNx1_ASAP7_75t_R \out_reg[2]  (
    .CLK(clk),
    .D(lane_out[2]),
    .QN(data_out[2])
  );
  DFFHQNx1_ASAP7_75t_R \enable_reg[3]  (
    .CLK(clk),
    .D(lane_enable[3]),
    .QN(lane_clk_en[3])
  );
  vdec_lane \g_lane[3].u_lane  (
    .clk(clk),
    .lane_clk_en(lane_clk_en[3]),
    .scan_en(scan_en),
    .data_in(top_stage),
    .data_out(lane_out[3])
  );
  DFFHQNx1_ASAP7_75t_R \out_reg[3]  (
    .CLK(clk),
    .D(lane_out[3]),
    .QN(data_out[3])
  );
  fakeram_256x128 \u_tensor_banks.g_bank[0].u_macro  (
    .clk(clk),
    .ce_in(top_enable),
    .we_in(top_stage),
    .addr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .wd_in(128'h0),
    .rd_out()
  );
  fakeram_256x128 \u_tensor_banks.g_bank[1].u_macro  (
    .clk(clk),
    .ce_in(top_enable),
    .we_in(top_stage),
    .addr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .wd_in(128'h0),
    .rd_out()
  );
  fakeram_256x128 \u_tensor_banks.g_bank[2].u_macro  (
    .clk(clk),
    .ce_in(top_enable),
    .we_in(top_stage),
    .addr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .wd_in(128'h0),
    .rd_out()
  );
  fakeram_256x128 \u_tensor_banks.g_bank[3].u_macro  (
    .clk(clk),
    .ce_in(top_enable),
    .we_in(top_stage),
    .addr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .wd_in(128'h0),
    .rd_out()
  );
  fakeram_256x128 \u_tensor_banks.g_bank[4].u_macro  (
    .clk(clk),
    .ce_in(top_enable),
    .we_in(top_stage),
    .addr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .wd_in(128'h0),
    .rd_out()
  );
  fakeram_256x128 \u_tensor_banks.g_bank[5].u_macro  (
    .clk(clk),
    .ce_in(top_enable),
    .we_in(top_stage),
    .addr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .wd_in(128'h0),
    .rd_out()
  );
  fakeram_256x128 \u_tensor_banks.g_bank[6].u_macro  (
    .clk(clk),
    .ce_in(top_enable),
    .we_in(top_stage),
    .addr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .wd_in(128'h0),
    .rd_out()
  );
  fakeram_256x128 \u_tensor_banks.g_bank[7].u_macro  (
    .clk(clk),
    .ce_in(top_enable),
    .we_in(top_stage),
    .addr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .wd_in(128'h0),
    .rd_out()
  );
  fakeregfile_128x64 \u_desc_queue.u_macro  (
    .wclk(clk),
    .rclk(clk),
    .wen_in(top_enable),
    .ren_in(top_stage),
    .waddr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .raddr_in({ top_stage, top_stage, top_stage, top_stage, top_stage, top_stage, top_enable }),
    .wdata_in(64'h0),
    .wmask_in(64'hffffffffffffffff),
    .rdata_out()
  );
endmodule
