// ============================================================================
// vdec_drain_engine.sv : one lane's drain, pairs into rows of eight
// ============================================================================

module vdec_drain_engine
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic [3:0]   drain_grant,
  input  logic         drain_valid,
  input  logic [127:0] drain_data,
  input  logic         drain_pad,
  output logic [3:0]   drain_end_grant,
  input  logic         drain_end_valid,

  output logic         desc_want,
  input  logic         desc_issue,
  input  logic         desc_valid,
  input  logic [17:0]  desc_data,

  output logic         row_ready,
  output logic [511:0] row_data,
  output logic [15:0]  row_tensor,
  output logic [3:0]   row_count,
  output logic         row_first,
  output logic         row_last,
  input  logic         row_taken
);

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------
  logic       gated_clk;
  logic       unit_enable;
  logic       reset_seen;
  logic [3:0] fifo_count;
  logic [2:0] end_pending;
  logic [1:0] slot_busy;
  logic       desc_inflight;

  assign unit_enable = reset_seen || drain_valid || drain_end_valid || (fifo_count != 4'd0)
                     || (end_pending != 3'd0) || (slot_busy != 2'b00) || desc_inflight
                     || desc_issue || desc_valid;

  // The gate opens for reset from a registered copy, one cycle late, which
  // keeps the reset tree off the gate's early enable pin. The reset lasts
  // eight cycles or more, so the registers still see it.
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  vdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Pair FIFO
  // ------------------------------------------------------------------------
  // Each pair is tagged with the segment it belongs to. An end record that
  // arrives with a pair closes the segment ahead of that pair.
  localparam int DEPTH = DRAIN_PAIR_CREDITS;

  logic [DEPTH-1:0][127:0] fifo_data;
  logic [DEPTH-1:0]        fifo_pad;
  logic [DEPTH-1:0][2:0]   fifo_tag;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0]              arrival_tag;
  logic [2:0]              current_tag;
  logic [2:0]              pair_tag;
  logic                    take_pair;
  logic                    end_apply;

  assign pair_tag = arrival_tag + {2'd0, drain_end_valid};

  // The free entry at the write pointer takes the port every cycle, valid or
  // not, so that its enable comes from our own registers and not from the
  // lane's outputs.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge gated_clk) begin
      if (write_pointer == 3'(i) && fifo_count != 4'(DEPTH)) begin
        fifo_data[i] <= drain_data;
        fifo_pad[i]  <= drain_pad;
        fifo_tag[i]  <= pair_tag;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer   <= 3'd0;
      read_pointer    <= 3'd0;
      fifo_count      <= 4'd0;
      arrival_tag     <= 3'd0;
      current_tag     <= 3'd0;
      end_pending     <= 3'd0;
      drain_grant     <= 4'(DRAIN_PAIR_CREDITS);
      drain_end_grant <= 4'(DRAIN_END_CREDITS);
    end else begin
      write_pointer   <= write_pointer + {2'd0, drain_valid};
      read_pointer    <= read_pointer + {2'd0, take_pair};
      fifo_count      <= fifo_count + {3'd0, drain_valid} - {3'd0, take_pair};
      arrival_tag     <= pair_tag;
      current_tag     <= current_tag + {2'd0, end_apply};
      end_pending     <= end_pending + {2'd0, drain_end_valid} - {2'd0, end_apply};
      drain_grant     <= drain_grant + {3'd0, take_pair};
      drain_end_grant <= drain_end_grant + {3'd0, end_apply};
    end
  end

  // ------------------------------------------------------------------------
  // Descriptors
  // ------------------------------------------------------------------------
  logic        current_valid;
  logic        current_final;
  logic        next_valid;
  logic        next_final;
  logic        next_restart;
  logic [15:0] next_tensor;
  logic [15:0] list_tensor;
  logic        list_fresh;
  logic        middle_fresh;
  logic        load_current;
  logic        load_restart;
  logic [15:0] load_tensor;
  logic        load_final;
  logic        keep_current;

  // Queue word: tensor on 17..2, final on 1, restart on 0
  assign desc_want    = ({1'b0, current_valid} + {1'b0, next_valid} + {1'b0, desc_inflight}) < 2'd2;
  assign keep_current = current_valid && !end_apply;

  always_comb begin
    load_current = 1'b0;
    load_restart = next_restart;
    load_tensor  = next_tensor;
    load_final   = next_final;
    if (!keep_current) begin
      if (next_valid) begin
        load_current = 1'b1;
      end else if (desc_valid) begin
        load_current = 1'b1;
        load_restart = desc_data[0];
        load_tensor  = desc_data[17:2];
        load_final   = desc_data[1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_final <= 1'b0;
      next_valid    <= 1'b0;
      desc_inflight <= 1'b0;
      list_tensor   <= 16'd0;
      list_fresh    <= 1'b1;
    end else begin
      desc_inflight <= desc_issue || (desc_inflight && !desc_valid);
      if (load_current) begin
        current_valid <= 1'b1;
        current_final <= load_final;
      end else if (!keep_current) begin
        current_valid <= 1'b0;
      end
      if (keep_current) begin
        next_valid <= next_valid || desc_valid;
      end else if (next_valid) begin
        next_valid <= desc_valid;
      end
      if (load_current && load_restart) begin
        list_tensor <= load_tensor;
        list_fresh  <= 1'b1;
      end else begin
        list_fresh  <= middle_fresh;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (desc_valid && (keep_current || next_valid)) begin
      next_final   <= desc_data[1];
      next_restart <= desc_data[0];
      next_tensor  <= desc_data[17:2];
    end
  end

  // ------------------------------------------------------------------------
  // Row assembly
  // ------------------------------------------------------------------------
  logic [1:0][7:0][63:0] slot_data;
  logic [1:0]            slot_ready;
  logic [1:0][15:0]      slot_tensor;
  logic [1:0]            slot_first;
  logic [1:0][3:0]       slot_count;
  logic [1:0]            slot_last;
  logic                  fill_select;
  logic [2:0]            fill_count;
  logic                  out_select;

  logic [127:0]    head_data;
  logic [1:0][63:0] aligned;
  logic         head_pad;
  logic         head_current;
  logic         second_current;
  logic [3:0]   total;
  logic         complete;
  logic         overflow;
  logic         other;

  assign head_data      = fifo_data[read_pointer];
  assign head_pad       = fifo_pad[read_pointer];
  assign head_current   = (fifo_count != 4'd0) && (fifo_tag[read_pointer] == current_tag);
  assign second_current = (fifo_count > 4'd1) && (fifo_tag[3'(read_pointer + 3'd1)] == current_tag);

  // Even positions take the lower value when the fill position is even, so
  // one swap serves every position
  assign aligned = fill_count[0] ? {head_data[63:0], head_data[127:64]} : head_data;

  assign total     = {1'b0, fill_count} + (head_pad ? 4'd1 : 4'd2);
  assign complete  = total >= 4'd8;
  assign overflow  = total == 4'd9;
  assign other     = !fill_select;
  assign take_pair = current_valid && head_current && !slot_busy[fill_select]
                   && (!overflow || !slot_busy[other]);

  // State after the pair
  logic [1:0] middle_busy;
  logic [1:0] middle_ready;
  logic       middle_select;
  logic [2:0] middle_count;

  always_comb begin
    middle_busy   = slot_busy;
    middle_ready  = slot_ready;
    middle_select = fill_select;
    middle_count  = fill_count;
    middle_fresh  = list_fresh;
    if (take_pair) begin
      if (slot_busy[other]) begin
        middle_ready[other] = 1'b1;
      end
      if (complete) begin
        middle_busy[fill_select]  = 1'b1;
        middle_ready[fill_select] = overflow;
        middle_select             = other;
        middle_fresh              = 1'b0;
      end
      middle_count = 3'(total);
    end
  end

  // Final segment cases
  logic final_partial;
  logic final_held;
  logic final_empty;
  logic end_order;

  assign final_partial = middle_count != 3'd0;
  assign final_held    = !final_partial && middle_busy[!middle_select] && !middle_ready[!middle_select];
  assign final_empty   = !final_partial && !final_held;
  assign end_order     = take_pair ? !second_current : !head_current;
  assign end_apply     = current_valid && (end_pending != 3'd0) && end_order
                       && !(current_final && final_empty && middle_busy[middle_select]);

  // Next slot state
  logic [1:0]       next_busy;
  logic [1:0]       next_ready;
  logic             next_select;
  logic [2:0]       next_count;
  logic [1:0]       meta_load;
  logic [1:0]       meta_first;
  logic [1:0][3:0]  meta_count;
  logic [1:0]       meta_last;
  logic [1:0]       last_set;

  always_comb begin
    next_busy   = middle_busy;
    next_ready  = middle_ready;
    next_select = middle_select;
    next_count  = middle_count;
    meta_load   = 2'b00;
    meta_first  = {list_fresh, list_fresh};
    meta_count  = {4'd8, 4'd8};
    meta_last   = 2'b00;
    last_set    = 2'b00;
    if (take_pair && complete) begin
      meta_load[fill_select] = 1'b1;
    end
    if (end_apply && current_final) begin
      if (final_held) begin
        next_ready[!middle_select] = 1'b1;
        last_set[!middle_select]   = 1'b1;
      end else begin
        next_busy[middle_select]  = 1'b1;
        next_ready[middle_select] = 1'b1;
        meta_load[middle_select]  = 1'b1;
        meta_first[middle_select] = middle_fresh;
        meta_count[middle_select] = {1'b0, middle_count};
        meta_last[middle_select]  = 1'b1;
        next_select               = !middle_select;
        next_count                = 3'd0;
      end
    end
    if (row_taken) begin
      next_busy[out_select] = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_busy   <= 2'b00;
      slot_ready  <= 2'b00;
      fill_select <= 1'b0;
      fill_count  <= 3'd0;
      out_select  <= 1'b0;
    end else begin
      slot_busy   <= next_busy;
      slot_ready  <= next_ready;
      fill_select <= next_select;
      fill_count  <= next_count;
      out_select  <= out_select ^ row_taken;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge gated_clk) begin
      if (meta_load[s]) begin
        slot_tensor[s] <= list_tensor;
        slot_first[s]  <= meta_first[s];
        slot_count[s]  <= meta_count[s];
        slot_last[s]   <= meta_last[s] || last_set[s];
      end else if (last_set[s]) begin
        slot_last[s]   <= 1'b1;
      end
    end

    // Lower value at the fill position, upper one after it
    for (genvar p = 0; p < 8; p++) begin : g_value
      logic lower_here;
      logic upper_here;

      assign lower_here = take_pair && (fill_select == s) && (fill_count == p);
      assign upper_here = take_pair && !head_pad
                        && (((fill_select == s) && (fill_count == 3'(p - 1)) && (p != 0))
                        || ((fill_select != s) && (fill_count == 3'd7) && (p == 0)));

      always_ff @(posedge gated_clk) begin
        if (lower_here || upper_here) begin
          slot_data[s][p] <= aligned[p % 2];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Row to the writer
  // ------------------------------------------------------------------------
  assign row_ready  = slot_busy[out_select] && slot_ready[out_select];
  assign row_data   = slot_data[out_select];
  assign row_tensor = slot_tensor[out_select];
  assign row_first  = slot_first[out_select];
  assign row_count  = slot_count[out_select];
  assign row_last   = slot_last[out_select];

endmodule
