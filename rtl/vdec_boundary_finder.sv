// ============================================================================
// vdec_boundary_finder.sv : varint slots of a beat, carry between beats
// ============================================================================

module vdec_boundary_finder
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flow,

  // Sequencer side
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_bytes,
  input  logic [1:0]   beat_kind,
  input  logic         beat_restart,
  input  logic         beat_final,
  input  logic         beat_last,
  input  logic         beat_length_error,
  input  logic [15:0]  terminators,
  input  logic [4:0]   ranks [16],
  input  logic [4:0]   terminator_count,
  input  logic [4:0]   tail_bytes,
  output logic         done,

  // Compaction side
  output logic         slots_valid,
  output logic [199:0] window,
  output logic [VALUES_PER_CYCLE-1:0] slot_valid,
  output logic [4:0]   slot_start [VALUES_PER_CYCLE],
  output logic [4:0]   slot_end   [VALUES_PER_CYCLE],
  output logic         slot_overlong,
  output logic [1:0]   slots_kind,
  output logic         slots_restart,
  output logic         slots_segment_end,
  output logic [1:0]   slots_errors,
  output logic         busy
);

  localparam int VPC = VALUES_PER_CYCLE;

  // ---------------------------------------------------------------------------
  // Round and carry state
  // ---------------------------------------------------------------------------

  logic [5:0]  round_base;
  logic [71:0] carry_bytes;
  logic [3:0]  carry_length;
  logic [3:0]  carry_used;
  logic        advance;

  assign advance    = flow && beat_valid;
  assign done       = {1'b0, terminator_count} <= round_base + 6'(VPC);
  assign carry_used = (beat_restart || beat_kind == KIND_FIXED) ? 4'd0 : carry_length;

  // Byte-offset loop: the next round starts VPC terminators further on
  always_ff @(posedge clk) begin
    if (rst) begin
      round_base <= '0;
    end else if (advance) begin
      round_base <= done ? 6'd0 : round_base + 6'(VPC);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot ends
  // ---------------------------------------------------------------------------

  logic [199:0] window_next;
  logic [3:0]   end_position [VPC];
  logic [VPC-1:0] end_found;
  logic [3:0]   previous_end;
  logic [4:0]   start_next [VPC];
  logic [4:0]   end_next   [VPC];

  assign window_next = {beat_data, carry_bytes};

  always_comb begin
    for (int k = 0; k < VPC; k++) begin
      end_position[k] = '0;
      end_found[k]    = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (terminators[i] && ({1'b0, ranks[i]} == round_base + 6'(k))) begin
          end_position[k] = end_position[k] | 4'(i);
          end_found[k]    = 1'b1;
        end
      end
    end
    previous_end = '0;
    for (int i = 0; i < 16; i++) begin
      if (terminators[i] && ({1'b0, ranks[i]} + 6'd1 == round_base)) begin
        previous_end = previous_end | 4'(i);
      end
    end
  end

  // Window positions: carry bytes at 0 to 8, beat bytes at 9 to 24
  always_comb begin
    for (int k = 0; k < VPC; k++) begin
      end_next[k] = {1'b0, end_position[k]} + 5'd9;
      if (k == 0) begin
        if (round_base == '0) begin
          start_next[k] = 5'd9 - ((carry_used > 4'd9) ? 5'd9 : {1'b0, carry_used});
        end else begin
          start_next[k] = {1'b0, previous_end} + 5'd10;
        end
      end else begin
        start_next[k] = {1'b0, end_position[k-1]} + 5'd10;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unfinished varint at the end of a beat
  // ---------------------------------------------------------------------------

  logic [5:0]  unfinished_sum;
  logic [3:0]  unfinished;
  logic        drop_unfinished;
  logic [71:0] carry_next;

  assign unfinished_sum  = (terminator_count == '0) ? {2'd0, carry_used} + {1'b0, beat_bytes}
                                                    : {1'b0, tail_bytes};
  assign unfinished      = (unfinished_sum > 6'd10) ? 4'd10 : unfinished_sum[3:0];
  assign drop_unfinished = beat_last && (beat_final || beat_kind == KIND_FIXED);

  // The nine bytes that end the beat, whatever the carry length
  always_comb begin
    carry_next = window_next[71:0];
    for (int shift = 1; shift <= 16; shift++) begin
      if (beat_bytes == 5'(shift)) begin
        carry_next = window_next[8*shift +: 72];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_length <= '0;
    end else if (advance && done) begin
      carry_length <= drop_unfinished ? 4'd0 : unfinished;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && done) begin
      carry_bytes <= carry_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_valid <= 1'b0;
    end else if (flow) begin
      slots_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid        <= '0;
      slot_overlong     <= 1'b0;
      slots_kind        <= KIND_INT64;
      slots_restart     <= 1'b0;
      slots_segment_end <= 1'b0;
      slots_errors      <= '0;
    end else if (advance) begin
      slot_valid        <= end_found;
      slot_overlong     <= (round_base == '0) && (carry_used == 4'd10);
      slots_kind        <= beat_kind;
      slots_restart     <= beat_restart && (round_base == '0);
      slots_segment_end <= beat_last && done;
      slots_errors      <= {1'b0, beat_length_error && done}
                         + {1'b0, done && drop_unfinished && (unfinished != '0)};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      window <= window_next;
      for (int k = 0; k < VPC; k++) begin
        slot_start[k] <= start_next[k];
        slot_end[k]   <= end_next[k];
      end
    end
  end

  assign busy = slots_valid;

endmodule
