// ============================================================================
// compaction_miter.sv : compaction and its mutant on one slot stream
// ============================================================================

module compaction_miter
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flow,
  input  logic [3:0]   max_bytes,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [20:0]  in_desc
);

  localparam int VPC        = VALUES_PER_CYCLE;
  localparam int COUNT_BITS = $clog2(VPC + 1);

  // ---------------------------------------------------------------------------
  // List sequencer and boundary finder, shared
  // ---------------------------------------------------------------------------

  logic         take;
  logic         done;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic [1:0]   beat_kind;
  logic         beat_restart;
  logic         beat_final;
  logic         beat_last;
  logic         beat_length_error;
  logic [15:0]  terminators;
  logic [4:0]   ranks [16];
  logic [4:0]   terminator_count;
  logic [4:0]   tail_bytes;

  vdec_list_sequencer u_list_sequencer (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_bytes          (in_bytes),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_desc           (in_desc),
    .take              (take),
    .flow              (flow),
    .done              (done),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_kind         (beat_kind),
    .beat_restart      (beat_restart),
    .beat_final        (beat_final),
    .beat_last         (beat_last),
    .beat_length_error (beat_length_error),
    .terminators       (terminators),
    .ranks             (ranks),
    .terminator_count  (terminator_count),
    .tail_bytes        (tail_bytes)
  );

  logic           slots_valid;
  logic [199:0]   window;
  logic [VPC-1:0] slot_valid;
  logic [4:0]     slot_start [VPC];
  logic [4:0]     slot_end   [VPC];
  logic           slot_overlong;
  logic [1:0]     slots_kind;
  logic           slots_restart;
  logic           slots_segment_end;
  logic [1:0]     slots_errors;
  logic           finder_busy;

  vdec_boundary_finder u_boundary_finder (
    .clk               (clk),
    .rst               (rst),
    .flow              (flow),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_kind         (beat_kind),
    .beat_restart      (beat_restart),
    .beat_final        (beat_final),
    .beat_last         (beat_last),
    .beat_length_error (beat_length_error),
    .terminators       (terminators),
    .ranks             (ranks),
    .terminator_count  (terminator_count),
    .tail_bytes        (tail_bytes),
    .done              (done),
    .slots_valid       (slots_valid),
    .window            (window),
    .slot_valid        (slot_valid),
    .slot_start        (slot_start),
    .slot_end          (slot_end),
    .slot_overlong     (slot_overlong),
    .slots_kind        (slots_kind),
    .slots_restart     (slots_restart),
    .slots_segment_end (slots_segment_end),
    .slots_errors      (slots_errors),
    .busy              (finder_busy)
  );

  // ---------------------------------------------------------------------------
  // Reference compaction and varint decode
  // ---------------------------------------------------------------------------

  logic                  reference_bytes_valid;
  logic [79:0]           reference_slot_bytes [VPC];
  logic [VPC-1:0]        reference_bytes_slot_valid;
  logic [1:0]            reference_bytes_kind;
  logic                  reference_bytes_restart;
  logic                  reference_bytes_segment_end;
  logic                  reference_error_valid;
  logic [3:0]            reference_error_count;
  logic                  reference_compaction_busy;
  logic                  reference_values_valid;
  logic [63:0]           reference_values [VPC];
  logic [COUNT_BITS-1:0] reference_values_count;
  logic [1:0]            reference_values_kind;
  logic                  reference_values_restart;
  logic                  reference_values_segment_end;
  logic                  reference_decode_busy;

  vdec_compaction u_reference (
    .clk               (clk),
    .rst               (rst),
    .flow              (flow),
    .max_bytes         (max_bytes),
    .slots_valid       (slots_valid),
    .window            (window),
    .slot_valid        (slot_valid),
    .slot_start        (slot_start),
    .slot_end          (slot_end),
    .slot_overlong     (slot_overlong),
    .slots_kind        (slots_kind),
    .slots_restart     (slots_restart),
    .slots_segment_end (slots_segment_end),
    .slots_errors      (slots_errors),
    .bytes_valid       (reference_bytes_valid),
    .slot_bytes        (reference_slot_bytes),
    .bytes_slot_valid  (reference_bytes_slot_valid),
    .bytes_kind        (reference_bytes_kind),
    .bytes_restart     (reference_bytes_restart),
    .bytes_segment_end (reference_bytes_segment_end),
    .error_valid       (reference_error_valid),
    .error_count       (reference_error_count),
    .busy              (reference_compaction_busy)
  );

  vdec_varint_decode u_reference_decode (
    .clk                (clk),
    .rst                (rst),
    .flow               (flow),
    .bytes_valid        (reference_bytes_valid),
    .slot_bytes         (reference_slot_bytes),
    .bytes_slot_valid   (reference_bytes_slot_valid),
    .bytes_kind         (reference_bytes_kind),
    .bytes_restart      (reference_bytes_restart),
    .bytes_segment_end  (reference_bytes_segment_end),
    .values_valid       (reference_values_valid),
    .values             (reference_values),
    .values_count       (reference_values_count),
    .values_kind        (reference_values_kind),
    .values_restart     (reference_values_restart),
    .values_segment_end (reference_values_segment_end),
    .busy               (reference_decode_busy)
  );

  // ---------------------------------------------------------------------------
  // Mutant compaction and varint decode
  // ---------------------------------------------------------------------------

  logic                  mutant_bytes_valid;
  logic [79:0]           mutant_slot_bytes [VPC];
  logic [VPC-1:0]        mutant_bytes_slot_valid;
  logic [1:0]            mutant_bytes_kind;
  logic                  mutant_bytes_restart;
  logic                  mutant_bytes_segment_end;
  logic                  mutant_error_valid;
  logic [3:0]            mutant_error_count;
  logic                  mutant_compaction_busy;
  logic                  mutant_values_valid;
  logic [63:0]           mutant_values [VPC];
  logic [COUNT_BITS-1:0] mutant_values_count;
  logic [1:0]            mutant_values_kind;
  logic                  mutant_values_restart;
  logic                  mutant_values_segment_end;
  logic                  mutant_decode_busy;

  vdec_compaction_mutant u_mutant (
    .clk               (clk),
    .rst               (rst),
    .flow              (flow),
    .max_bytes         (max_bytes),
    .slots_valid       (slots_valid),
    .window            (window),
    .slot_valid        (slot_valid),
    .slot_start        (slot_start),
    .slot_end          (slot_end),
    .slot_overlong     (slot_overlong),
    .slots_kind        (slots_kind),
    .slots_restart     (slots_restart),
    .slots_segment_end (slots_segment_end),
    .slots_errors      (slots_errors),
    .bytes_valid       (mutant_bytes_valid),
    .slot_bytes        (mutant_slot_bytes),
    .bytes_slot_valid  (mutant_bytes_slot_valid),
    .bytes_kind        (mutant_bytes_kind),
    .bytes_restart     (mutant_bytes_restart),
    .bytes_segment_end (mutant_bytes_segment_end),
    .error_valid       (mutant_error_valid),
    .error_count       (mutant_error_count),
    .busy              (mutant_compaction_busy)
  );

  vdec_varint_decode u_mutant_decode (
    .clk                (clk),
    .rst                (rst),
    .flow               (flow),
    .bytes_valid        (mutant_bytes_valid),
    .slot_bytes         (mutant_slot_bytes),
    .bytes_slot_valid   (mutant_bytes_slot_valid),
    .bytes_kind         (mutant_bytes_kind),
    .bytes_restart      (mutant_bytes_restart),
    .bytes_segment_end  (mutant_bytes_segment_end),
    .values_valid       (mutant_values_valid),
    .values             (mutant_values),
    .values_count       (mutant_values_count),
    .values_kind        (mutant_values_kind),
    .values_restart     (mutant_values_restart),
    .values_segment_end (mutant_values_segment_end),
    .busy               (mutant_decode_busy)
  );

  // ---------------------------------------------------------------------------
  // Outputs that the rest of the lane reads
  // ---------------------------------------------------------------------------

  always_comb begin
    same_bytes_valid:       assert (mutant_bytes_valid == reference_bytes_valid);
    same_bytes_slot_valid:  assert (mutant_bytes_slot_valid == reference_bytes_slot_valid);
    same_bytes_kind:        assert (mutant_bytes_kind == reference_bytes_kind);
    same_bytes_restart:     assert (mutant_bytes_restart == reference_bytes_restart);
    same_bytes_segment_end: assert (mutant_bytes_segment_end == reference_bytes_segment_end);
    same_error_valid:       assert (mutant_error_valid == reference_error_valid);
    same_error_count:       assert (mutant_error_count == reference_error_count);
    same_compaction_busy:   assert (mutant_compaction_busy == reference_compaction_busy);

    same_values_valid:       assert (mutant_values_valid == reference_values_valid);
    same_values_count:       assert (mutant_values_count == reference_values_count);
    same_values_kind:        assert (mutant_values_kind == reference_values_kind);
    same_values_restart:     assert (mutant_values_restart == reference_values_restart);
    same_values_segment_end: assert (mutant_values_segment_end == reference_values_segment_end);
    same_decode_busy:        assert (mutant_decode_busy == reference_decode_busy);
    same_value_0:            assert (mutant_values[0] == reference_values[0]);
    same_value_1:            assert (mutant_values[1] == reference_values[1]);
    same_value_2:            assert (mutant_values[2] == reference_values[2]);
    same_value_3:            assert (mutant_values[3] == reference_values[3]);
    same_value_4:            assert (mutant_values[4] == reference_values[4]);
    same_value_5:            assert (mutant_values[5] == reference_values[5]);
  end

  // ---------------------------------------------------------------------------
  // Invariants of the induction
  // ---------------------------------------------------------------------------

