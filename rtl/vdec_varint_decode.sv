// ============================================================================
// vdec_varint_decode.sv : varint join, zigzag and slot packing
// ============================================================================

module vdec_varint_decode
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flow,

  // Compaction side
  input  logic         bytes_valid,
  input  logic [79:0]  slot_bytes [VALUES_PER_CYCLE],
  input  logic [VALUES_PER_CYCLE-1:0] bytes_slot_valid,
  input  logic [1:0]   bytes_kind,
  input  logic         bytes_restart,
  input  logic         bytes_segment_end,

  // Delta unit side
  output logic         values_valid,
  output logic [63:0]  values [VALUES_PER_CYCLE],
  output logic [$clog2(VALUES_PER_CYCLE+1)-1:0] values_count,
  output logic [1:0]   values_kind,
  output logic         values_restart,
  output logic         values_segment_end,
  output logic         busy
);

  localparam int VPC        = VALUES_PER_CYCLE;
  localparam int COUNT_BITS = $clog2(VPC + 1);

  // ---------------------------------------------------------------------------
  // Join and zigzag
  // ---------------------------------------------------------------------------

  logic [69:0] groups  [VPC];
  logic [63:0] decoded [VPC];

  always_comb begin
    for (int k = 0; k < VPC; k++) begin
      for (int j = 0; j < 10; j++) begin
        groups[k][7*j +: 7] = slot_bytes[k][8*j +: 7];
      end
      if (bytes_kind == KIND_FIXED) begin
        decoded[k] = slot_bytes[k][63:0];
      end else if (bytes_kind == KIND_SINT64 || bytes_kind == KIND_DELTA) begin
        decoded[k] = {1'b0, groups[k][63:1]} ^ {64{groups[k][0]}};
      end else begin
        decoded[k] = groups[k][63:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packing
  // ---------------------------------------------------------------------------

  // Dropped varints leave holes, so each value moves down to its rank
  // among the valid slots.
  logic [COUNT_BITS-1:0] position [VPC+1];
  logic [63:0]           packed_values [VPC];

  always_comb begin
    position[0] = '0;
    for (int k = 0; k < VPC; k++) begin
      position[k+1] = position[k] + COUNT_BITS'(bytes_slot_valid[k]);
    end
    for (int j = 0; j < VPC; j++) begin
      packed_values[j] = '0;
      for (int k = j; k < VPC; k++) begin
        if (bytes_slot_valid[k] && position[k] == COUNT_BITS'(j)) begin
          packed_values[j] = packed_values[j] | decoded[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Value register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      values_valid <= 1'b0;
    end else if (flow) begin
      values_valid <= bytes_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      values_count       <= '0;
      values_kind        <= KIND_INT64;
      values_restart     <= 1'b0;
      values_segment_end <= 1'b0;
    end else if (flow && bytes_valid) begin
      values_count       <= position[VPC];
      values_kind        <= bytes_kind;
      values_restart     <= bytes_restart;
      values_segment_end <= bytes_segment_end;
    end
  end

  always_ff @(posedge clk) begin
    if (flow && bytes_valid) begin
      for (int j = 0; j < VPC; j++) begin
        values[j] <= packed_values[j];
      end
    end
  end

  assign busy = values_valid;

endmodule
