// ============================================================================
// vdec_distributor.sv : input register and dispatch to the lanes
// ============================================================================

module vdec_distributor
  import vdec_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [511:0]        s_axis_tdata,
  input  logic [63:0]         s_axis_tkeep,
  input  logic [1:0]          s_axis_tdest,
  // Reserved descriptor bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [64:0]         s_axis_tuser,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  input  logic                input_enable,

  output logic                desc_write_valid,
  output logic [1:0]          desc_write_lane,
  output logic [17:0]         desc_write_data,
  input  logic [3:0]          desc_full,
  input  logic [3:0]          desc_near_full,

  output logic [3:0]          lane_clk_en,
  output logic [3:0]          seg_valid,
  output logic [3:0][127:0]   seg_data,
  output logic [3:0][4:0]     seg_bytes,
  output logic [3:0]          seg_first,
  output logic [3:0]          seg_last,
  output logic [3:0][63:0]    seg_desc,
  input  logic [3:0][7:0]     seg_freed,
  input  logic [3:0]          end_record,

  output logic [3:0][15:0]    drop_count
);

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------
  // Ready is raised only for a cycle in which the head will be empty or
  // taken, so a beat accepted under it always finds the head free and no
  // skid is needed. The next head's lane comes from s_axis_tdest when a beat
  // is accepted, and the take is judged from the gearboxes' next state and
  // from room for one more segment in the lane's queue.
  logic         ready;
  logic         accept;
  logic         head_valid;
  logic         head_take;
  logic [511:0] head_data;
  logic [63:0]  head_keep;
  logic [1:0]   head_dest;
  logic [37:0]  head_user;
  logic         head_last;
  logic [37:0]  input_user;
  logic         head_valid_next;
  logic [1:0]   head_dest_next;
  logic [3:0]   gearbox_accept_next;
  logic [3:0]   lane_room_next;

  // Only the flag and the defined descriptor fields are kept
  assign input_user = {s_axis_tuser[64], s_axis_tuser[DESC_TENSOR_MSB:DESC_TENSOR_LSB], s_axis_tuser[DESC_FIXED_WIDTH:0]};

  assign s_axis_tready   = ready;
  assign accept          = s_axis_tvalid && ready;
  assign head_valid_next = accept || (head_valid && !head_take);
  assign head_dest_next  = accept ? s_axis_tdest : head_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      ready      <= input_enable && (!head_valid_next
                    || (gearbox_accept_next[head_dest_next] && lane_room_next[head_dest_next]));
      head_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      head_data <= s_axis_tdata;
      head_keep <= s_axis_tkeep;
      head_dest <= s_axis_tdest;
      head_user <= input_user;
      head_last <= s_axis_tlast;
    end
  end

  // ------------------------------------------------------------------------
  // Lane beat count of the head
  // ------------------------------------------------------------------------
  logic [1:0]  last_piece;
  logic [15:0] last_group;
  logic [4:0]  last_bytes;

  always_comb begin
    if (head_keep[48]) begin
      last_piece = 2'd3;
    end else if (head_keep[32]) begin
      last_piece = 2'd2;
    end else if (head_keep[16]) begin
      last_piece = 2'd1;
    end else begin
      last_piece = 2'd0;
    end
  end

  assign last_group = head_keep[last_piece*16 +: 16];

  always_comb begin
    last_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      last_bytes = last_bytes + {4'd0, last_group[i]};
    end
  end

  // ------------------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------------------
  logic       head_has_desc;
  logic       head_restart;
  logic [3:0] drop_mode;
  logic       head_drop;
  logic [3:0] gearbox_accept;
  logic       queue_ok;
  logic [3:0] gearbox_load;
  logic [3:0] lane_full;

  assign head_has_desc = head_user[37];
  assign head_restart  = head_has_desc && head_user[DESC_RESTART];
  assign head_drop     = drop_mode[head_dest] && !head_restart;
  assign queue_ok      = !head_has_desc || !lane_full[head_dest];
  assign head_take     = head_valid && (head_drop || (gearbox_accept[head_dest] && queue_ok));

  assign desc_write_valid = head_valid && !head_drop && head_has_desc && gearbox_accept[head_dest] && !lane_full[head_dest];
  assign desc_write_lane  = head_dest;
  assign desc_write_data  = {head_user[36:21], head_user[DESC_FINAL], head_user[DESC_RESTART]};

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign gearbox_load[k] = head_valid && !head_drop && (head_dest == k) && gearbox_accept[k] && queue_ok;

    // Every lane drops beats after a reset until a list starts again.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_mode[k]  <= 1'b1;
        drop_count[k] <= 16'd0;
      end else if (head_valid && head_dest == k) begin
        if (head_drop) begin
          if (drop_count[k] != 16'hFFFF) begin
            drop_count[k] <= drop_count[k] + 16'd1;
          end
        end else if (head_restart && head_take) begin
          drop_mode[k] <= 1'b0;
        end
      end
    end

    // A lane holds the descriptors of at most 32 open segments
    logic [5:0] open_segments;
    logic       segment_start;

    assign segment_start = gearbox_load[k] && head_has_desc;
    assign lane_full[k]      = desc_full[k] || (open_segments == 6'(DESC_PER_LANE));
    assign lane_room_next[k] = !desc_near_full[k] && (open_segments < 6'(DESC_PER_LANE - 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_segments <= 6'd0;
      end else begin
        open_segments <= open_segments + {5'd0, segment_start} - {5'd0, end_record[k]};
      end
    end

    vdec_gearbox u_gearbox (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .load            (gearbox_load[k]),
      .load_data       (head_data),
      .load_last_piece (last_piece),
      .load_last_bytes (last_bytes),
      .load_first      (head_has_desc),
      .load_last       (head_last),
      .load_desc       (head_user[36:0]),
      .accept          (gearbox_accept[k]),
      .accept_next     (gearbox_accept_next[k]),
      .lane_clk_en     (lane_clk_en[k]),
      .seg_valid       (seg_valid[k]),
      .seg_data        (seg_data[k]),
      .seg_bytes       (seg_bytes[k]),
      .seg_first       (seg_first[k]),
      .seg_last        (seg_last[k]),
      .seg_desc        (seg_desc[k]),
      .seg_freed       (seg_freed[k])
    );
  end

endmodule
