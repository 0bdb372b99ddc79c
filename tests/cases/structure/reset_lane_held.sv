// Good case: a register that no output reads, reset to 0 and held while idle
module reset_case_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_clk_en,
  input  logic         seg_valid,
  input  logic [127:0] seg_data,
  input  logic [4:0]   seg_bytes,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic [63:0]  seg_desc,
  input  logic [3:0]   drain_grant,
  input  logic [3:0]   drain_end_grant,
  input  logic [3:0]   cfg_max_bytes,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic         lane_busy,
  output logic         drain_valid,
  output logic         drain_end_valid
);

  logic pending;
  logic held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy       <= 1'b0;
      drain_end_valid <= 1'b0;
      pending         <= 1'b0;
    end else begin
      lane_busy       <= seg_valid;
      drain_end_valid <= 1'b0;
      pending         <= seg_valid && seg_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (pending) begin
      drain_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (seg_valid) begin
      held <= seg_first;
    end
  end

endmodule
