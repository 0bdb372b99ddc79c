// ============================================================================
// vdec_bank_writer.sv : value ring on four banks and the drain port
// ============================================================================

module vdec_bank_writer
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Delta unit side
  input  logic         in_valid,
  input  logic [63:0]  in_values [VALUES_PER_CYCLE],
  input  logic [$clog2(VALUES_PER_CYCLE+1)-1:0] in_count,
  input  logic         in_segment_end,
  output logic         accept,

  // Drain port
  input  logic [3:0]   pair_grant,
  input  logic [3:0]   end_grant,
  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic         drain_pad,
  output logic [10:0]  drain_level,
  output logic         drain_end_valid,
  output logic [15:0]  drain_end_count,

  output logic [15:0]  values_written,
  output logic         busy
);

  localparam int VPC        = VALUES_PER_CYCLE;
  localparam int COUNT_BITS = $clog2(VPC + 1);
  localparam int DEPTH      = WRITER_FIFO_VALUES;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ENDS       = DESC_PER_LANE;
  localparam int END_BITS   = $clog2(ENDS);
  localparam int SLOT_BITS  = $clog2(RING_VALUES) + 1;

  // ---------------------------------------------------------------------------
  // Writer FIFO, push side
  // ---------------------------------------------------------------------------

  // Each value carries its ring slot and a wrap bit, so pads are
  // gaps between slots and need no entry of their own.
  logic [63:0]           fifo_value [DEPTH];
  logic [SLOT_BITS-1:0]  fifo_slot  [DEPTH];
  logic [INDEX_BITS-1:0] fifo_head;
  logic [INDEX_BITS-1:0] fifo_tail;
  logic [INDEX_BITS:0]   fifo_count;
  logic [SLOT_BITS-1:0]  push_slot;
  logic [15:0]           segment_values;
  logic                  push;
  logic [END_BITS:0]     end_count;
  logic                  end_full;
  logic [2:0]            pops;

  assign end_full = end_count == (END_BITS+1)'(ENDS);
  assign accept   = !in_valid
                 || (((INDEX_BITS+2)'(fifo_count) + (INDEX_BITS+2)'(in_count) <= (INDEX_BITS+2)'(DEPTH))
                     && !(in_segment_end && end_full));
  assign push     = in_valid && accept;

  logic [SLOT_BITS-1:0] push_slot_after;
  logic        pad;
  logic [15:0] segment_total;

  assign push_slot_after = push_slot + SLOT_BITS'(in_count);
  assign pad             = in_segment_end && push_slot_after[0];
  assign segment_total   = segment_values + 16'(in_count);

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < VPC; k++) begin
        if (push && COUNT_BITS'(k) < in_count && fifo_tail + INDEX_BITS'(k) == INDEX_BITS'(e)) begin
          fifo_value[e] <= in_values[k];
          fifo_slot[e]  <= push_slot + SLOT_BITS'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_tail      <= '0;
      push_slot      <= '0;
      segment_values <= '0;
      values_written <= '0;
    end else if (push) begin
      fifo_tail      <= fifo_tail + INDEX_BITS'(in_count);
      push_slot      <= push_slot_after + SLOT_BITS'(pad);
      segment_values <= in_segment_end ? 16'd0 : segment_total;
      values_written <= values_written + 16'(in_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Segment-end FIFO
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] end_slot  [ENDS];
  logic [15:0]         end_total [ENDS];
  logic                end_pad   [ENDS];
  logic [END_BITS-1:0] end_head;
  logic [END_BITS-1:0] end_tail;
  logic                end_pop;

  always_ff @(posedge clk) begin
    if (push && in_segment_end) begin
      end_slot[end_tail]  <= push_slot_after + SLOT_BITS'(pad);
      end_total[end_tail] <= segment_total;
      end_pad[end_tail]   <= pad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_head  <= '0;
      end_tail  <= '0;
      end_count <= '0;
    end else begin
      if (push && in_segment_end) begin
        end_tail <= end_tail + 1'b1;
      end
      if (end_pop) begin
        end_head <= end_head + 1'b1;
      end
      end_count <= end_count + (END_BITS+1)'(push && in_segment_end) - (END_BITS+1)'(end_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Drain requests
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] read_slot;
  logic [3:0]  pairs_sent;
  logic [3:0]  ends_sent;
  logic [SLOT_BITS-1:0] frontier;
  logic        head_valid;
  logic        head_due;
  logic        next_valid;
  logic        next_due;
  logic [END_BITS-1:0] next_index;
  logic        end_issue;
  logic        pair_allowed;
  logic        pair_pad;
  logic        drain_want;
  logic        drain_go;

  // Slots below the frontier are written or are pads
  assign frontier = (fifo_count == '0) ? push_slot : fifo_slot[fifo_head];

  assign next_index = end_head + 1'b1;
  assign head_valid = end_count != '0;
  assign next_valid = end_count > (END_BITS+1)'(1);
  assign head_due   = head_valid && (end_slot[end_head] == read_slot);
  assign next_due   = next_valid && (end_slot[next_index] == read_slot);
  assign end_issue  = head_due && (ends_sent != end_grant);
  assign end_pop    = end_issue;

  // A pair may leave with its segment's end record only when the record goes
  // in the same cycle; the pair then belongs to the following segment.
  always_comb begin
    if (!head_valid) begin
      pair_allowed = 1'b1;
      pair_pad     = 1'b0;
    end else if (!head_due) begin
      pair_allowed = 1'b1;
      pair_pad     = end_pad[end_head] && (end_slot[end_head] == read_slot + SLOT_BITS'(2));
    end else begin
      pair_allowed = end_issue && !next_due;
      pair_pad     = next_valid && end_pad[next_index] && (end_slot[next_index] == read_slot + SLOT_BITS'(2));
    end
  end

  logic [SLOT_BITS-1:0] filled;

  assign filled     = frontier - read_slot;
  assign drain_want = (filled >= SLOT_BITS'(2)) && (pairs_sent != pair_grant) && pair_allowed;

  // ---------------------------------------------------------------------------
  // Bank ownership and writer pops
  // ---------------------------------------------------------------------------

  logic        parity;
  logic        writer_want;
  logic [3:0]  writer_banks;
  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS-1:0] room;
  logic [3:0]  write_slot_ok;
  logic [3:0]  write_take;
  logic        write_chain;
  logic [INDEX_BITS-1:0] write_index [4];
  logic [SLOT_BITS-1:0] write_slot [4];

  assign head_slot   = fifo_slot[fifo_head];
  assign room        = head_slot - read_slot;
  assign writer_want = (fifo_count != '0) && !room[SLOT_BITS-1];

  // Both busy: the writer owns banks 0 and 1 in even cycles, 2 and 3 in odd
  always_comb begin
    if (writer_want && drain_want) begin
      writer_banks = parity ? 4'b1100 : 4'b0011;
      drain_go     = read_slot[1] != parity;
    end else begin
      writer_banks = 4'b1111;
      drain_go     = drain_want;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_index[j]   = fifo_head + INDEX_BITS'(j);
      write_slot[j]    = fifo_slot[write_index[j]];
      write_slot_ok[j] = ((INDEX_BITS+1)'(j) < fifo_count)
                      && ((write_slot[j][2:0] - head_slot[2:0]) < 3'd4)
                      && writer_banks[write_slot[j][1:0]]
                      && ((room + (write_slot[j] - head_slot)) < SLOT_BITS'(RING_VALUES));
    end
    write_chain = 1'b1;
    for (int j = 0; j < 4; j++) begin
      write_chain   = write_chain && write_slot_ok[j];
      write_take[j] = write_chain;
    end
    pops = 3'(write_take[0]) + 3'(write_take[1]) + 3'(write_take[2]) + 3'(write_take[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head  <= '0;
      fifo_count <= '0;
      parity     <= 1'b0;
    end else begin
      fifo_head  <= fifo_head + INDEX_BITS'(pops);
      fifo_count <= fifo_count + (push ? (INDEX_BITS+1)'(in_count) : '0) - (INDEX_BITS+1)'(pops);
      parity     <= !parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0]  bank_write;
  logic [3:0]  bank_read;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_data    [4];
  logic [63:0] bank_out     [4];

  // Data and address follow the first entry that maps to a bank, which is
  // the one written if any is, so only the enables wait for the pop chain.
  logic [7:0]  candidate_address [4];
  logic [63:0] candidate_data    [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b]        = 1'b0;
      candidate_address[b] = '0;
      candidate_data[b]    = '0;
      for (int j = 3; j >= 0; j--) begin
        if (write_slot[j][1:0] == 2'(b)) begin
          candidate_address[b] = write_slot[j][SLOT_BITS-2:2];
          candidate_data[b]    = fifo_value[write_index[j]];
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (write_take[j] && write_slot[j][1:0] == 2'(b)) begin
          bank_write[b] = 1'b1;
        end
      end
      bank_read[b]    = drain_go && (read_slot[1] == b[1]);
      bank_address[b] = bank_read[b] ? read_slot[SLOT_BITS-2:2] : candidate_address[b];
      bank_data[b]    = candidate_data[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    vdec_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_write[b] || bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_data[b]),
      .read_data  (bank_out[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Drain pipeline: request, bank read, port register
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic        read_upper;
  logic        read_pad;
  logic        record_valid;
  logic [15:0] record_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot       <= '0;
      pairs_sent      <= '0;
      ends_sent       <= '0;
      read_valid      <= 1'b0;
      read_upper      <= 1'b0;
      read_pad        <= 1'b0;
      record_valid    <= 1'b0;
      drain_valid     <= 1'b0;
      drain_pad       <= 1'b0;
      drain_end_valid <= 1'b0;
      drain_level     <= '0;
    end else begin
      if (drain_go) begin
        read_slot  <= read_slot + SLOT_BITS'(2);
        pairs_sent <= pairs_sent + 1'b1;
        read_upper <= read_slot[1];
        read_pad   <= pair_pad;
      end
      if (end_issue) begin
        ends_sent <= ends_sent + 1'b1;
      end
      read_valid      <= drain_go;
      record_valid    <= end_issue;
      drain_valid     <= read_valid;
      drain_end_valid <= record_valid;
      if (read_valid) begin
        drain_pad <= read_pad;
      end
      drain_level <= 11'(filled);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_end_count <= '0;
    end else if (record_valid) begin
      drain_end_count <= record_count;
    end
  end

  always_ff @(posedge clk) begin
    if (end_issue) begin
      record_count <= end_total[end_head];
    end
    if (read_valid) begin
      drain_data <= read_upper ? {bank_out[3], bank_out[2]} : {bank_out[1], bank_out[0]};
    end
  end

  assign busy = in_valid || (fifo_count != '0) || (push_slot != read_slot) || head_valid
             || read_valid || record_valid || drain_valid || drain_end_valid;

endmodule
