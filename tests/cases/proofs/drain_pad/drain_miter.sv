// ============================================================================
// drain_miter.sv : drain engine and its pad mutant on one input stream
// ============================================================================

module drain_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         drain_valid,
  input  logic [127:0] drain_data,
  input  logic         drain_pad,
  input  logic         drain_end_valid,
  input  logic         desc_issue,
  input  logic         desc_valid,
  input  logic [17:0]  desc_data,
  input  logic         row_taken
);

  // ---------------------------------------------------------------------------
  // Reference and mutant
  // ---------------------------------------------------------------------------

  // The search for a difference keeps the low byte of each value free and
  // zeroes the rest, which the synthesis then drops from every register
  logic [127:0] pair_data;

`ifdef LOW_BYTES
  assign pair_data = drain_data & {{56'd0, 8'hFF}, {56'd0, 8'hFF}};
`else
  assign pair_data = drain_data;
`endif

  logic [3:0]   reference_drain_grant;
  logic [3:0]   reference_drain_end_grant;
  logic         reference_desc_want;
  logic         reference_row_ready;
  logic [511:0] reference_row_data;
  logic [15:0]  reference_row_tensor;
  logic [3:0]   reference_row_count;
  logic         reference_row_first;
  logic         reference_row_last;

  vdec_drain_engine u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .drain_grant     (reference_drain_grant),
    .drain_valid     (drain_valid),
    .drain_data      (pair_data),
    .drain_pad       (drain_pad),
    .drain_end_grant (reference_drain_end_grant),
    .drain_end_valid (drain_end_valid),
    .desc_want       (reference_desc_want),
    .desc_issue      (desc_issue),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .row_ready       (reference_row_ready),
    .row_data        (reference_row_data),
    .row_tensor      (reference_row_tensor),
    .row_count       (reference_row_count),
    .row_first       (reference_row_first),
    .row_last        (reference_row_last),
    .row_taken       (row_taken)
  );

  logic [3:0]   mutant_drain_grant;
  logic [3:0]   mutant_drain_end_grant;
  logic         mutant_desc_want;
  logic         mutant_row_ready;
  logic [511:0] mutant_row_data;
  logic [15:0]  mutant_row_tensor;
  logic [3:0]   mutant_row_count;
  logic         mutant_row_first;
  logic         mutant_row_last;

  vdec_drain_engine_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .drain_grant     (mutant_drain_grant),
    .drain_valid     (drain_valid),
    .drain_data      (pair_data),
    .drain_pad       (drain_pad),
    .drain_end_grant (mutant_drain_end_grant),
    .drain_end_valid (drain_end_valid),
    .desc_want       (mutant_desc_want),
    .desc_issue      (desc_issue),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .row_ready       (mutant_row_ready),
    .row_data        (mutant_row_data),
    .row_tensor      (mutant_row_tensor),
    .row_count       (mutant_row_count),
    .row_first       (mutant_row_first),
    .row_last        (mutant_row_last),
    .row_taken       (row_taken)
  );

  // ---------------------------------------------------------------------------
  // Outputs that the top reads
  // ---------------------------------------------------------------------------

  // The row writer copies row_data only from a ready row, and the output
  // sets tkeep for the first row_count values, so a value at or above the
  // count is never part of a row
  logic [7:0] kept;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      kept[p] = reference_row_ready && (4'(p) < reference_row_count);
    end
  end

  always_comb begin
    same_drain_grant:     assert (mutant_drain_grant == reference_drain_grant);
    same_drain_end_grant: assert (mutant_drain_end_grant == reference_drain_end_grant);
    same_desc_want:       assert (mutant_desc_want == reference_desc_want);
    same_row_ready:       assert (mutant_row_ready == reference_row_ready);
    same_row_tensor:      assert (mutant_row_tensor == reference_row_tensor);
    same_row_count:       assert (mutant_row_count == reference_row_count);
    same_row_first:       assert (mutant_row_first == reference_row_first);
    same_row_last:        assert (mutant_row_last == reference_row_last);
    same_value_0:         assert (!kept[0] || mutant_row_data[63:0]    == reference_row_data[63:0]);
    same_value_1:         assert (!kept[1] || mutant_row_data[127:64]  == reference_row_data[127:64]);
    same_value_2:         assert (!kept[2] || mutant_row_data[191:128] == reference_row_data[191:128]);
    same_value_3:         assert (!kept[3] || mutant_row_data[255:192] == reference_row_data[255:192]);
    same_value_4:         assert (!kept[4] || mutant_row_data[319:256] == reference_row_data[319:256]);
    same_value_5:         assert (!kept[5] || mutant_row_data[383:320] == reference_row_data[383:320]);
    same_value_6:         assert (!kept[6] || mutant_row_data[447:384] == reference_row_data[447:384]);
    same_value_7:         assert (!kept[7] || mutant_row_data[511:448] == reference_row_data[511:448]);
  end

  // ---------------------------------------------------------------------------
  // Invariants of the induction
  // ---------------------------------------------------------------------------

`ifdef INVARIANTS
  // Every register but the slots' values is equal in the two copies
  always_comb begin
    same_enable:        assert (u_mutant.unit_enable == u_reference.unit_enable);
    same_reset_seen:    assert (u_mutant.reset_seen == u_reference.reset_seen);
    same_fifo_data:     assert (u_mutant.fifo_data == u_reference.fifo_data);
    same_fifo_pad:      assert (u_mutant.fifo_pad == u_reference.fifo_pad);
    same_fifo_tag:      assert (u_mutant.fifo_tag == u_reference.fifo_tag);
    same_write_pointer: assert (u_mutant.write_pointer == u_reference.write_pointer);
    same_read_pointer:  assert (u_mutant.read_pointer == u_reference.read_pointer);
    same_fifo_count:    assert (u_mutant.fifo_count == u_reference.fifo_count);
    same_arrival_tag:   assert (u_mutant.arrival_tag == u_reference.arrival_tag);
    same_current_tag:   assert (u_mutant.current_tag == u_reference.current_tag);
    same_end_pending:   assert (u_mutant.end_pending == u_reference.end_pending);
    same_current_valid: assert (u_mutant.current_valid == u_reference.current_valid);
    same_current_final: assert (u_mutant.current_final == u_reference.current_final);
    same_next_valid:    assert (u_mutant.next_valid == u_reference.next_valid);
    same_next_final:    assert (u_mutant.next_final == u_reference.next_final);
    same_next_restart:  assert (u_mutant.next_restart == u_reference.next_restart);
    same_next_tensor:   assert (u_mutant.next_tensor == u_reference.next_tensor);
    same_desc_inflight: assert (u_mutant.desc_inflight == u_reference.desc_inflight);
    same_list_tensor:   assert (u_mutant.list_tensor == u_reference.list_tensor);
    same_list_fresh:    assert (u_mutant.list_fresh == u_reference.list_fresh);
    same_slot_busy:     assert (u_mutant.slot_busy == u_reference.slot_busy);
    same_slot_ready:    assert (u_mutant.slot_ready == u_reference.slot_ready);
    same_fill_select:   assert (u_mutant.fill_select == u_reference.fill_select);
    same_fill_count:    assert (u_mutant.fill_count == u_reference.fill_count);
    same_out_select:    assert (u_mutant.out_select == u_reference.out_select);
    same_slot_tensor:   assert (u_mutant.slot_tensor == u_reference.slot_tensor);
    same_slot_first:    assert (u_mutant.slot_first == u_reference.slot_first);
    same_slot_count:    assert (u_mutant.slot_count == u_reference.slot_count);
    same_slot_last:     assert (u_mutant.slot_last == u_reference.slot_last);
    same_slot_1:        assert (u_mutant.slot_data[1] == u_reference.slot_data[1]);
    same_slot_0_low:    assert (u_mutant.slot_data[0][4:0] == u_reference.slot_data[0][4:0]);
    same_slot_0_high:   assert (u_mutant.slot_data[0][7:6] == u_reference.slot_data[0][7:6]);
  end

  // A busy slot that is also the one being filled has no value in it yet
  always_comb begin
    busy_fill_empty: assert (!u_reference.slot_busy[u_reference.fill_select] || u_reference.fill_count == 3'd0);
  end

  // Value 5 of slot 0 differs only where no row shows it: slot 0 idle, or
  // filled to position 5 at most, or holding a row of at most five values
  logic value_5_differs;
  logic value_5_hidden;

  assign value_5_differs = u_mutant.slot_data[0][5] != u_reference.slot_data[0][5];
  assign value_5_hidden  = u_reference.slot_busy[0] ? (u_reference.slot_count[0] <= 4'd5)
                                                    : (u_reference.fill_select || u_reference.fill_count <= 3'd5);

  always_comb begin
    value_5_place: assert (!value_5_differs || value_5_hidden);
  end
`endif

endmodule
