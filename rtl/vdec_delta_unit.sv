// ============================================================================
// vdec_delta_unit.sv : prefix sums and the running base
// ============================================================================

module vdec_delta_unit
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flow,

  // Decoder side
  input  logic         values_valid,
  input  logic [63:0]  values [VALUES_PER_CYCLE],
  input  logic [$clog2(VALUES_PER_CYCLE+1)-1:0] values_count,
  input  logic [1:0]   values_kind,
  input  logic         values_restart,
  input  logic         values_segment_end,

  // Bank writer side
  output logic         out_valid,
  output logic [63:0]  out_values [VALUES_PER_CYCLE],
  output logic [$clog2(VALUES_PER_CYCLE+1)-1:0] out_count,
  output logic         out_segment_end,
  output logic         busy
);

  localparam int VPC        = VALUES_PER_CYCLE;
  localparam int COUNT_BITS = $clog2(VPC + 1);

  // ---------------------------------------------------------------------------
  // Stage 1: prefix sums
  // ---------------------------------------------------------------------------

  logic [63:0] prefix [VPC];

  always_comb begin
    for (int k = 0; k < VPC; k++) begin
      if (values_kind == KIND_DELTA) begin
        prefix[k] = '0;
        for (int j = 0; j <= k; j++) begin
          prefix[k] = prefix[k] + values[j];
        end
      end else begin
        prefix[k] = values[k];
      end
    end
  end

  logic                  sum_valid;
  logic [63:0]           sums [VPC];
  logic [COUNT_BITS-1:0] sum_count;
  logic                  sum_delta;
  logic                  sum_keep_base;
  logic                  sum_segment_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else if (flow) begin
      sum_valid <= values_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_count       <= '0;
      sum_delta       <= 1'b0;
      sum_keep_base   <= 1'b0;
      sum_segment_end <= 1'b0;
    end else if (flow && values_valid) begin
      sum_count       <= values_count;
      sum_delta       <= values_kind == KIND_DELTA;
      sum_keep_base   <= values_kind == KIND_DELTA && !values_restart;
      sum_segment_end <= values_segment_end;
    end
  end

  always_ff @(posedge clk) begin
    if (flow && values_valid) begin
      for (int k = 0; k < VPC; k++) begin
        sums[k] <= prefix[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: running base
  // ---------------------------------------------------------------------------

  // The restart select follows the adds, so that its flag, which reaches
  // every adder bit, stays off the carry chains. Other kinds take the sums.
  logic [63:0] base;

  // Base loop: one add and one select ahead of the register
  always_ff @(posedge clk) begin
    if (rst) begin
      base <= '0;
    end else if (flow && sum_valid && sum_delta) begin
      base <= sum_keep_base ? base + sums[VPC-1] : sums[VPC-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (flow) begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count       <= '0;
      out_segment_end <= 1'b0;
    end else if (flow && sum_valid) begin
      out_count       <= sum_count;
      out_segment_end <= sum_segment_end;
    end
  end

  always_ff @(posedge clk) begin
    if (flow && sum_valid) begin
      for (int k = 0; k < VPC; k++) begin
        out_values[k] <= sum_keep_base ? base + sums[k] : sums[k];
      end
    end
  end

  assign busy = sum_valid || out_valid;

endmodule
