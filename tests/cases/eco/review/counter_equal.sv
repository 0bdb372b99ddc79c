// ============================================================================
// counter_equal.sv : next state of cone and RTL from any common state
// ============================================================================

module counter_equal (
  input logic clk,
  input logic rst_n,
  input logic output_valid,
  input logic output_ready,
  input logic take
);

  logic [15:0] rtl_stalls, cone_stalls, rtl_snapshot, cone_snapshot;
  logic        rtl_low_full, cone_low_full;
  logic [3:0]  cone_enables;

  counter_rtl u_rtl (
    .clk          (clk),
    .rst_n        (rst_n),
    .output_valid (output_valid),
    .output_ready (output_ready),
    .take         (take),
    .stalls       (rtl_stalls),
    .low_full     (rtl_low_full),
    .snapshot     (rtl_snapshot)
  );

  counter_cone u_cone (
    .clk          (clk),
    .rst_n        (rst_n),
    .output_valid (output_valid),
    .output_ready (output_ready),
    .take         (take),
    .stalls       (cone_stalls),
    .low_full     (cone_low_full),
    .snapshot     (cone_snapshot),
    .enables      (cone_enables)
  );

  // Both start from one state, any state, reachable from reset or not
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  wire same = {cone_stalls, cone_low_full, cone_snapshot} == {rtl_stalls, rtl_low_full, rtl_snapshot};
  wire stall = output_valid && !output_ready;

  always_comb begin
    if (first) begin
      assume (same);
    end
    assert (same);

    // Idle: every gate of the count shut
    if (rst_n && !stall) begin
      assert (cone_enables == 4'b0);
    end
  end

endmodule
