// ============================================================================
// vdec_compaction.sv : gathers each slot's bytes from the window
// ============================================================================

module vdec_compaction
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flow,
  input  logic [3:0]   max_bytes,

  // Boundary finder side
  input  logic         slots_valid,
  input  logic [199:0] window,
  input  logic [VALUES_PER_CYCLE-1:0] slot_valid,
  input  logic [4:0]   slot_start [VALUES_PER_CYCLE],
  input  logic [4:0]   slot_end   [VALUES_PER_CYCLE],
  input  logic         slot_overlong,
  input  logic [1:0]   slots_kind,
  input  logic         slots_restart,
  input  logic         slots_segment_end,
  input  logic [1:0]   slots_errors,

  // Decoder side
  output logic         bytes_valid,
  output logic [79:0]  slot_bytes [VALUES_PER_CYCLE],
  output logic [VALUES_PER_CYCLE-1:0] bytes_slot_valid,
  output logic [1:0]   bytes_kind,
  output logic         bytes_restart,
  output logic         bytes_segment_end,

  // Error count
  output logic         error_valid,
  output logic [3:0]   error_count,
  output logic         busy
);

  localparam int VPC = VALUES_PER_CYCLE;

  // ---------------------------------------------------------------------------
  // Stage 1: coarse shift by four-byte steps, length check
  // ---------------------------------------------------------------------------

  logic [3:0]   limit;
  logic [4:0]   length [VPC];
  logic [VPC-1:0] malformed;
  logic [103:0] coarse [VPC];
  logic [3:0]   malformed_count;
  logic [327:0] window_padded;

  assign window_padded = {128'd0, window};

  assign limit = (max_bytes == 4'd0 || max_bytes > 4'(MAX_VARINT_BYTES)) ? 4'(MAX_VARINT_BYTES) : max_bytes;

  always_comb begin
    malformed_count = '0;
    for (int k = 0; k < VPC; k++) begin
      length[k]    = slot_end[k] - slot_start[k] + 5'd1;
      malformed[k] = slot_valid[k] && (slots_kind != KIND_FIXED)
                  && ((k == 0 && slot_overlong) || length[k] > {1'b0, limit});
      malformed_count = malformed_count + {3'd0, malformed[k]};
      coarse[k] = window_padded[103:0];
      for (int step = 1; step < 8; step++) begin
        if (slot_start[k][4:2] == 3'(step)) begin
          coarse[k] = window_padded[32*step +: 104];
        end
      end
    end
  end

  logic           shifted_valid;
  logic [103:0]   shifted [VPC];
  logic [1:0]     shifted_offset [VPC];
  logic [3:0]     shifted_length [VPC];
  logic [VPC-1:0] shifted_slot_valid;
  logic [1:0]     shifted_kind;
  logic           shifted_restart;
  logic           shifted_segment_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted_valid <= 1'b0;
    end else if (flow) begin
      shifted_valid <= slots_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted_slot_valid  <= '0;
      shifted_kind        <= KIND_INT64;
      shifted_restart     <= 1'b0;
      shifted_segment_end <= 1'b0;
      error_count         <= '0;
    end else if (flow && slots_valid) begin
      shifted_slot_valid  <= slot_valid & ~malformed;
      shifted_kind        <= slots_kind;
      shifted_restart     <= slots_restart;
      shifted_segment_end <= slots_segment_end;
      error_count         <= malformed_count + {2'd0, slots_errors};
    end
  end

  always_ff @(posedge clk) begin
    if (flow && slots_valid) begin
      for (int k = 0; k < VPC; k++) begin
        shifted[k]        <= coarse[k];
        shifted_offset[k] <= slot_start[k][1:0];
        shifted_length[k] <= length[k][3:0];
      end
    end
  end

  assign error_valid = flow && shifted_valid;

  // ---------------------------------------------------------------------------
  // Stage 2: fine shift and byte mask
  // ---------------------------------------------------------------------------

  logic [79:0] fine [VPC];

  always_comb begin
    for (int k = 0; k < VPC; k++) begin
      for (int j = 0; j < 10; j++) begin
        if (j < shifted_length[k]) begin
          fine[k][8*j +: 8] = shifted[k][8*(32'(shifted_offset[k]) + j) +: 8];
        end else begin
          fine[k][8*j +: 8] = 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bytes_valid <= 1'b0;
    end else if (flow) begin
      bytes_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bytes_slot_valid  <= '0;
      bytes_kind        <= KIND_INT64;
      bytes_restart     <= 1'b0;
      bytes_segment_end <= 1'b0;
    end else if (flow && shifted_valid) begin
      bytes_slot_valid  <= shifted_slot_valid;
      bytes_kind        <= shifted_kind;
      bytes_restart     <= shifted_restart;
      bytes_segment_end <= shifted_segment_end;
    end
  end

  always_ff @(posedge clk) begin
    if (flow && shifted_valid) begin
      for (int k = 0; k < VPC; k++) begin
        slot_bytes[k] <= fine[k];
      end
    end
  end

  assign busy = shifted_valid || bytes_valid;

endmodule
