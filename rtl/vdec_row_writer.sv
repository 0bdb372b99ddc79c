// ============================================================================
// vdec_row_writer.sv : picks complete rows from the drain engines
// ============================================================================

module vdec_row_writer
  import vdec_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          row_ready,
  input  logic [3:0][511:0]   row_data,
  input  logic [3:0][23:0]    row_meta,
  output logic [3:0]          row_taken,

  output logic                write_valid,
  output logic [511:0]        write_data,
  output logic [23:0]         write_meta,
  input  logic                write_fire
);

  // ------------------------------------------------------------------------
  // Round-robin pick
  // ------------------------------------------------------------------------
  // The picked row goes straight from the engine's slot to the banks.
  logic [1:0] turn;
  logic       pick_any;
  logic [1:0] pick_lane;

  always_comb begin
    pick_any  = 1'b0;
    pick_lane = turn;
    for (int i = 3; i >= 0; i--) begin
      if (row_ready[2'(turn + 2'(i))]) begin
        pick_any  = 1'b1;
        pick_lane = 2'(turn + 2'(i));
      end
    end
  end

  assign write_valid = pick_any;
  assign write_data  = row_data[pick_lane];
  assign write_meta  = row_meta[pick_lane];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      row_taken[k] = write_fire && (pick_lane == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (write_fire) begin
      turn <= pick_lane + 2'd1;
    end
  end

endmodule
