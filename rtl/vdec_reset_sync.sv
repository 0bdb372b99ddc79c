// ============================================================================
// vdec_reset_sync.sv : reset synchronizer, synchronous release and assert
// ============================================================================

module vdec_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // No ASAP7 scan flop has an asynchronous reset, so the raw reset is
  // sampled like data and acts two cycles after it changes.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