`ifdef INVARIANTS
  // Each terminator's rank counts the terminators below it
  logic [4:0] below [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      below[i] = '0;
      for (int j = 0; j < i; j++) begin
        below[i] = below[i] + {4'd0, terminators[j]};
      end
    end
  end

  always_comb begin
    rank_0:  assert (!terminators[0]  || ranks[0]  == below[0]);
    rank_1:  assert (!terminators[1]  || ranks[1]  == below[1]);
    rank_2:  assert (!terminators[2]  || ranks[2]  == below[2]);
    rank_3:  assert (!terminators[3]  || ranks[3]  == below[3]);
    rank_4:  assert (!terminators[4]  || ranks[4]  == below[4]);
    rank_5:  assert (!terminators[5]  || ranks[5]  == below[5]);
    rank_6:  assert (!terminators[6]  || ranks[6]  == below[6]);
    rank_7:  assert (!terminators[7]  || ranks[7]  == below[7]);
    rank_8:  assert (!terminators[8]  || ranks[8]  == below[8]);
    rank_9:  assert (!terminators[9]  || ranks[9]  == below[9]);
    rank_10: assert (!terminators[10] || ranks[10] == below[10]);
    rank_11: assert (!terminators[11] || ranks[11] == below[11]);
    rank_12: assert (!terminators[12] || ranks[12] == below[12]);
    rank_13: assert (!terminators[13] || ranks[13] == below[13]);
    rank_14: assert (!terminators[14] || ranks[14] == below[14]);
    rank_15: assert (!terminators[15] || ranks[15] == below[15]);

    terminator_total: assert (terminator_count == below[15] + {4'd0, terminators[15]});
    round_steps:      assert (u_boundary_finder.round_base inside {6'd0, 6'd6, 6'd12});

    // A valid slot 3 follows at least three terminators, so it starts at
    // window byte 12 or later and never keeps the step-2 window
    slot_3_start: assert (!slot_valid[3] || slot_start[3] >= 5'd12);
  end

  // Stage 1 of the two compactions
  always_comb begin
    same_shifted_valid:       assert (u_mutant.shifted_valid == u_reference.shifted_valid);
    same_shifted_slot_valid:  assert (u_mutant.shifted_slot_valid == u_reference.shifted_slot_valid);
    same_shifted_kind:        assert (u_mutant.shifted_kind == u_reference.shifted_kind);
    same_shifted_restart:     assert (u_mutant.shifted_restart == u_reference.shifted_restart);
    same_shifted_segment_end: assert (u_mutant.shifted_segment_end == u_reference.shifted_segment_end);
    same_shifted_0:           assert (u_mutant.shifted[0] == u_reference.shifted[0]);
    same_shifted_1:           assert (u_mutant.shifted[1] == u_reference.shifted[1]);
    same_shifted_2:           assert (u_mutant.shifted[2] == u_reference.shifted[2]);
    same_shifted_4:           assert (u_mutant.shifted[4] == u_reference.shifted[4]);
    same_shifted_5:           assert (u_mutant.shifted[5] == u_reference.shifted[5]);
    same_shifted_3:           assert (!u_reference.shifted_slot_valid[3] || u_mutant.shifted[3] == u_reference.shifted[3]);
  end

  for (genvar k = 0; k < VPC; k++) begin : g_slot
    always_comb begin
      same_shifted_offset: assert (u_mutant.shifted_offset[k] == u_reference.shifted_offset[k]);
      same_shifted_length: assert (u_mutant.shifted_length[k] == u_reference.shifted_length[k]);
    end
  end

  // Stage 2 of the two compactions
  always_comb begin
    same_slot_bytes_0: assert (mutant_slot_bytes[0] == reference_slot_bytes[0]);
    same_slot_bytes_1: assert (mutant_slot_bytes[1] == reference_slot_bytes[1]);
    same_slot_bytes_2: assert (mutant_slot_bytes[2] == reference_slot_bytes[2]);
    same_slot_bytes_4: assert (mutant_slot_bytes[4] == reference_slot_bytes[4]);
    same_slot_bytes_5: assert (mutant_slot_bytes[5] == reference_slot_bytes[5]);
    same_slot_bytes_3: assert (!reference_bytes_slot_valid[3] || mutant_slot_bytes[3] == reference_slot_bytes[3]);
  end
`endif

endmodule
