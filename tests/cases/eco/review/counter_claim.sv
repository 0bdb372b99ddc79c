// ============================================================================
// counter_claim.sv : a full count reloads its own value
// ============================================================================

module counter_claim (
  input logic clk,
  input logic rst_n,
  input logic output_valid,
  input logic output_ready,
  input logic take
);

  logic [15:0] stalls, snapshot;
  logic        low_full;

  counter_rtl u_rtl (
    .clk          (clk),
    .rst_n        (rst_n),
    .output_valid (output_valid),
    .output_ready (output_ready),
    .take         (take),
    .stalls       (stalls),
    .low_full     (low_full),
    .snapshot     (snapshot)
  );

  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  wire full = low_full && stalls[0] && (&stalls[15:8]);

`ifdef REACHABLE
  // The flag as reset and counting leave it
  always_comb begin
    assume (low_full == (stalls[7:0] == 8'hFF));
  end
`endif

  always_ff @(posedge clk) begin
    if (!first && $past(rst_n && full)) begin
      assert ({stalls, low_full} == $past({stalls, low_full}));
    end
  end

endmodule
