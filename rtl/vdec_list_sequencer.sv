// ============================================================================
// vdec_list_sequencer.sv : segment tracking and terminator ranks
// ============================================================================

module vdec_list_sequencer
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Buffer side
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [20:0]  in_desc,
  output logic         take,

  // Boundary finder side
  input  logic         flow,
  input  logic         done,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_bytes,
  output logic [1:0]   beat_kind,
  output logic         beat_restart,
  output logic         beat_final,
  output logic         beat_last,
  output logic         beat_length_error,
  output logic [15:0]  terminators,
  output logic [4:0]   ranks [16],
  output logic [4:0]   terminator_count,
  output logic [4:0]   tail_bytes
);

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------

  logic [15:0] length;
  logic [1:0]  kind;
  logic        restart;
  logic        final_segment;
  logic        four_byte;

  assign length        = in_desc[DESC_LENGTH_MSB:DESC_LENGTH_LSB];
  assign kind          = in_desc[DESC_KIND_MSB:DESC_KIND_LSB];
  assign restart       = in_desc[DESC_RESTART];
  assign final_segment = in_desc[DESC_FINAL];
  assign four_byte     = in_desc[DESC_FIXED_WIDTH];

  // ---------------------------------------------------------------------------
  // Byte count
  // ---------------------------------------------------------------------------

  logic [16:0] byte_count;
  logic [16:0] byte_count_next;

  assign byte_count_next = (in_first ? 17'd0 : byte_count) + {12'd0, in_bytes};

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= '0;
    end else if (take) begin
      byte_count <= byte_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Terminator mask and ranks
  // ---------------------------------------------------------------------------

  // A fixed-width word is marked at its last byte, so floats share the slot
  // logic downstream without a terminator search.
  logic [15:0] mask;
  logic [4:0]  prefix [17];
  logic [4:0]  tail;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (kind == KIND_FIXED) begin
        mask[i] = (four_byte ? (i % 4 == 3) : (i % 8 == 7)) && (i < in_bytes);
      end else begin
        mask[i] = !in_data[8*i+7] && (i < in_bytes);
      end
    end
  end

  // Inclusive scan in four doubling steps
  logic [4:0] scan [5][16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      scan[0][i] = {4'd0, mask[i]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= (1 << level)) begin
          scan[level+1][i] = scan[level][i] + scan[level][i-(1<<level)];
        end else begin
          scan[level+1][i] = scan[level][i];
        end
      end
    end
    prefix[0] = '0;
    for (int i = 0; i < 16; i++) begin
      prefix[i+1] = scan[4][i];
    end
  end

  always_comb begin
    tail = in_bytes;
    for (int i = 0; i < 16; i++) begin
      if (mask[i]) begin
        tail = in_bytes - 5'(i) - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic load;

  assign take = in_valid && flow && (!beat_valid || done);
  assign load = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (flow && (!beat_valid || done)) begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_kind         <= KIND_INT64;
      beat_restart      <= 1'b0;
      beat_final        <= 1'b0;
      beat_last         <= 1'b0;
      beat_length_error <= 1'b0;
      terminators       <= '0;
      terminator_count  <= '0;
      tail_bytes        <= '0;
    end else if (load) begin
      beat_kind         <= kind;
      beat_restart      <= in_first && restart;
      beat_final        <= final_segment;
      beat_last         <= in_last;
      beat_length_error <= in_last && (byte_count_next != {1'b0, length});
      terminators       <= mask;
      terminator_count  <= prefix[16];
      tail_bytes        <= tail;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_data  <= in_data;
      beat_bytes <= in_bytes;
      for (int i = 0; i < 16; i++) begin
        ranks[i] <= prefix[i];
      end
    end
  end

endmodule
