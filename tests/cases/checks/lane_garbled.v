// ============================================================================
// lane_garbled.v : small lane netlist with a broken instance
// ============================================================================
module vdec_lane(clk, lane_clk_en, scan_en, data_in, data_out);
  input clk;
  input lane_clk_en;
  input scan_en;
  input data_in;
  output data_out;
  wire gated_clk;
  wire [15:0] chain;
  wire stage;
  wire bank_enable;
  ICGx1_ASAP7_75t_R \u_root_gate.u_icg  (
    .CLK(clk),
    .ENA(lane_clk_en),
    .SE(scan_en),
    .GCLK(gated_clk)
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[0]  (
    .CLK(gated_clk),
    .D(data_in),
    .QN(chain[0])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[1]  (
    .CLK(gated_clk),
    .D(chain[0]),
    .QN(chain[1])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[2]  (
    .CLK(gated_clk),
    .D(chain[1]),
    .QN(chain[2])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[3]  (
    .CLK(gated_clk),
    .D(chain[2]),
    .QN(chain[3])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[4]  (
    .CLK(gated_clk),
    .D(chain[3]),
    .QN(chain[4])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[5]  ;(
    .CLK(gated_clk),
    .D(chain[4]),
    .QN(chain[5])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[6]  (
    .CLK(gated_clk),
    .D(chain[5]),
    .QN(chain[6])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[7]  (
    .CLK(gated_clk),
    .D(chain[6]),
    .QN(chain[7])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[8]  (
    .CLK(gated_clk),
    .D(chain[7]),
    .QN(chain[8])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[9]  (
    .CLK(gated_clk),
    .D(chain[8]),
    .QN(chain[9])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[10]  (
    .CLK(gated_clk),
    .D(chain[9]),
    .QN(chain[10])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[11]  (
    .CLK(gated_clk),
    .D(chain[10]),
    .QN(chain[11])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[12]  (
    .CLK(gated_clk),
    .D(chain[11]),
    .QN(chain[12])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[13]  (
    .CLK(gated_clk),
    .D(chain[12]),
    .QN(chain[13])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[14]  (
    .CLK(gated_clk),
    .D(chain[13]),
    .QN(chain[14])
  );
  DFFHQNx1_ASAP7_75t_R \chain_reg[15]  (
    .CLK(gated_clk),
    .D(chain[14]),
    .QN(chain[15])
  );
  DFFHQNx1_ASAP7_75t_L \enable_reg  (
    .CLK(gated_clk),
    .D(chain[15]),
    .QN(bank_enable)
  );
  INVx1_ASAP7_75t_SL _0001_ (
    .A(bank_enable),
    .Y(data_out)
  );
  XOR2x2_ASAP7_75t_R _0002_ (
    .A(chain[7]),
    .B(chain[15]),
    .Y(stage)
  );
  fakeram_256x64 \g_bank[0].u_bank.u_macro  (
    .clk(gated_clk),
    .ce_in(bank_enable),
    .we_in(stage),
    .addr_in({ stage, stage, stage, stage, stage, stage, stage, bank_enable }),
    .wd_in(64'h0),
    .rd_out()
  );
  fakeram_256x64 \g_bank[1].u_bank.u_macro  (
    .clk(gated_clk),
    .ce_in(bank_enable),
    .we_in(stage),
    .addr_in({ stage, stage, stage, stage, stage, stage, stage, bank_enable }),
    .wd_in(64'h0),
    .rd_out()
  );
  fakeram_256x64 \g_bank[2].u_bank.u_macro  (
    .clk(gated_clk),
    .ce_in(bank_enable),
    .we_in(stage),
    .addr_in({ stage, stage, stage, stage, stage, stage, stage, bank_enable }),
    .wd_in(64'h0),
    .rd_out()
  );
  fakeram_256x64 \g_bank[3].u_bank.u_macro  (
    .clk(gated_clk),
    .ce_in(bank_enable),
    .we_in(stage),
    .addr_in({ stage, stage, stage, stage, stage, stage, stage, bank_enable }),
    .wd_in(64'h0),
    .rd_out()
  );
  fakeregfile_64x64 \u_skid_lo.u_macro  (
    .wclk(gated_clk),
    .rclk(gated_clk),
    .wen_in(bank_enable),
    .ren_in(stage),
    .waddr_in({ stage, stage, stage, stage, stage, bank_enable }),
    .raddr_in({ stage, stage, stage, stage, stage, bank_enable }),
    .wdata_in(64'h0),
    .wmask_in(64'hffffffffffffffff),
    .rdata_out()
  );
  fakeregfile_64x64 \u_skid_hi.u_macro  (
    .wclk(gated_clk),
    .rclk(gated_clk),
    .wen_in(bank_enable),
    .ren_in(stage),
    .waddr_in({ stage, stage, stage, stage, stage, bank_enable }),
    .raddr_in({ stage, stage, stage, stage, stage, bank_enable }),
    .wdata_in(64'h0),
    .wmask_in(64'hffffffffffffffff),
    .rdata_out()
  );
endmodule
