// ============================================================================
// vdec_tb.sv : self-checking testbench of the cluster
// ============================================================================

`timescale 1ns/1ps

module vdec_tb;

  // ==========================================================================
  // Formats
  // ==========================================================================

  // Input beat: data 511:0, keep 575:512, user 640:576, last 641, dest 643:642
  typedef logic [647:0] beat_t;
  // Output row: values 511:0, keep 575:512, number 591:576, tensor 607:592,
  // last 608, lane 610:609
  typedef logic [615:0] row_t;

  localparam logic [1:0] OP_RESPONSE = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_WRITE    = 2'd2;
  localparam logic [1:0] OP_APPLY    = 2'd3;

  localparam logic [7:0] REG_CTRL    = 8'h00;
  localparam logic [7:0] REG_LIMIT   = 8'h01;
  localparam logic [7:0] REG_VALUES  = 8'h10;
  localparam logic [7:0] REG_ERRORS  = 8'h14;
  localparam logic [7:0] REG_DROPS   = 8'h18;
  localparam logic [7:0] REG_COPIES  = 8'h1C;
  localparam logic [7:0] REG_STALLS  = 8'h1D;

  localparam int CUT_WHOLE  = 0;
  localparam int CUT_RANDOM = 1;
  localparam int CUT_SHORT  = 2;
  localparam int CUT_BEAT   = 3;
  localparam int CUT_PLAN   = 4;

  localparam int DROP_FLAG = 1 << 30;

  // Buffer sizes of the interface and the specification
  localparam int RING_VALUES        = 1024;
  localparam int WRITER_FIFO_VALUES = 8;
  localparam int DRAIN_PAIR_CREDITS = 8;
  localparam int TENSOR_QUEUE_ROWS  = 32;

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  period_ns = 0.941;
  real  clk_high_ns;
  real  clk_low_ns;

  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic [1:0]   s_axis_tdest = '0;
  logic [64:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [31:0]  m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  wire  [20:0]  scan_out;

  vdec_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    /* verilator lint_off ZERODLY */
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  initial begin
    forever #2.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name = "workload";
  string       case_dir = "tests/cases";
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  longint      cycle = 0;
  longint      ring_cycle = 0;
  bit          failed = 1'b0;

  // Stored beats, rows and lists
  beat_t       beat_store[$];
  int          beat_owner[$];
  row_t        row_store[$];
  int          row_owner[$];
  int          list_lane[$];
  int          list_first_beat[$];
  int          list_beats[$];
  int          list_first_row[$];
  int          list_rows[$];
  int          list_values[$];
  int          list_errors[$];
  int          list_accepted[$];
  int          list_seen[$];
  int          next_tensor = 32'h8000;

  // Lane queues hold beat indices, with DROP_FLAG on beats the lane must drop
  int          lane_queue[4][$];
  int          expected_rows[int][$];
  int          rows_pending = 0;

  // Expected core counts since the last core reset
  int          values_expected[4];
  int          errors_expected[4];
  int          drops_expected[4];
  int          copies_expected = 0;

  // Configuration as the ring holds it and as the core holds it
  int          ring_ctrl = 1;
  int          ring_limit = 10;
  int          core_ctrl = 1;
  int          core_limit = 10;

  // Input driver controls
  bit          input_hold = 1'b0;
  int          gap_percent = 0;
  bit          random_order = 1'b0;
  int          ready_percent = 100;
  int          offer_entry = -1;
  int          last_lane = 3;
  longint      accepted_beats = 0;
  longint      accepted_bytes = 0;
  longint      dropped_accepted[4];
  longint      window_start_mark = -1;
  longint      window_end_mark = -1;
  longint      window_start_cycle;
  longint      window_end_cycle;
  longint      window_start_bytes;
  longint      window_end_bytes;
  realtime     window_start_time;
  realtime     window_end_time;
  longint      last_activity = 0;

  // Output monitor state
  bit          out_hold_valid = 1'b0;
  logic [511:0] out_hold_data;
  logic [63:0] out_hold_keep;
  logic [31:0] out_hold_user;
  logic        out_hold_last;
  bit          ready_now;
  longint      rows_received = 0;
  bit          in_core_reset = 1'b0;
  longint      core_reset_cycle = 0;
  bit          expect_quiet = 1'b0;
  bit          expect_not_ready = 1'b0;
  int          ready_low_run = 0;
  int          ready_high_run = 0;

  // Output stalls since the last core reset, as the bench drives and sees
  // them, with the stalls of all earlier edges kept for each clk edge
  localparam int EDGE_HISTORY = 4096;
  int          stall_hold = 0;
  int          stall_count = 0;
  int          stalls_before_edge[EDGE_HISTORY];
  int          copy_window[3];

  // Aimed copy. Once the count reaches aim_count, rows are let through with
  // no stall until the apply's response is raised, and the stall goes on
  // from the second clk edge after that ring edge, the first of the window.
  localparam int AIM_OFF    = 0;
  localparam int AIM_WAIT   = 1;
  localparam int AIM_PAUSE  = 2;
  localparam int AIM_RAISED = 3;
  int          aim_state = AIM_OFF;
  int          aim_count = 0;
  longint      aim_resume = 0;
  longint      aim_rises = 0;

  // Edge order between the clocks. The simulator gives $realtime in whole ns
  // here, too coarse for a 0.941 ns clock, so edges are numbered instead.
  longint      last_clk_rise = 0;
  longint      ring_rises = 0;
  longint      ring_rise_clk_edge = 0;

  // Rows of the tensor under probe are kept for the probe, not checked
  int          probe_tensor = -1;
  row_t        probe_rows[$];

  // Ring transactions in flight
  logic [31:0] ring_tx_frame[$];
  int          ring_tx_status[$];
  bit          ring_tx_may_drop[$];
  int          ring_tx_tag[$];
  logic [31:0] ring_wait_expect[$];
  logic [31:0] ring_wait_mask[$];
  bit          ring_wait_may_drop[$];
  int          ring_wait_tag[$];
  longint      ring_wait_cycle[$];
  int          ring_next_tag = 0;
  logic [31:0] ring_result[int];
  int          ring_settled = -1;
  longint      ring_raise_rise[int];
  longint      ring_raise_clk_edge[int];
  int          ring_dropped = 0;
  bit          in_ring_reset = 1'b0;
  longint      ring_reset_cycle = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  function automatic longint unsigned random64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_range(input int low, input int high);
    longint unsigned span = 64'(longint'(high) - longint'(low) + 64'd1);
    return low + int'(random64() % span);
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic longint unsigned zigzag_decode(input longint unsigned code);
    return (code >> 1) ^ (-(code & 64'd1));
  endfunction

  function automatic int effective_limit(input int limit);
    return (limit >= 1 && limit <= 10) ? limit : 10;
  endfunction

  // Value whose shortest varint is exactly length bytes
  function automatic longint unsigned code_of_length(input int length);
    longint unsigned low;
    longint unsigned value;
    if (length <= 1) return random64() & 64'h7F;
    if (length >= 10) return random64() | 64'h8000_0000_0000_0000;
    low = 64'd1 << (7 * (length - 1));
    value = random64() & ((64'd1 << (7 * length)) - 1);
    return value | low;
  endfunction

  // ==========================================================================
  // List builder
  // ==========================================================================

  byte unsigned     build_bytes[$];
  longint unsigned  build_values[$];
  int               build_errors;
  longint unsigned  build_base;
  int               build_kind;

  task automatic list_begin(input int kind);
    build_bytes.delete();
    build_values.delete();
    build_errors = 0;
    build_base = 0;
    build_kind = kind;
  endtask

  // Varint of length bytes, padded with zero groups; longer than ten is malformed
  task automatic add_groups(input longint unsigned code, input int length);
    longint unsigned rest = code;
    byte unsigned group;
    for (int i = 0; i < length; i++) begin
      group = byte'(rest & 64'h7F);
      rest = rest >> 7;
      if (i < length - 1) group = group | 8'h80;
      build_bytes.push_back(group);
    end
  endtask

  task automatic add_varint(input longint unsigned code, input int length);
    add_groups(code, length);
    if (length > effective_limit(core_limit)) begin
      build_errors++;
    end else begin
      case (build_kind)
        1: build_values.push_back(zigzag_decode(code));
        2: begin
          build_base = build_base + zigzag_decode(code);
          build_values.push_back(build_base);
        end
        default: build_values.push_back(code);
      endcase
    end
  endtask

  // A varint that the final segment cuts off counts one error, also when it
  // is already longer than LIMIT, since its length error would be counted at
  // the terminator
  task automatic add_cut_varint(input int length);
    for (int i = 0; i < length; i++) build_bytes.push_back(8'h80 | byte'(random64() & 64'h7F));
    build_errors++;
  endtask

  task automatic add_fixed(input longint unsigned word, input int width);
    for (int i = 0; i < width; i++) build_bytes.push_back(byte'(word >> (8 * i)));
    build_values.push_back(width == 4 ? (word & 64'hFFFF_FFFF) : word);
  endtask

  function automatic beat_t make_beat(input int lane, input int first, input int count,
                                      input logic [63:0] desc, input bit is_first, input bit is_last);
    beat_t beat = '0;
    logic [63:0] noise = random64();
    logic [63:0] word;
    for (int w = 0; w < 8; w++) begin
      word = random64();
      for (int i = 8 * w; i < 8 * w + 8 && i < count; i++)
        word = (word & ~(64'hFF << (8 * (i % 8)))) | (64'(build_bytes[first + i]) << (8 * (i % 8)));
      beat[64*w +: 64] = word;
    end
    beat[575:512] = (count >= 64) ? '1 : (64'd1 << count) - 64'd1;
    beat[640:576] = is_first ? {1'b1, desc} : {1'b0, noise};
    beat[641] = is_last;
    beat[643:642] = 2'(lane);
    return beat;
  endfunction

  // Cut the built bytes into segments, frame them and queue the list on its lane
  // Segment ends of a CUT_PLAN list, as byte offsets; the last is the list's end
  int plan_cuts[$];

  task automatic list_end(input int lane, input int cut_mode, input int size,
                          input int fixed_width = 0, input bit send = 1'b1);
    int id = list_lane.size();
    int tensor = next_tensor;
    int total = build_bytes.size();
    int width = (fixed_width != 0) ? 4 : 8;
    int cuts[$];
    int position = 0;
    int segment;
    next_tensor = (next_tensor == 32'hFFFF) ? 32'h8000 : next_tensor + 1;
    if (total == 0) begin
      fail("list builder: empty list");
      return;
    end

    while (position < total) begin
      case (cut_mode)
        CUT_WHOLE:  segment = 64 * size;
        CUT_BEAT:   segment = 64;
        CUT_PLAN:   segment = (cuts.size() < plan_cuts.size()) ? plan_cuts[cuts.size()] - position
                                                                : total - position;
        CUT_SHORT:  begin
          segment = random_range(1, size);
          if (segment % 64 == 0) segment = segment - 1;
        end
        default:    segment = random_range(1, size);
      endcase
      if (build_kind == 3) segment = ((segment + width - 1) / width) * width;
      if (segment < 1) segment = 1;
      position = (position + segment > total) ? total : position + segment;
      cuts.push_back(position);
    end

    list_lane.push_back(lane);
    list_first_beat.push_back(beat_store.size());
    list_first_row.push_back(row_store.size());
    list_values.push_back(build_values.size());
    list_errors.push_back(build_errors);
    list_accepted.push_back(0);
    list_seen.push_back(0);

    position = 0;
    foreach (cuts[s]) begin
      int length = cuts[s] - position;
      logic [63:0] desc = '0;
      desc[15:0]  = 16'(length);
      desc[17:16] = 2'(build_kind);
      desc[18]    = (s == 0);
      desc[19]    = (s == cuts.size() - 1);
      desc[20]    = fixed_width[0];
      desc[31:21] = 11'(random64());
      desc[47:32] = 16'(tensor);
      desc[63:48] = 16'(random64());
      for (int first = 0; first < length; first += 64) begin
        int count = (length - first > 64) ? 64 : length - first;
        beat_store.push_back(make_beat(lane, position + first, count, desc,
                                       first == 0, first + 64 >= length));
        beat_owner.push_back(id);
      end
      position = cuts[s];
    end
    list_beats.push_back(beat_store.size() - list_first_beat[id]);

    if (build_values.size() == 0) begin
      row_t row = '0;
      row[607:592] = 16'(tensor);
      row[608] = 1'b1;
      row[610:609] = 2'(lane);
      row_store.push_back(row);
      row_owner.push_back(id);
    end
    for (int first = 0; first < build_values.size(); first += 8) begin
      row_t row = '0;
      int count = (build_values.size() - first > 8) ? 8 : build_values.size() - first;
      for (int i = 0; i < count; i++) begin
        row[64*i +: 64] = build_values[first + i];
        row[512 + 8*i +: 8] = 8'hFF;
      end
      row[591:576] = 16'(first / 8);
      row[607:592] = 16'(tensor);
      row[608] = (first + 8 >= build_values.size());
      row[610:609] = 2'(lane);
      row_store.push_back(row);
      row_owner.push_back(id);
    end
    list_rows.push_back(row_store.size() - list_first_row[id]);

    arm_list(id);
    if (send) send_beats(id, 0, list_beats[id]);
  endtask

  task automatic send_beats(input int id, input int first, input int count);
    for (int b = first; b < first + count; b++)
      lane_queue[list_lane[id]].push_back(list_first_beat[id] + b);
  endtask

  task automatic arm_list(input int id);
    int tensor = int'(row_store[list_first_row[id]][607:592]);
    list_seen[id] = 0;
    for (int r = 0; r < list_rows[id]; r++) begin
      expected_rows[tensor].push_back(list_first_row[id] + r);
      rows_pending++;
    end
  endtask

  // List requests go to one builder process, which keeps the simulator from
  // copying the builder into every caller. The builder empties the queue in the
  // time step of the requests, and waits on the queue synchronize with it.
  int          request_lane[$];
  int          request_kind[$];
  int          request_count[$];
  int          request_low[$];
  int          request_high[$];
  int          request_cut[$];
  int          request_size[$];
  int          request_pattern[$];

  task automatic request_list(input int lane, input int kind, input int count, input int low,
                              input int high, input int cut_mode, input int size,
                              input int pattern = 0);
    request_lane.push_back(lane);
    request_kind.push_back(kind);
    request_count.push_back(count);
    request_low.push_back(low);
    request_high.push_back(high);
    request_cut.push_back(cut_mode);
    request_size.push_back(size);
    request_pattern.push_back(pattern);
  endtask

  initial begin : builder
    int lane;
    int kind;
    int count;
    int low;
    int high;
    int cut_mode;
    int size;
    int pattern;
    int length;
    forever begin
      wait (request_lane.size() != 0);
      lane = request_lane[0];
      kind = request_kind[0];
      count = request_count[0];
      low = request_low[0];
      high = request_high[0];
      cut_mode = request_cut[0];
      size = request_size[0];
      pattern = request_pattern[0];
      list_begin(kind);
      for (int i = 0; i < count; i++) begin
        if (kind == 3) begin
          add_fixed(random64(), low);
        end else begin
          // pattern 1 gives lengths of 10, 10, 6 and 6 bytes, eight on average
          if (pattern == 1) length = (i % 4 < 2) ? 10 : 6;
          else length = random_range(low, high);
          add_varint(code_of_length(length > 10 ? 10 : length), length);
        end
      end
      // pattern 2 ends the list inside a varint
      if (pattern == 2) add_cut_varint(random_range(1, 14));
      list_end(lane, cut_mode, size, (kind == 3 && low == 4) ? 1 : 0);
      void'(request_lane.pop_front());
      void'(request_kind.pop_front());
      void'(request_count.pop_front());
      void'(request_low.pop_front());
      void'(request_high.pop_front());
      void'(request_cut.pop_front());
      void'(request_size.pop_front());
      void'(request_pattern.pop_front());
    end
  end

  task automatic varint_list(input int lane, input int kind, input int count,
                             input int low, input int high, input int cut_mode, input int size);
    request_list(lane, kind, count, low, high, cut_mode, size);
  endtask

  task automatic fixed_list(input int lane, input int width, input int count,
                            input int cut_mode, input int size);
    request_list(lane, 3, count, width, width, cut_mode, size);
  endtask

  // Zigzag delta list whose varints are all exactly eight bytes
  task automatic workload_list(input int lane, input int beats, input int segment_beats);
    request_list(lane, 2, beats * 8, 8, 8, CUT_WHOLE, segment_beats);
  endtask

  // ==========================================================================
  // Directed cases from files
  // ==========================================================================

  logic [175:0] case_index [0:31];
  beat_t        case_beats [0:4095];
  row_t         case_rows  [0:4095];

  task automatic run_cases(input int group);
    int cases = 0;
    string path;
    path = {case_dir, "/index.hex"};
    for (int i = 0; i < 32; i++) case_index[i] = '1;
    $readmemh(path, case_index);
    for (int number = 0; number < 32; number++) begin
      logic [175:0] entry = case_index[number];
      int beats;
      int rows;
      int limit;
      if (entry == '1) break;
      if (int'(entry[175:168]) != group) continue;
      limit = int'(entry[167:160]);
      beats = int'(entry[159:144]);
      rows = int'(entry[143:128]);
      if (limit != core_limit) begin
        ring_write(REG_LIMIT, limit);
        apply_and_wait();
      end
      for (int i = 0; i < 4096; i++) begin
        case_beats[i] = '1;
        case_rows[i] = '1;
      end
      $readmemh($sformatf("%s/case_%02d_beats.hex", case_dir, number), case_beats);
      $readmemh($sformatf("%s/case_%02d_rows.hex", case_dir, number), case_rows);
      if (beats == 0 || case_beats[beats - 1] == '1 || (rows > 0 && case_rows[rows - 1] == '1))
        fail($sformatf("case %0d: file shorter than its index entry", number));
      for (int r = 0; r < rows; r++) begin
        row_store.push_back(case_rows[r]);
        row_owner.push_back(-1);
        expected_rows[int'(case_rows[r][607:592])].push_back(row_store.size() - 1);
        rows_pending++;
      end
      for (int b = 0; b < beats; b++) begin
        beat_store.push_back(case_beats[b]);
        beat_owner.push_back(-1);
        lane_queue[int'(case_beats[b][643:642])].push_back(beat_store.size() - 1);
      end
      wait_drained($sformatf("case %0d", number));
      for (int k = 0; k < 4; k++) begin
        values_expected[k] = (values_expected[k] + int'(entry[127 - 16*k -: 16])) & 32'hFFFF;
        errors_expected[k] = errors_expected[k] + int'(entry[63 - 16*k -: 16]);
      end
      $display("case %0d: %0d beats, %0d rows, limit %0d", number, beats, rows, limit);
      cases++;
    end
    if (cases == 0) fail($sformatf("no directed case of group %0d in %s", group, path));
  endtask

  // ==========================================================================
  // Input driver and output monitor
  // ==========================================================================

  function automatic int beat_bytes(input beat_t beat);
    return $countones(beat[575:512]);
  endfunction

  function automatic bit is_restart_beat(input beat_t beat);
    return beat[640] && beat[576 + 18];
  endfunction

  function automatic bit lanes_empty();
    for (int k = 0; k < 4; k++) if (lane_queue[k].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic pick_beat();
    int lane = -1;
    if (input_hold || lanes_empty()) return;
    if (gap_percent > 0 && chance(gap_percent)) return;
    if (random_order) begin
      int start = random_range(0, 3);
      for (int i = 0; i < 4; i++) begin
        int k = (start + i) % 4;
        if (lane == -1 && lane_queue[k].size() != 0) lane = k;
      end
    end else begin
      for (int i = 1; i <= 4; i++) begin
        int k = (last_lane + i) % 4;
        if (lane == -1 && lane_queue[k].size() != 0) lane = k;
      end
    end
    last_lane = lane;
    offer_entry = lane_queue[lane].pop_front();
  endtask

  task automatic beat_accepted();
    int index = offer_entry & (DROP_FLAG - 1);
    beat_t beat = beat_store[index];
    accepted_beats++;
    accepted_bytes += 64'(beat_bytes(beat));
    last_activity = cycle;
    if ((offer_entry & DROP_FLAG) != 0) dropped_accepted[int'(beat[643:642])]++;
    else if (beat_owner[index] >= 0) list_accepted[beat_owner[index]]++;
    if (accepted_beats == window_start_mark) begin
      window_start_cycle = cycle;
      window_start_bytes = accepted_bytes;
      window_start_time = $realtime;
    end
    if (accepted_beats == window_end_mark) begin
      window_end_cycle = cycle;
      window_end_bytes = accepted_bytes;
      window_end_time = $realtime;
    end
    offer_entry = -1;
  endtask

  task automatic check_row();
    int tensor = int'(m_axis_tuser[31:16]);
    int index;
    row_t row;
    int owner;
    if (tensor == probe_tensor) begin
      row = '0;
      row[511:0] = m_axis_tdata;
      row[575:512] = m_axis_tkeep;
      row[591:576] = m_axis_tuser[15:0];
      row[608] = m_axis_tlast;
      probe_rows.push_back(row);
      last_activity = cycle;
      return;
    end
    if (!expected_rows.exists(tensor) || expected_rows[tensor].size() == 0) begin
      fail($sformatf("unexpected row: tensor 0x%04h row %0d keep %016h last %0d",
                     tensor, m_axis_tuser[15:0], m_axis_tkeep, m_axis_tlast));
      return;
    end
    index = expected_rows[tensor].pop_front();
    row = row_store[index];
    if (m_axis_tuser[15:0] !== row[591:576])
      fail($sformatf("tensor 0x%04h: row number %0d, expected %0d",
                     tensor, m_axis_tuser[15:0], row[591:576]));
    if (m_axis_tkeep !== row[575:512])
      fail($sformatf("tensor 0x%04h row %0d: tkeep %016h, expected %016h",
                     tensor, row[591:576], m_axis_tkeep, row[575:512]));
    if (m_axis_tlast !== row[608])
      fail($sformatf("tensor 0x%04h row %0d: tlast %0d, expected %0d",
                     tensor, row[591:576], m_axis_tlast, row[608]));
    for (int i = 0; i < 8; i++) begin
      if (row[512 + 8*i] && m_axis_tdata[64*i +: 64] !== row[64*i +: 64])
        fail($sformatf("tensor 0x%04h row %0d value %0d: %016h, expected %016h",
                       tensor, row[591:576], i, m_axis_tdata[64*i +: 64], row[64*i +: 64]));
    end
    rows_pending--;
    rows_received++;
    last_activity = cycle;
    owner = row_owner[index];
    if (owner >= 0) begin
      list_seen[owner]++;
      if (list_seen[owner] == list_rows[owner]) begin
        int lane = list_lane[owner];
        values_expected[lane] = (values_expected[lane] + list_values[owner]) & 32'hFFFF;
        errors_expected[lane] = errors_expected[lane] + list_errors[owner];
      end
    end
  endtask

  // Drive and sample at the falling edge, half a period from the sampling edge
  always @(negedge clk) begin
    cycle++;

    // input beat for the next rising edge; s_axis_tready is a register output,
    // so its value now decides that edge's transfer
    if (offer_entry < 0) pick_beat();
    if (offer_entry >= 0) begin
      automatic beat_t beat = beat_store[offer_entry & (DROP_FLAG - 1)];
      s_axis_tdata  <= beat[511:0];
      s_axis_tkeep  <= beat[575:512];
      s_axis_tuser  <= beat[640:576];
      s_axis_tlast  <= beat[641];
      s_axis_tdest  <= beat[643:642];
      s_axis_tvalid <= 1'b1;
      if (s_axis_tready) beat_accepted();
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= {8{random64()}};
      s_axis_tuser  <= {1'b0, random64()};
    end

    // output rows, AXI hold rule, reset and quiet checks
    if (out_hold_valid && !in_core_reset) begin
      if (!m_axis_tvalid || m_axis_tdata !== out_hold_data || m_axis_tkeep !== out_hold_keep ||
          m_axis_tuser !== out_hold_user || m_axis_tlast !== out_hold_last)
        fail("m_axis changed or dropped a row before it was taken");
    end
    if (in_core_reset && cycle - core_reset_cycle >= 4) begin
      if (m_axis_tvalid) fail("m_axis_tvalid high during core reset");
      if (s_axis_tready) fail("s_axis_tready high during core reset");
    end
    if (expect_not_ready && s_axis_tready) fail("s_axis_tready high while the core's copy says input disabled");
    if (expect_quiet && m_axis_tvalid) fail("row on m_axis while no traffic was sent");
    if (ready_low_run > 0) ready_now = (cycle % 64'(ready_low_run + ready_high_run)) >= 64'(ready_low_run);
    else ready_now = (ready_percent >= 100) ? 1'b1 : chance(ready_percent);
    if (aim_state == AIM_WAIT && stall_count >= aim_count) begin
      aim_state = AIM_PAUSE;
      aim_rises = ring_rises;
    end
    if (aim_state == AIM_PAUSE && ring_rises > aim_rises && ring_out_valid === 1'b1) begin
      aim_resume = ring_rise_clk_edge + 2;
      aim_state = AIM_RAISED;
    end
    if (aim_state == AIM_RAISED && cycle >= aim_resume) aim_state = AIM_OFF;
    if (aim_state == AIM_PAUSE || aim_state == AIM_RAISED) begin
      ready_now = 1'b1;
    end else if (stall_hold > 0 && m_axis_tvalid === 1'b1) begin
      ready_now = 1'b0;
      stall_hold--;
    end
    m_axis_tready <= ready_now;
    stalls_before_edge[cycle % EDGE_HISTORY] = stall_count;
    if (m_axis_tvalid === 1'b1 && !ready_now && !in_core_reset) stall_count++;
    // Rows are judged only outside a core reset, since before the reset has
    // acted a netlist from a random start can show anything
    if (m_axis_tvalid && ready_now && !in_core_reset) check_row();
    out_hold_valid = m_axis_tvalid && !ready_now;
    out_hold_data = m_axis_tdata;
    out_hold_keep = m_axis_tkeep;
    out_hold_user = m_axis_tuser;
    out_hold_last = m_axis_tlast;
  end

  always @(posedge clk) last_clk_rise = cycle;

  // ==========================================================================
  // Ring
  // ==========================================================================

  always @(posedge ring_clk) begin
    ring_rises++;
    ring_rise_clk_edge = last_clk_rise;
  end

  function automatic logic [31:0] frame(input logic [1:0] op, input int hops,
                                        input logic [7:0] addr, input int data);
    return {op, 6'(hops), addr, 16'(data)};
  endfunction

  // Expected response of the node, from the ring registers as the bench holds them
  task automatic ring_expect(input logic [31:0] request, input int status_value,
                             output logic [31:0] response, output logic [31:0] mask);
    logic [1:0] op = request[31:30];
    logic [5:0] hops = request[29:24];
    logic [7:0] addr = request[23:16];
    logic [15:0] data = request[15:0];
    logic [15:0] value = '0;
    mask = 32'hFFFF_FFFF;
    if (op == OP_RESPONSE) begin
      response = request;
      return;
    end
    if (hops != 0) begin
      response = {op, hops - 6'd1, addr, data};
      return;
    end
    if (op == OP_WRITE) begin
      if (addr == REG_CTRL) ring_ctrl = int'(data[0]);
      if (addr == REG_LIMIT) ring_limit = int'(data[3:0]);
    end
    if (op == OP_APPLY) value = 16'd1;
    else if (addr == REG_CTRL) value = 16'(ring_ctrl);
    else if (addr == REG_LIMIT) value = 16'(ring_limit);
    else if (addr >= REG_VALUES && addr <= REG_STALLS) begin
      if (status_value < 0) mask = 32'hFFFF_0000;
      else value = 16'(status_value);
    end
    response = {OP_RESPONSE, 6'd0, addr, value};
  endtask

  // status_value of -1 leaves a status register's data unchecked
  task automatic ring_send(input logic [31:0] request, input bit may_drop, output int tag,
                           input int status_value = -1);
    tag = ring_next_tag++;
    ring_tx_frame.push_back(request);
    ring_tx_status.push_back(status_value);
    ring_tx_may_drop.push_back(may_drop);
    ring_tx_tag.push_back(tag);
  endtask

  // Frames settle in tag order, so a tag compare stands for a lookup in
  // ring_result. The loop waits on ring_settled alone because the simulator
  // gives every inlined wait with its own condition a trigger of its own and
  // evaluates all of them at each event, which took most of the run time.
  task automatic wait_response(input int tag);
    while (ring_settled < tag && !failed) @(ring_settled or failed);
    if (!failed && !ring_result.exists(tag)) fail($sformatf("awaited ring frame %0d lost", tag));
  endtask

  task automatic ring_transfer(input logic [31:0] request, output logic [31:0] response);
    int tag;
    ring_send(request, 1'b0, tag);
    wait_response(tag);
    response = ring_result[tag];
  endtask

  task automatic ring_read(input logic [7:0] addr, output int value);
    logic [31:0] response;
    ring_transfer(frame(OP_READ, 0, addr, 0), response);
    value = int'(response[15:0]);
  endtask

  task automatic ring_write(input logic [7:0] addr, input int value);
    logic [31:0] response;
    ring_transfer(frame(OP_WRITE, 0, addr, value), response);
  endtask

  // A copy has no latency bound in the interface; 64 ring cycles is far above
  // the four synchronizer stages of the handshake.
  task automatic apply_and_wait();
    int tag;
    ring_send(frame(OP_APPLY, 0, 8'h00, 0), 1'b0, tag);
    wait_response(tag);
    copies_expected++;
    repeat (64) @(negedge ring_clk);
    snapshot_window(ring_raise_clk_edge[tag], copy_window);
    core_ctrl = ring_ctrl;
    core_limit = ring_limit;
  endtask

  // Stall counts at the second, third and fourth clk edges after the ring
  // edge that raised an apply's response, one of which takes the snapshot.
  // A clk edge at the same instant as the ring edge may fall on either side.
  task automatic snapshot_window(input longint raise_clk_edge, output int window[3]);
    if (raise_clk_edge + 4 >= cycle || cycle - raise_clk_edge >= EDGE_HISTORY) begin
      fail("snapshot window outside the clk edge history");
      return;
    end
    for (int i = 0; i < 3; i++) window[i] = stalls_before_edge[(raise_clk_edge + 2 + i) % EDGE_HISTORY];
  endtask

  // STALLS for a count of stalls, held at 65,535
  function automatic int stalls_register(input int count);
    return (count > 65535) ? 65535 : count;
  endfunction

  function automatic string window_text(input int window[3]);
    if (stalls_register(window[0]) == stalls_register(window[2]))
      return $sformatf("%0d", stalls_register(window[0]));
    return $sformatf("%0d, %0d or %0d", stalls_register(window[0]), stalls_register(window[1]),
                     stalls_register(window[2]));
  endfunction

  // Snapshot edge (2 to 4) whose count a STALLS value matches, or -1
  function automatic int window_edge(input int value, input int window[3]);
    for (int i = 0; i < 3; i++) if (value == stalls_register(window[i])) return i + 2;
    return -1;
  endfunction

  logic [31:0] ring_response;
  logic [31:0] ring_mask;

  always @(negedge ring_clk) begin
    ring_cycle++;

    // response side; frames that may be lost are also skipped once too old
    // to be answered, since equal frames in a row can only be told by timing
    if (ring_out_valid) begin
      while (ring_wait_expect.size() != 0 && ring_wait_may_drop[0] &&
             ((ring_out_data & ring_wait_mask[0]) !== (ring_wait_expect[0] & ring_wait_mask[0]) ||
              ring_cycle - ring_wait_cycle[0] > 1)) begin
        void'(ring_wait_expect.pop_front());
        void'(ring_wait_mask.pop_front());
        void'(ring_wait_may_drop.pop_front());
        ring_settled = ring_wait_tag.pop_front();
        void'(ring_wait_cycle.pop_front());
        ring_dropped++;
      end
      if (ring_wait_expect.size() == 0) begin
        fail($sformatf("ring frame %08h out with no frame in", ring_out_data));
      end else begin
        automatic int latency = int'(ring_cycle - ring_wait_cycle[0]);
        if ((ring_out_data & ring_wait_mask[0]) !== (ring_wait_expect[0] & ring_wait_mask[0]))
          fail($sformatf("ring frame %08h, expected %08h", ring_out_data, ring_wait_expect[0]));
        if (latency != 1) fail($sformatf("ring frame out %0d cycles after it came in, not 1", latency));
        ring_result[ring_wait_tag[0]] = ring_out_data;
        ring_raise_rise[ring_wait_tag[0]] = ring_rises;
        ring_raise_clk_edge[ring_wait_tag[0]] = ring_rise_clk_edge;
        for (int i = 1; i < ring_wait_may_drop.size(); i++) ring_wait_may_drop[i] = 1'b0;
        void'(ring_wait_expect.pop_front());
        void'(ring_wait_mask.pop_front());
        void'(ring_wait_may_drop.pop_front());
        ring_settled = ring_wait_tag.pop_front();
        void'(ring_wait_cycle.pop_front());
      end
    end
    while (ring_wait_expect.size() != 0 && ring_cycle - ring_wait_cycle[0] > 1) begin
      if (!ring_wait_may_drop[0]) fail($sformatf("ring frame lost, expected %08h", ring_wait_expect[0]));
      void'(ring_wait_expect.pop_front());
      void'(ring_wait_mask.pop_front());
      void'(ring_wait_may_drop.pop_front());
      ring_settled = ring_wait_tag.pop_front();
      void'(ring_wait_cycle.pop_front());
      ring_dropped++;
    end
    if (in_ring_reset && ring_cycle - ring_reset_cycle >= 4 && ring_out_valid)
      fail("ring_out_valid high during ring reset");

    // request side
    if (ring_tx_frame.size() != 0 && !in_ring_reset) begin
      ring_expect(ring_tx_frame[0], ring_tx_status[0], ring_response, ring_mask);
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_tx_frame.pop_front();
      void'(ring_tx_status.pop_front());
      ring_wait_expect.push_back(ring_response);
      ring_wait_mask.push_back(ring_mask);
      ring_wait_may_drop.push_back(ring_tx_may_drop.pop_front());
      ring_wait_tag.push_back(ring_tx_tag.pop_front());
      ring_wait_cycle.push_back(ring_cycle);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 32'(random64());
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_drained(input string what, input int limit = 20000);
    longint start = cycle;
    wait (request_lane.size() == 0);
    last_activity = cycle;
    while (rows_pending != 0 || !lanes_empty() || offer_entry >= 0) begin
      @(negedge clk);
      if (failed) return;
      if (cycle - last_activity > 4000)
        fail($sformatf("%s: no progress for 4000 cycles, %0d rows outstanding", what, rows_pending));
      if (cycle - start > 64'(limit))
        fail($sformatf("%s: not drained in %0d cycles, %0d rows outstanding", what, limit, rows_pending));
    end
  endtask

  task automatic wait_accepted(input longint count);
    longint target = accepted_beats + count;
    wait (request_lane.size() == 0);
    while (accepted_beats < target && !failed) @(negedge clk);
  endtask

  task automatic idle_cycles(input int count);
    wait (request_lane.size() == 0);
    repeat (count) @(negedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_core_reset = 1'b1;
    in_ring_reset = 1'b1;
    repeat (16) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    in_ring_reset = 1'b0;
    copies_expected = 1;
    wait_ready(400);
    last_activity = cycle;
  endtask

  task automatic wait_ready(input int limit);
    longint start = cycle;
    while (!s_axis_tready) begin
      @(negedge clk);
      if (failed) return;
      if (cycle - start > 64'(limit)) fail($sformatf("s_axis_tready not high %0d cycles after reset", limit));
    end
  endtask

  // Apply, then read back every status register and compare with the bench's counts
  task automatic check_status(input string what);
    int value;
    apply_and_wait();
    for (int k = 0; k < 4; k++) begin
      ring_read(REG_VALUES + 8'(k), value);
      if (value != values_expected[k])
        fail($sformatf("%s: VALUES_%0d %0d, expected %0d", what, k, value, values_expected[k]));
      ring_read(REG_ERRORS + 8'(k), value);
      if (value != (errors_expected[k] > 65535 ? 65535 : errors_expected[k]))
        fail($sformatf("%s: ERRORS_%0d %0d, expected %0d", what, k, value, errors_expected[k]));
      ring_read(REG_DROPS + 8'(k), value);
      if (value != (drops_expected[k] > 65535 ? 65535 : drops_expected[k]))
        fail($sformatf("%s: DROPS_%0d %0d, expected %0d", what, k, value, drops_expected[k]));
    end
    check_copies(what);
    check_stalls(what);
    $display("%s: status %0d/%0d/%0d/%0d values, %0d/%0d/%0d/%0d errors, %0d copies, %0d stalls", what,
             values_expected[0], values_expected[1], values_expected[2], values_expected[3],
             errors_expected[0], errors_expected[1], errors_expected[2], errors_expected[3],
             copies_expected, stall_count);
  endtask

  task automatic check_copies(input string what);
    int value;
    ring_read(REG_COPIES, value);
    if (value != copies_expected)
      fail($sformatf("%s: COPIES %0d, expected %0d", what, value, copies_expected));
  endtask

  // STALLS against the window of the last apply; with the output idle, or
  // all three counts held, the check is exact
  task automatic check_stalls(input string what);
    int value;
    ring_read(REG_STALLS, value);
    if (window_edge(value, copy_window) < 0)
      fail($sformatf("%s: STALLS %0d, expected %s", what, value, window_text(copy_window)));
  endtask

  task automatic clear_counts();
    for (int k = 0; k < 4; k++) begin
      values_expected[k] = 0;
      errors_expected[k] = 0;
      drops_expected[k] = 0;
    end
  endtask

  task automatic start_window(input longint from_beats, input longint to_beats);
    window_start_mark = accepted_beats + from_beats;
    window_end_mark = accepted_beats + to_beats;
    window_start_cycle = -1;
    window_end_cycle = -1;
  endtask

  task automatic report_window(input string name, input bit times);
    real rate;
    if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle) begin
      fail($sformatf("%s: measurement window not reached", name));
      return;
    end
    rate = real'(window_end_bytes - window_start_bytes) / real'(window_end_cycle - window_start_cycle);
    $display("FIGURE %s %0.3f", name, rate);
    if (times) begin
      $display("FIGURE window_start_ns %0.3f", window_start_time);
      $display("FIGURE window_end_ns %0.3f", window_end_time);
    end
  endtask

  function automatic real window_rate();
    return real'(window_end_bytes - window_start_bytes) / real'(window_end_cycle - window_start_cycle);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Full load: eight-byte zigzag delta varints on every lane, whole beats, round robin
  task automatic run_workload(input int lanes, input int beats_per_lane);
    for (int list = 0; list < beats_per_lane / 16; list++)
      for (int k = 0; k < lanes; k++) workload_list(k, 16, 4);
    start_window(64 * lanes / 4 + 32, lanes * beats_per_lane - 32);
    wait_drained("workload", 40000);
  endtask

  task automatic test_workload();
    run_workload(4, 256);
    report_window("input_bytes_per_cycle", 1'b1);
    if (window_rate() < 63.5) fail($sformatf("full load ran at %0.2f bytes a cycle, not 64", window_rate()));
    check_status("workload");
  endtask

  task automatic test_one_lane();
    run_workload(1, 160);
    report_window("one_lane_input_bytes_per_cycle", 1'b0);
    if (window_rate() < 15.9) fail($sformatf("one lane ran at %0.2f bytes a cycle, not 16", window_rate()));
    $display("FIGURE one_lane_window_start_ns %0.3f", window_start_time);
    $display("FIGURE one_lane_window_end_ns %0.3f", window_end_time);
    check_status("one lane");
  endtask

  task automatic test_idle();
    ring_write(REG_LIMIT, 10);
    ring_write(REG_CTRL, 1);
    apply_and_wait();
    expect_quiet = 1'b1;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    idle_cycles(4000);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    expect_quiet = 1'b0;
    check_status("idle");
  endtask

  // Every field kind, varint lengths 1 to 10, random cuts
  task automatic test_kinds();
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        varint_list(k, (k + round) % 3, random_range(20, 60), 1, 10, CUT_RANDOM, 150);
        fixed_list(k, 8, random_range(5, 40), CUT_RANDOM, 100);
        fixed_list(k, 4, random_range(5, 40), CUT_RANDOM, 100);
      end
    end
    wait_drained("kinds");
    check_status("kinds");
  endtask

  // Framing: one-byte varints, short and one-beat segments, odd counts
  task automatic test_framing();

    // one-byte varints: the drain must keep up with four values a cycle per lane
    for (int k = 0; k < 4; k++) varint_list(k, k % 3, 2000, 1, 1, CUT_WHOLE, 8);
    wait_drained("one-byte varints", 8000);

    // short delta lists of one-byte varints: a restart beat takes several
    // decode rounds, and only the first may clear the base
    for (int n = 0; n < 6; n++)
      for (int k = 0; k < 4; k++) varint_list(k, 2, random_range(20, 60), 1, 2, CUT_RANDOM, 40);
    wait_drained("short delta lists");

    // segments of one value each, so that a pad falls at every row position
    single_value_segments();

    // short segments with partial last beats
    for (int n = 0; n < 40; n++)
      for (int k = 0; k < 4; k++) varint_list(k, 2, random_range(3, 12), 1, 10, CUT_SHORT, 120);
    start_window(40, 160);
    wait_drained("short segments");
    report_window("short_segment_bytes_per_cycle", 1'b0);

    // back-to-back one-beat segments on all lanes at full rate
    for (int n = 0; n < 12; n++)
      for (int k = 0; k < 4; k++) request_list(k, 2, 8 * 16, 8, 8, CUT_BEAT, 64);
    start_window(64, 12 * 4 * 16 - 32);
    wait_drained("one-beat segments");
    report_window("one_beat_segment_bytes_per_cycle", 1'b0);
    if (window_rate() < 62.0)
      fail($sformatf("one-beat segments ran at %0.1f bytes a cycle, not 64", window_rate()));

    // odd value counts followed by continuation segments
    for (int n = 0; n < 6; n++)
      for (int k = 0; k < 4; k++) begin
        varint_list(k, n % 3, 2 * random_range(0, 20) + 1, 1, 10, CUT_RANDOM, 30);
        fixed_list(k, 4, 2 * random_range(1, 12) + 1, CUT_RANDOM, 20);
      end
    wait_drained("odd counts");
    odd_segments_on_lane(3);
    late_descriptors(0);
    check_status("framing");
    test_gaps();
  endtask

  // Long, malformed and carried varints at two limits
  task automatic test_malformed();
    for (int limit = 10; limit >= 4; limit -= 3) begin
      if (core_limit != limit) begin
        ring_write(REG_LIMIT, limit);
        apply_and_wait();
      end
      for (int n = 0; n < 4; n++)
        for (int k = 0; k < 4; k++) begin
          varint_list(k, (n + k) % 3, random_range(10, 50), 1, 14, CUT_RANDOM, 40);
          varint_list(k, 0, random_range(4, 12), 9, 10, CUT_RANDOM, 12);
          request_list(k, (n + k) % 3, random_range(0, 12), 1, 12, CUT_RANDOM, 30, 2);
        end
      wait_drained($sformatf("malformed, limit %0d", limit));
    end
    check_status("malformed");

    // one- and two-byte limits, so that dropped varints leave holes at every
    // slot of a decoded group
    for (int limit = 1; limit <= 2; limit++) begin
      ring_write(REG_LIMIT, limit);
      apply_and_wait();
      for (int n = 0; n < 3; n++)
        for (int k = 0; k < 4; k++) varint_list(k, (n + k) % 3, random_range(40, 120), 1, limit + 1, CUT_RANDOM, 200);
      wait_drained($sformatf("holes, limit %0d", limit));
    end
    check_status("holes");

    // ERRORS_0 held at 65,535: two-byte varints at LIMIT 1, 32 errors a beat
    ring_write(REG_LIMIT, 1);
    apply_and_wait();
    request_list(0, 1, 2100 * 32, 2, 2, CUT_WHOLE, 1000);
    request_list(1, 0, 300, 1, 1, CUT_RANDOM, 100);
    wait_drained("error count held", 20000);
    if (errors_expected[0] < 65536) fail("error count run too short to reach the hold");
    check_status("error count held");

    ring_write(REG_LIMIT, 10);
    apply_and_wait();
  endtask

  // Output backpressure, input gaps, then isolated beats with long idle gaps
  task automatic test_backpressure();
    ready_percent = 45;
    gap_percent = 30;
    random_order = 1'b1;
    for (int n = 0; n < 10; n++)
      for (int k = 0; k < 4; k++) begin
        varint_list(k, random_range(0, 2), random_range(1, 90), 1, 10, CUT_RANDOM, 200);
        if (n % 3 == 0) fixed_list(k, 8, random_range(1, 30), CUT_RANDOM, 90);
      end
    wait_drained("backpressure", 30000);
    check_status("backpressure");

    ready_percent = 100;
    gap_percent = 0;
    random_order = 1'b0;
    for (int n = 0; n < 8; n++) begin
      int lane = n % 4;
      varint_list(lane, n % 3, random_range(1, 8), 1, 8, CUT_BEAT, 64);
      wait_drained($sformatf("isolated beat %0d", n), 600);
      idle_cycles(300);
    end
    check_status("isolated beats");
    drain_stress();
    held_pairs();
    writer_alone();
  endtask

  // Core reset alone in mid-traffic
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    core_reset_cycle = cycle + 1;
    repeat (cycles) @(negedge clk);
  endtask

  // Bookkeeping at the end of a core reset: what the lanes will drop, and
  // which lists the reader sends again
  task automatic core_reset_release();
    int queued;
    @(negedge clk);
    foreach (expected_rows[t]) expected_rows[t].delete();
    rows_pending = 0;
    clear_counts();
    copies_expected = 1;
    stall_count = 0;
    for (int k = 0; k < 4; k++) begin
      int entries[$];
      bit restarted = 1'b0;
      if (offer_entry >= 0 && int'(beat_store[offer_entry & (DROP_FLAG - 1)][643:642]) == k)
        entries.push_back(offer_entry);
      for (int i = 0; i < lane_queue[k].size(); i++) entries.push_back(lane_queue[k][i]);
      foreach (entries[i]) begin
        if (is_restart_beat(beat_store[entries[i] & (DROP_FLAG - 1)])) restarted = 1'b1;
        if (!restarted) begin
          drops_expected[k]++;
          entries[i] = entries[i] | DROP_FLAG;
        end
      end
      if (offer_entry >= 0 && int'(beat_store[offer_entry & (DROP_FLAG - 1)][643:642]) == k)
        offer_entry = entries.pop_front();
      lane_queue[k] = entries;
    end
    queued = 0;
    foreach (list_lane[id]) begin
      if (list_seen[id] == list_rows[id] && list_accepted[id] == list_beats[id]) continue;
      if (list_accepted[id] != 0) begin
        list_accepted[id] = 0;
        for (int b = 0; b < list_beats[id]; b++)
          lane_queue[list_lane[id]].push_back(list_first_beat[id] + b);
        queued++;
      end
      arm_list(id);
    end
    $display("core reset: drops %0d/%0d/%0d/%0d expected, %0d lists sent again",
             drops_expected[0], drops_expected[1], drops_expected[2], drops_expected[3], queued);
    rst_n = 1'b1;
    in_core_reset = 1'b0;
  endtask

  task automatic test_core_reset();
    longint released;

    // traffic on every lane, varints within LIMIT 9 so that the write made
    // during the reset changes nothing in it
    ready_percent = 80;
    for (int n = 0; n < 16; n++)
      for (int k = 0; k < 4; k++) varint_list(k, random_range(0, 2), random_range(20, 70), 1, 9, CUT_RANDOM, 150);
    wait_accepted(60);
    if (lanes_empty()) fail("core reset came after the traffic had ended");

    // reset in mid-traffic, a ring write during it
    core_reset_pulse(12);
    ring_write(REG_LIMIT, 9);
    core_reset_release();
    released = cycle;
    while (!s_axis_tready) begin
      @(negedge clk);
      if (cycle - released > 400) fail("s_axis_tready not high 400 cycles after core reset");
    end
    $display("core reset: s_axis_tready high %0d cycles after release", cycle - released);
    if (cycle - released < 8) fail("s_axis_tready high before the post-reset copy could land");
    core_limit = 9;
    wait_drained("after core reset", 30000);
    for (int k = 0; k < 4; k++)
      if (dropped_accepted[k] != 64'(drops_expected[k]))
        fail($sformatf("lane %0d: bench sent %0d dropped beats, expected %0d", k, dropped_accepted[k], drops_expected[k]));

    // the written LIMIT of 9 reached the core: ten-byte varints are malformed
    for (int k = 0; k < 4; k++) varint_list(k, 0, 30, 8, 10, CUT_RANDOM, 60);
    wait_drained("LIMIT 9 after core reset");
    check_status("core reset");

    // second reset with input disabled in the ring: the post-reset copy must
    // keep s_axis_tready low, and a beat offered at once waits for it
    ready_percent = 100;
    ring_write(REG_CTRL, 0);
    input_hold = 1'b1;
    for (int k = 0; k < 4; k++) varint_list(k, 1, 20, 1, 9, CUT_RANDOM, 64);
    core_reset_pulse(10);
    core_reset_release();
    for (int k = 0; k < 4; k++) dropped_accepted[k] = 0;
    input_hold = 1'b0;
    core_ctrl = 0;
    expect_not_ready = 1'b1;
    idle_cycles(600);
    expect_not_ready = 1'b0;
    if (offer_entry < 0) fail("no beat held while input was disabled");
    ring_write(REG_CTRL, 1);
    apply_and_wait();
    wait_drained("input enabled again");
    check_status("core reset with input disabled");
    reset_in_delta_segment();
    both_resets(1'b1);
    both_resets(1'b0);
    drop_runs();
  endtask

  // Ring reset alone in mid-traffic, after one and after two applies
  task automatic ring_reset_pulse(input int cycles);
    wait (ring_tx_frame.size() == 0 && ring_wait_expect.size() == 0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    in_ring_reset = 1'b1;
    ring_reset_cycle = ring_cycle + 1;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    in_ring_reset = 1'b0;
    ring_ctrl = 1;
    ring_limit = 10;
  endtask

  // Reads in every cycle from the release on; the first few may fall in the
  // synchronizer's delay and be lost, every later one must be carried out
  task automatic ring_burst_after_reset();
    logic [7:0] addresses[8] = '{REG_CTRL, REG_LIMIT, REG_VALUES, REG_ERRORS + 8'd1,
                                 REG_DROPS + 8'd2, REG_COPIES, 8'h33, REG_LIMIT};
    int tags[8];
    int dropped_before = ring_dropped;
    for (int i = 0; i < 8; i++) ring_send(frame(OP_READ, 0, addresses[i], 0), i < 4, tags[i], 0);
    wait_response(tags[7]);
    $display("ring reset: %0d of 8 frames after the release lost", ring_dropped - dropped_before);
    if (ring_dropped - dropped_before > 3) fail("more than three frames lost after ring reset");
  endtask

  task automatic ring_reset_traffic(input int lists);
    for (int n = 0; n < lists; n++)
      for (int k = 0; k < 4; k++) varint_list(k, (n + k) % 3, random_range(20, 50), 1, 10, CUT_RANDOM, 100);
  endtask

  task automatic test_ring_reset();
    // one apply, then a ring reset in mid-traffic: the core keeps LIMIT 7
    ring_write(REG_LIMIT, 7);
    apply_and_wait();
    ring_reset_traffic(16);
    wait_accepted(60);
    if (lanes_empty()) fail("ring reset came after the traffic had ended");
    ring_reset_pulse(10);
    ring_burst_after_reset();
    ring_reset_traffic(2);
    wait_drained("ring reset after one apply", 30000);

    // the ring's defaults reach the core only with the next apply
    apply_and_wait();
    ring_reset_traffic(2);
    wait_drained("apply after ring reset");
    check_status("ring reset after one apply");

    // two applies, then a ring reset in mid-traffic: the core keeps LIMIT 5
    ring_write(REG_LIMIT, 6);
    apply_and_wait();
    ring_write(REG_LIMIT, 5);
    apply_and_wait();
    ring_reset_traffic(16);
    wait_accepted(60);
    if (lanes_empty()) fail("ring reset came after the traffic had ended");
    ring_reset_pulse(9);
    ring_burst_after_reset();
    ring_reset_traffic(2);
    wait_drained("ring reset after two applies", 30000);
    apply_and_wait();
    ring_reset_traffic(2);
    wait_drained("second apply after ring reset");
    check_status("ring reset after two applies");
    ring_reset_in_copy();
    ring_reset_in_first_copy();
  endtask

  // Configuration and register rules over the ring, some during traffic
  task automatic test_ring_config();
    logic [31:0] response;
    int value;
    int written;

    // defaults, unlisted addresses, read-only registers, hops and responses
    ring_read(REG_CTRL, value);
    ring_read(REG_LIMIT, value);
    ring_read(8'h02, value);
    ring_read(8'h20, value);
    ring_read(8'hFF, value);
    ring_write(8'h05, 32'hA5A5);
    ring_read(8'h05, value);
    ring_read(REG_VALUES + 8'd2, written);
    ring_transfer(frame(OP_WRITE, 0, REG_VALUES + 8'd2, 32'h1234), response);
    if (int'(response[15:0]) != written) fail("write to VALUES_2 was not ignored");
    ring_transfer(frame(OP_WRITE, 0, REG_COPIES, 32'h00FF), response);
    ring_transfer(frame(OP_READ, 3, REG_LIMIT, 32'hBEEF), response);
    ring_transfer(frame(OP_WRITE, 1, REG_LIMIT, 32'h0003), response);
    ring_transfer(frame(OP_APPLY, 63, REG_CTRL, 32'h0000), response);
    ring_transfer(frame(OP_RESPONSE, 0, REG_LIMIT, 32'h7777), response);
    ring_transfer(frame(OP_RESPONSE, 12, 8'h99, 32'h0102), response);
    ring_read(REG_LIMIT, value);
    if (value != 10) fail("a frame for another node changed LIMIT");
    for (int limit = 0; limit < 16; limit++) ring_write(REG_LIMIT, limit);
    ring_write(REG_LIMIT, 32'hFFF6);
    ring_write(REG_CTRL, 32'hFFFE);
    ring_write(REG_CTRL, 32'h8001);
    ring_write(REG_LIMIT, 10);
    check_copies("first reads");

    // LIMIT changes with applies during traffic; every varint fits the lowest
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 4; k++) varint_list(k, (n + k) % 3, random_range(20, 60), 1, 4, CUT_RANDOM, 80);
    for (int limit = 4; limit <= 15; limit++) begin
      ring_write(REG_LIMIT, limit);
      apply_and_wait();
      check_copies("during traffic");
    end
    wait_drained("LIMIT changes during traffic", 30000);
    check_status("after LIMIT changes");

    // LIMIT 0 and above 10 act as 10; LIMIT 3 makes four-byte varints malformed
    ring_write(REG_LIMIT, 0);
    apply_and_wait();
    core_limit = 10;
    for (int k = 0; k < 4; k++) varint_list(k, 0, 20, 8, 10, CUT_RANDOM, 50);
    wait_drained("LIMIT 0");
    ring_write(REG_LIMIT, 3);
    apply_and_wait();
    for (int k = 0; k < 4; k++) varint_list(k, k % 3, 30, 1, 5, CUT_RANDOM, 50);
    wait_drained("LIMIT 3");
    check_status("LIMIT 3");

    // two applies back to back merge into one copy
    ring_write(REG_LIMIT, 10);
    begin
      int tags[2];
      ring_send(frame(OP_APPLY, 0, 8'h00, 0), 1'b0, tags[0]);
      ring_send(frame(OP_APPLY, 0, 8'h01, 0), 1'b0, tags[1]);
      wait_response(tags[1]);
      copies_expected++;
      repeat (64) @(negedge ring_clk);
      core_limit = 10;
    end
    check_copies("merged applies");

    // input disabled by CTRL: beats wait with s_axis_tready low
    ring_write(REG_CTRL, 0);
    apply_and_wait();
    expect_not_ready = 1'b1;
    for (int k = 0; k < 4; k++) varint_list(k, 2, 20, 1, 10, CUT_RANDOM, 60);
    idle_cycles(400);
    expect_not_ready = 1'b0;
    ring_write(REG_CTRL, 1);
    apply_and_wait();
    wait_drained("CTRL enabled again");
    check_status("ring config");
    write_in_copy();
  endtask

  // Mixed lengths of ten, ten, six and six bytes: eight on average per lane
  task automatic test_mixed();
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 4; k++) request_list(k, 2, 8 * 32, 6, 10, CUT_WHOLE, 4, 1);
    start_window(96, 8 * 4 * 32 - 32);
    wait_drained("mixed lengths", 30000);
    report_window("mixed_input_bytes_per_cycle", 1'b0);
    if (window_rate() < 63.5) fail($sformatf("mixed lengths ran at %0.2f bytes a cycle, not 64", window_rate()));
    check_status("mixed");

    // unequal lanes: four-byte varints on lane 0, eight on the others; a lane
    // moves at most two values and 16 bytes a cycle, and the round-robin
    // stream runs at four times the slowest lane's rate
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 4; k++) request_list(k, 2, (k == 0) ? 16 * 32 : 8 * 32, (k == 0) ? 4 : 8, (k == 0) ? 4 : 8, CUT_WHOLE, 4);
    start_window(64, 4 * 4 * 32 - 32);
    wait_drained("unequal lanes", 30000);
    report_window("unequal_input_bytes_per_cycle", 1'b0);
    $display("FIGURE unequal_bound_bytes_per_cycle %0.3f", 4.0 * 8.0);
    check_status("unequal lanes");
  endtask

  // ==========================================================================
  // Directed sequences of the second plan review and of the reset rules
  // ==========================================================================

  task automatic wait_sent(input string what, input int limit = 4000);
    longint start = cycle;
    wait (request_lane.size() == 0);
    while (!lanes_empty() || offer_entry >= 0) begin
      @(negedge clk);
      if (failed) return;
      if (cycle - start > 64'(limit)) fail($sformatf("%s: beats not taken in %0d cycles", what, limit));
    end
  endtask

  function automatic int next_probe_tensor();
    int tensor = next_tensor;
    next_tensor = (next_tensor == 32'hFFFF) ? 32'h8000 : next_tensor + 1;
    return tensor;
  endfunction

  // The core's LIMIT, read from a list of varints of one to ten bytes: the
  // lane must keep exactly those of LIMIT bytes or fewer, in order
  task automatic probe_limit(input int lane, output int limit);
    longint unsigned codes[10];
    logic [63:0] desc = '0;
    int values = 0;
    longint start;
    wait (request_lane.size() == 0);
    list_begin(0);
    for (int length = 1; length <= 10; length++) begin
      codes[length - 1] = code_of_length(length);
      add_groups(codes[length - 1], length);
    end
    probe_tensor = next_probe_tensor();
    probe_rows.delete();
    desc[15:0]  = 16'(build_bytes.size());
    desc[18]    = 1'b1;
    desc[19]    = 1'b1;
    desc[47:32] = 16'(probe_tensor);
    beat_store.push_back(make_beat(lane, 0, build_bytes.size(), desc, 1'b1, 1'b1));
    beat_owner.push_back(-1);
    lane_queue[lane].push_back(beat_store.size() - 1);
    start = cycle;
    while (probe_rows.size() == 0 || !probe_rows[probe_rows.size() - 1][608]) begin
      @(negedge clk);
      if (failed) return;
      if (cycle - start > 3000) fail("LIMIT probe: list did not come out");
    end
    foreach (probe_rows[r]) begin
      row_t row = probe_rows[r];
      if (int'(row[591:576]) != r) fail($sformatf("LIMIT probe: row number %0d, expected %0d", row[591:576], r));
      for (int i = 0; i < 8; i++) begin
        if (row[512 + 8*i +: 8] == 8'hFF) begin
          if (values >= 10 || row[64*i +: 64] !== codes[values])
            fail($sformatf("LIMIT probe: value %0d is %016h, not the varint of %0d bytes", values,
                           row[64*i +: 64], values + 1));
          values++;
        end else if (row[512 + 8*i +: 8] != 8'h00) begin
          fail($sformatf("LIMIT probe: tkeep %016h", row[575:512]));
        end
      end
      if (r < probe_rows.size() - 1 && row[575:512] != '1) fail("LIMIT probe: partial row before the last");
    end
    if (values == 0) fail("LIMIT probe: no value kept, so the core holds a LIMIT below 1");
    limit = values;
    values_expected[lane] = (values_expected[lane] + values) & 32'hFFFF;
    errors_expected[lane] = errors_expected[lane] + 10 - values;
    probe_tensor = -1;
  endtask

  task automatic expect_limit(input int lane, input int allowed_a, input int allowed_b,
                              input string what, output int limit);
    probe_limit(lane, limit);
    $display("%s: core LIMIT %0d", what, limit);
    if (limit != allowed_a && limit != allowed_b)
      fail($sformatf("%s: core LIMIT %0d, expected %0d or %0d", what, limit, allowed_a, allowed_b));
    core_limit = limit;
  endtask

  // S1 case B and S2 on every lane, each kind: a segment that ends inside a
  // varint or with an odd count, a stop long enough for the lane clocks to
  // stop, then the segments that continue the list
  task automatic gap_lists(input int round);
    int ids[4];
    int split[4];
    wait (request_lane.size() == 0);
    for (int k = 0; k < 4; k++) begin
      int kind = (k + round) % 4;
      int width = (round % 2 == 0) ? 8 : 4;
      plan_cuts.delete();
      list_begin(kind);
      if (kind == 3) begin
        // three values, then one to nine, then an odd count again
        for (int i = 0; i < 3; i++) add_fixed(random64(), width);
        plan_cuts.push_back(build_bytes.size());
        for (int i = random_range(1, 9); i > 0; i--) add_fixed(random64(), width);
        plan_cuts.push_back(build_bytes.size());
        for (int i = 2 * random_range(0, 4) + 1; i > 0; i--) add_fixed(random64(), width);
        list_end(k, CUT_PLAN, 0, width == 4 ? 1 : 0, 1'b0);
        ids[k] = list_lane.size() - 1;
        split[k] = 1;
      end else begin
        int head = (round < 2) ? 0 : random_range(1, 3);
        int length = head + 5 + random_range(1, 10 - head - 5);
        int start;
        // three values and the head of a long varint
        for (int i = 0; i < 3; i++) begin
          int size = random_range(1, 4);
          add_varint(code_of_length(size), size);
        end
        start = build_bytes.size();
        add_varint(code_of_length(length), length);
        for (int i = random_range(1, 6); i > 0; i--) begin
          int size = random_range(1, 10);
          add_varint(code_of_length(size), size);
        end
        plan_cuts.push_back(start + head);
        plan_cuts.push_back(start + head + 5);
        list_end(k, CUT_PLAN, 0, 0, 1'b0);
        ids[k] = list_lane.size() - 1;
        split[k] = 2;
      end
    end

    // odd counts first, then the continuation-only segments, each before a gap
    for (int k = 0; k < 4; k++) send_beats(ids[k], 0, 1);
    wait_sent("segments ahead of the first gap");
    idle_cycles(400);
    for (int k = 0; k < 4; k++) send_beats(ids[k], 1, split[k] - 1);
    wait_sent("segments ahead of the second gap");
    idle_cycles(400);
    for (int k = 0; k < 4; k++) send_beats(ids[k], split[k], list_beats[ids[k]] - split[k]);
    wait_drained($sformatf("gap lists, round %0d", round));
  endtask

  task automatic single_value_segments();
    wait (request_lane.size() == 0);
    for (int k = 0; k < 4; k++) begin
      for (int kind = 0; kind < 4; kind++) begin
        plan_cuts.delete();
        list_begin(kind);
        for (int i = 0; i < 17; i++) begin
          if (kind == 3) add_fixed(random64(), 8);
          else add_varint(code_of_length(1 + i % 10), 1 + i % 10);
          plan_cuts.push_back(build_bytes.size());
        end
        list_end(k, CUT_PLAN, 0);
      end
    end
    wait_drained("single-value segments");
  endtask

  // Odd segments of 1 to 13 values behind a lead of 0 to 15 values, so that
  // each pad lands at every position of both rows that the drain assembles.
  // Behind the shorter leads a two-value final segment follows, and behind
  // the longer ones the odd segment ends the list. Every value is checked in
  // its row.
  task automatic odd_segments_on_lane(input int lane);
    wait (request_lane.size() == 0);
    for (int length = 1; length <= 13; length += 2) begin
      for (int lead = 0; lead < 16; lead++) begin
        plan_cuts.delete();
        list_begin(length % 3);
        for (int i = 0; i < lead; i++) add_varint(code_of_length(1 + i % 10), 1 + i % 10);
        if (lead > 0) plan_cuts.push_back(build_bytes.size());
        for (int i = 0; i < length; i++) add_varint(code_of_length(1 + i % 10), 1 + i % 10);
        if (lead < 8) begin
          plan_cuts.push_back(build_bytes.size());
          for (int i = 0; i < 2; i++) add_varint(code_of_length(2), 2);
        end
        list_end(lane, CUT_PLAN, 0);
      end
    end
    wait_drained($sformatf("odd segments on lane %0d", lane));
  endtask

  // One lane alone with segments of one to three one-byte varints at full
  // input rate. The drain engine then asks for the next descriptor while the
  // lane is already sending that segment's pairs and end record.
  task automatic late_descriptors(input int lane);
    for (int n = 0; n < 4; n++) varint_list(lane, n % 3, 120, 1, 1, CUT_RANDOM, 3);
    start_window(16, 150);
    wait_drained("late descriptors");
    if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle)
      fail("late descriptors: measurement window not reached");
    $display("late descriptors: %0.3f bytes a cycle on lane %0d", window_rate(), lane);
  endtask

  // Every lane drops a run of beats after a core reset, so that the low bits
  // of each DROPS_k are set in the snapshot
  task automatic drop_runs();
    int index;
    ready_percent = 100;
    core_reset_pulse(10);
    core_reset_release();
    wait_ready(400);
    list_begin(0);
    for (int i = 0; i < 64; i++) build_bytes.push_back(byte'(random64()));
    for (int k = 0; k < 4; k++) begin
      beat_store.push_back(make_beat(k, 0, 64, '0, 1'b0, 1'b0));
      beat_owner.push_back(-1);
      index = beat_store.size() - 1;
      for (int n = 0; n < 255 - 16 * k; n++) lane_queue[k].push_back(index | DROP_FLAG);
      drops_expected[k] += 255 - 16 * k;
      varint_list(k, k % 3, 30, 1, 10, CUT_RANDOM, 60);
    end
    wait_drained("drop runs");
    check_status("drop runs");
  endtask

  task automatic test_gaps();
    for (int round = 0; round < 4; round++) gap_lists(round);
    check_status("segments across idle gaps");
  endtask

  // S3: all lanes at full rate while the output stops in long runs, so that
  // the tensor queue, the drain engines' room, the lane rings and at last the
  // input fill up
  task automatic drain_stress();
    ready_low_run = 700;
    ready_high_run = 120;
    for (int list = 0; list < 6; list++)
      for (int k = 0; k < 4; k++) workload_list(k, 16, 4);
    wait_drained("full rate under output stops", 30000);
    ready_low_run = 0;
    ready_high_run = 0;
    check_status("full rate under output stops");
  endtask

  // S1 case A: a lane that has every input credit back still holds pairs
  // that wait for drain room while the output is stopped; they must leave
  // once it runs again
  task automatic held_pairs();
    ready_percent = 0;
    varint_list(0, 0, 500, 1, 1, CUT_WHOLE, 8);
    wait_sent("held pairs input");
    idle_cycles(800);
    ready_percent = 100;
    wait_drained("held pairs");

    // more open segments than a lane's descriptor queue holds
    ready_percent = 0;
    for (int k = 0; k < 4; k++) begin
      varint_list(k, k % 3, 120, 1, 2, CUT_SHORT, 3);
      varint_list(k, 2, 60, 1, 3, CUT_SHORT, 5);
    end
    idle_cycles(1500);
    ready_percent = 100;
    wait_drained("open segments under a stopped output");
    check_status("held pairs");
  endtask

  // The writer FIFO alone holds values. With the output stopped, one list of
  // one-byte varints fills the output register, the tensor queue, the drain
  // engine's two row slots and pair FIFO, the lane's ring and half of the
  // writer FIFO. The input then stands idle until the lane's clock could
  // stop, and every value must still leave once the output runs again.
  localparam int WRITER_ALONE_VALUES = 8 * (TENSOR_QUEUE_ROWS + 3) + 2 * DRAIN_PAIR_CREDITS + RING_VALUES
                                    + WRITER_FIFO_VALUES / 2;

  task automatic writer_alone();
    ready_percent = 0;
    varint_list(1, 0, WRITER_ALONE_VALUES, 1, 1, CUT_WHOLE, 32);
    wait_sent("writer alone input");
    idle_cycles(800);
    ready_percent = 100;
    wait_drained("writer alone");
    check_status("writer alone");
  endtask

  // S4: a core reset inside a segment of a delta list, with the next beat of
  // that segment held valid through the reset. The rest of the segment and
  // the continuation segments behind it must be dropped and counted, and the
  // list is then sent again from its start.
  task automatic reset_in_delta_segment();
    int id;
    int remaining;
    ready_percent = 100;
    request_list(0, 2, 12 * 16, 8, 8, CUT_WHOLE, 4);
    wait (request_lane.size() == 0);
    id = list_lane.size() - 1;
    varint_list(0, 1, 40, 1, 9, CUT_RANDOM, 100);
    while (list_accepted[id] < 5 && !failed) @(negedge clk);
    core_reset_pulse(10);
    if (offer_entry < 0 || int'(beat_store[offer_entry][643:642]) != 0 || beat_store[offer_entry][640])
      fail("S4: no beat inside the cut segment offered through the reset");
    remaining = list_beats[id] - list_accepted[id];
    core_reset_release();
    if (drops_expected[0] != remaining)
      fail($sformatf("S4: %0d beats to drop, expected the %0d left of the cut list", drops_expected[0], remaining));
    wait_ready(400);
    core_limit = ring_limit;
    wait_drained("S4, list sent again after the reset");
    check_status("S4 core reset in a delta segment");
  endtask

  // Both resets together, in both orders of release. The core must ask for a
  // copy once the ring runs and take the ring's reset values.
  task automatic both_resets(input bit ring_first);
    int limit;
    ring_write(REG_LIMIT, 7);
    apply_and_wait();
    ready_percent = 90;
    for (int n = 0; n < 6; n++)
      for (int k = 0; k < 4; k++) varint_list(k, random_range(0, 2), random_range(20, 60), 1, 7, CUT_RANDOM, 120);
    wait_accepted(40);
    if (lanes_empty()) fail("both resets came after the traffic had ended");
    fork
      begin
        if (ring_first) repeat (6) @(negedge clk);
        core_reset_pulse(ring_first ? 60 : 12);
        if (!ring_first) wait (in_ring_reset);
        core_reset_release();
      end
      begin
        if (!ring_first) repeat (3) @(negedge clk);
        ring_reset_pulse(ring_first ? 9 : 20);
      end
    join
    wait_ready(400);
    core_limit = 10;
    core_ctrl = 1;
    wait_drained("after both resets", 30000);
    expect_limit(2, 10, 10, "after both resets", limit);
    check_status("both resets");
  endtask

  // A ring reset at each point of a copy: the core keeps its old LIMIT or,
  // if the copy had landed, takes the new one, never the ring's reset value
  task automatic ring_reset_in_copy();
    int limit;
    logic [31:0] response;
    for (int offset = 0; offset <= 14; offset++) begin
      ring_write(REG_LIMIT, 6);
      apply_and_wait();
      ring_write(REG_LIMIT, 8);
      ring_transfer(frame(OP_APPLY, 0, 8'h00, 0), response);
      repeat (offset) @(negedge ring_clk);
      ring_reset_pulse(8);
      repeat (32) @(negedge ring_clk);
      expect_limit(offset % 4, 6, 8, $sformatf("ring reset %0d ring cycles into a copy", offset), limit);
      if (limit == 8) copies_expected++;
      apply_and_wait();
      check_copies($sformatf("ring reset %0d ring cycles into a copy", offset));
    end
  endtask

  // A ring reset during the core's post-reset copy: the core must ask again
  // and get the reset values, unless that copy had already landed
  task automatic ring_reset_in_first_copy();
    int limit;
    for (int offset = 0; offset <= 90; offset += 6) begin
      ring_write(REG_LIMIT, 8);
      core_reset_pulse(9);
      core_reset_release();
      repeat (offset) @(negedge clk);
      ring_reset_pulse(8);
      wait_ready(400);
      expect_limit(offset % 4, 8, 10, $sformatf("ring reset %0d cycles after a core reset", offset), limit);
      check_status($sformatf("ring reset %0d cycles after a core reset", offset));
    end
  endtask

  // A ring write at each point of a copy lands in the ring register and
  // reaches the core by the next copy at the latest
  task automatic write_in_copy();
    int limit;
    int tag;
    logic [31:0] response;
    for (int offset = 0; offset <= 12; offset++) begin
      ring_write(REG_LIMIT, 5);
      apply_and_wait();
      ring_write(REG_LIMIT, 7);
      ring_send(frame(OP_APPLY, 0, 8'h00, 0), 1'b0, tag);
      repeat (offset) @(negedge ring_clk);
      ring_write(REG_LIMIT, 9);
      wait_response(tag);
      repeat (64) @(negedge ring_clk);
      copies_expected++;
      expect_limit(offset % 4, 7, 9, $sformatf("ring write %0d ring cycles into a copy", offset), limit);
      apply_and_wait();
      expect_limit(offset % 4, 9, 9, $sformatf("copy after a ring write %0d cycles into a copy", offset), limit);
    end
    check_status("ring writes during copies");
    ring_write(REG_LIMIT, 10);
    apply_and_wait();
  endtask

  // ==========================================================================
  // Core reset during a copy
  // ==========================================================================

  int          copy_reset_points = 0;
  int          copy_reset_long = 0;
  int          copy_reset_failures = 0;
  string       copy_reset_first = "";

  // Core reset from delay ns on, with a ring write sampled at the first ring
  // edge inside it, and an apply at the next one if asked. The release comes
  // at the falling clk edge after cycles whole cycles, so the reset is up to
  // one cycle longer.
  task automatic reset_with_write(input real delay, input int cycles, input logic [7:0] addr, input int value,
                                  input bit with_apply);
    logic [31:0] request = frame(OP_WRITE, 0, addr, value);
    logic [31:0] apply = frame(OP_APPLY, 0, 8'h00, 0);
    int tag;
    #(delay);
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    core_reset_cycle = cycle + 1;
    fork
      begin
        repeat (cycles) @(negedge clk);
        core_reset_release();
      end
      begin
        // Queued 1 ps after the fall, which then never meets a ring_clk edge
        // at the sign-off's clk period, so that the edge that samples the
        // write does not depend on the simulator's order of events
        #0.001;
        ring_send(request, 1'b0, tag);
        if (with_apply) ring_send(apply, 1'b0, tag);
        do @(posedge ring_clk); while (ring_in_valid !== 1'b1 || ring_in_data !== request);
        if (rst_n !== 1'b0) fail($sformatf("ring write %08h sampled outside the core reset", request));
        if (with_apply) begin
          @(posedge ring_clk);
          if (ring_in_valid !== 1'b1 || ring_in_data !== apply) fail("apply in the core reset not sampled after the write");
          if (rst_n !== 1'b0) fail("apply sampled outside the core reset");
        end
      end
    join
  endtask

  function automatic string status_name(input logic [7:0] addr);
    if (addr == REG_COPIES) return "COPIES";
    if (addr == REG_STALLS) return "STALLS";
    if (addr >= REG_DROPS) return $sformatf("DROPS_%0d", addr - REG_DROPS);
    if (addr >= REG_ERRORS) return $sformatf("ERRORS_%0d", addr - REG_ERRORS);
    return $sformatf("VALUES_%0d", addr - REG_VALUES);
  endfunction

  // Status of the post-reset copy: COPIES 1 and every count 0
  task automatic check_cleared_status(inout string problem);
    logic [7:0] addresses[$];
    int tags[$];
    int tag;
    int value;
    addresses.push_back(REG_COPIES);
    addresses.push_back(REG_STALLS);
    for (int k = 0; k < 4; k++) begin
      addresses.push_back(REG_VALUES + 8'(k));
      addresses.push_back(REG_ERRORS + 8'(k));
      addresses.push_back(REG_DROPS + 8'(k));
    end
    foreach (addresses[i]) begin
      ring_send(frame(OP_READ, 0, addresses[i], 0), 1'b0, tag);
      tags.push_back(tag);
    end
    wait_response(tags[tags.size() - 1]);
    foreach (addresses[i]) begin
      value = int'(ring_result[tags[i]][15:0]);
      if (value != (addresses[i] == REG_COPIES ? 1 : 0)) begin
        if (problem != "") problem = {problem, ", "};
        problem = {problem, $sformatf("%s %0d, expected %0d", status_name(addresses[i]), value,
                                      addresses[i] == REG_COPIES)};
      end
    end
  endtask

  // One point of the sweep. The core reset begins offset ns after the ring
  // edge that samples an apply, or after the release of an earlier core
  // reset of eight cycles, whose post-reset copy is then the one cut. CTRL 0
  // or LIMIT 4 is written inside the reset and must reach the core with the
  // post-reset copy.
  task automatic copy_reset_point(input real offset, input int cycles, input bit write_limit,
                                  input bit after_reset);
    logic [31:0] apply = frame(OP_APPLY, 0, 8'h00, 0);
    int lane = copy_reset_points % 4;
    int tag;
    int limit;
    bit with_apply;
    longint released;
    string what;
    string problem = "";

    // every other reset of 12 cycles or more also takes an apply, which
    // must merge with the post-reset copy
    with_apply = 1'b0;
    if (cycles >= 12) begin
      with_apply = copy_reset_long % 2 == 1;
      copy_reset_long++;
    end
    what = $sformatf("written in a core reset of %0d cycles from %0.1f ns after the", cycles, offset);
    if (write_limit) what = {"LIMIT 4 ", what};
    else what = {"CTRL 0 ", what};
    if (after_reset) what = {what, " release of a first reset"};
    else what = {what, " apply"};
    if (with_apply) what = {what, ", an apply inside the reset"};
    copy_reset_points++;
    wait (ring_tx_frame.size() == 0 && ring_wait_expect.size() == 0);

    // apply, or the first reset
    if (after_reset) begin
      core_reset_pulse(7);
      core_reset_release();
    end else begin
      @(posedge ring_clk);
      ring_send(apply, 1'b0, tag);
      @(posedge ring_clk);
      if (ring_in_valid !== 1'b1 || ring_in_data !== apply) fail("copy reset: apply not sampled at the reference edge");
    end

    reset_with_write(offset, cycles, write_limit ? REG_LIMIT : REG_CTRL, write_limit ? 4 : 0, with_apply);
    released = ring_cycle;

    // input closed, or LIMIT 4 in the lanes
    if (write_limit) begin
      while (!s_axis_tready && ring_cycle - released < 60) @(negedge clk);
      if (!s_axis_tready) begin
        problem = "s_axis_tready still low 60 ring cycles after the release";
      end else begin
        probe_limit(lane, limit);
        core_limit = limit;
        if (limit != 4) problem = $sformatf("the lanes keep LIMIT %0d", limit);
      end
    end else begin
      varint_list(lane, 0, 8, 1, 4, CUT_WHOLE, 8);
    end
    while (ring_cycle - released < 60 && !failed) begin
      @(negedge clk);
      if (!write_limit && s_axis_tready && problem == "")
        problem = $sformatf("s_axis_tready high %0d ring cycles after the release", ring_cycle - released);
    end
    check_cleared_status(problem);

    // A failed point can leave the handshake out of step, so the next one
    // starts after a plain core reset
    if (problem != "") begin
      copy_reset_failures++;
      if (copy_reset_first == "") copy_reset_first = {what, ": ", problem};
      $display("copy reset failed, %s: %s", what, problem);
      core_reset_pulse(10);
      core_reset_release();
      repeat (64) @(negedge ring_clk);
    end

    // ring and core back at CTRL 1 and LIMIT 10, traffic decoded
    if (write_limit) ring_write(REG_LIMIT, 10);
    else ring_write(REG_CTRL, 1);
    apply_and_wait();
    wait_drained(what, 2000);
  endtask

  task automatic test_copy_reset();
    int lengths_ctrl[3] = '{12, 16, 20};
    int lengths_limit[4] = '{10, 14, 17, 20};
    real offset;

    // counts for the snapshot that a cut copy would leave
    for (int k = 0; k < 4; k++) varint_list(k, k % 3, 30, 1, 10, CUT_RANDOM, 60);
    wait_drained("traffic ahead of the copy resets");
    apply_and_wait();

    // reset after an apply, 0 to 25 ns
    for (int step = 0; step <= 50; step++) begin
      offset = 0.5 * step;
      copy_reset_point(offset, 8, 1'b0, 1'b0);
      copy_reset_point(offset, lengths_ctrl[step % 3], 1'b0, 1'b0);
      copy_reset_point(offset, 8, 1'b1, 1'b0);
      copy_reset_point(offset, lengths_limit[step % 4], 1'b1, 1'b0);
    end

    // reset during the post-reset copy of an earlier one, 8 to 22 ns
    for (int step = 0; step <= 28; step++) begin
      offset = 8.0 + 0.5 * step;
      copy_reset_point(offset, 8, 1'b0, 1'b1);
      copy_reset_point(offset, lengths_ctrl[step % 3], 1'b0, 1'b1);
    end

    $display("copy reset: %0d of %0d points failed", copy_reset_failures, copy_reset_points);
    if (copy_reset_failures != 0)
      fail($sformatf("copy reset: %0d of %0d points failed, the first with %s", copy_reset_failures,
                     copy_reset_points, copy_reset_first));
    check_status("after the copy resets");
  endtask

  // ==========================================================================
  // Output stall count
  // ==========================================================================

  task automatic test_stalls();
    int value;

    // post-reset copy
    check_copies("power-up");
    ring_read(REG_STALLS, value);
    if (value != 0) fail($sformatf("power-up: STALLS %0d, expected 0", value));

    stalls_counted();
    copies_in_stall();
    merged_applies_in_stall();
    stalls_held(65535, 5000);
    stalls_core_reset();
    stalls_ring_reset();
    stalls_held(65536, 1000);
    ready_percent = 100;
  endtask

  task automatic start_stall(input int length);
    int start = stall_count;
    stall_hold = length;
    wait (stall_count >= start + 16 || failed);
  endtask

  // Apply while the output is stalled. The stall must go on through the
  // snapshot window, so that the matched edge can be told.
  task automatic apply_in_stall(input string what, output int value);
    int edge_number;
    apply_and_wait();
    if (copy_window[2] - copy_window[0] != 2)
      fail($sformatf("%s: output not stalled through the snapshot window", what));
    check_copies(what);
    ring_read(REG_STALLS, value);
    edge_number = window_edge(value, copy_window);
    if (edge_number < 0)
      fail($sformatf("%s: STALLS %0d, expected %s", what, value, window_text(copy_window)));
    $display("%s: STALLS %0d, snapshot at clk edge %0d after the response", what, value, edge_number);
  endtask

  // Random backpressure, then stretches of chosen length with the output
  // otherwise ready, each held while a row waits
  task automatic stalls_counted();
    int lengths[7] = '{1, 2, 3, 5, 17, 250, 1000};
    int planned = 0;
    int start;
    int value;
    int again;
    logic [31:0] response;

    // random backpressure
    ready_percent = 40;
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 4; k++) varint_list(k, (n + k) % 3, random_range(20, 60), 1, 10, CUT_RANDOM, 100);
    wait_drained("random backpressure", 30000);
    ready_percent = 100;
    if (stall_count == 0) fail("random backpressure gave no stall");
    check_status("random backpressure");

    // stretches of chosen length
    start = stall_count;
    foreach (lengths[i]) begin
      for (int k = 0; k < 4; k++) varint_list(k, k % 3, 80, 1, 4, CUT_RANDOM, 100);
      stall_hold = lengths[i];
      planned += lengths[i];
      wait (stall_hold == 0 || failed);
    end
    wait_drained("stall stretches");
    if (stall_count - start != planned)
      fail($sformatf("stall stretches: %0d stalls seen at the ports, %0d driven", stall_count - start, planned));
    check_status("stall stretches");

    // writes to STALLS are ignored
    ring_read(REG_STALLS, value);
    ring_transfer(frame(OP_WRITE, 0, REG_STALLS, value ^ 32'hFFFF), response);
    if (int'(response[15:0]) != value) fail("write response of STALLS is not the stored count");
    ring_read(REG_STALLS, again);
    if (again != value) fail("write to STALLS was not ignored");
  endtask

  // Copies taken during one long stall, then the exact total once idle
  task automatic copies_in_stall();
    int value;
    // one row held, four copies
    varint_list(2, 0, 40, 1, 1, CUT_WHOLE, 8);
    start_stall(1000000);
    for (int n = 0; n < 4; n++) begin
      apply_in_stall($sformatf("copy %0d in a stall", n), value);
      repeat (random_range(0, 7)) @(negedge clk);
    end
    stall_hold = 0;
    wait_drained("copies in a stall");
    check_status("after copies in a stall");
  endtask

  // Two applies some ring cycles apart under a continuous stall. COPIES
  // tells whether the second was merged, and so which window STALLS holds.
  task automatic merged_applies_in_stall();
    int gaps[12] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 70};
    int first_window[3];
    int second_window[3];
    int tags[2];
    int copies;
    int value;
    int edge_number;
    int merged = 0;
    string what;
    string source;

    varint_list(3, 1, 40, 1, 1, CUT_WHOLE, 8);
    start_stall(1000000);
    foreach (gaps[g]) begin

      // apply pair

      ring_send(frame(OP_APPLY, 0, 8'h00, 0), 1'b0, tags[0]);
      if (gaps[g] > 0) begin
        wait_response(tags[0]);
        repeat (gaps[g] - 1) @(negedge ring_clk);
      end
      ring_send(frame(OP_APPLY, 0, 8'h01, 0), 1'b0, tags[1]);
      wait_response(tags[1]);
      repeat (64) @(negedge ring_clk);
      snapshot_window(ring_raise_clk_edge[tags[0]], first_window);
      snapshot_window(ring_raise_clk_edge[tags[1]], second_window);

      // copy count decides the window
      ring_read(REG_COPIES, copies);
      ring_read(REG_STALLS, value);
      what = $sformatf("applies %0d ring cycles apart", ring_raise_rise[tags[1]] - ring_raise_rise[tags[0]]);

      source = "second";
      if (copies == copies_expected + 1) begin
        source = "first";
        merged++;
        edge_number = window_edge(value, first_window);
        if (edge_number < 0)
          fail($sformatf("%s, merged: STALLS %0d, expected %s", what, value, window_text(first_window)));
        if (first_window[2] - first_window[0] != 2) fail($sformatf("%s: output not stalled through the window", what));
      end else if (copies == copies_expected + 2) begin
        edge_number = window_edge(value, second_window);
        if (edge_number < 0)
          fail($sformatf("%s, two copies: STALLS %0d, expected %s", what, value, window_text(second_window)));
        if (second_window[2] - second_window[0] != 2) fail($sformatf("%s: output not stalled through the window", what));
      end else begin
        fail($sformatf("%s: COPIES %0d, expected %0d or %0d", what, copies, copies_expected + 1, copies_expected + 2));
      end
      if (gaps[g] == 0 && copies != copies_expected + 1) fail("back-to-back applies were not merged");
      // a copy ends within the 64 ring cycles that apply_and_wait allows
      if (gaps[g] >= 64 && copies != copies_expected + 2) fail($sformatf("%s: second apply merged", what));
      $display("%s: %0d copies, STALLS %0d, snapshot at clk edge %0d after the %s response", what,
               copies - copies_expected, value, edge_number, source);
      copies_expected = copies;
    end
    stall_hold = 0;
    $display("merged applies: %0d of %0d pairs merged", merged, $size(gaps));
    wait_drained("merged applies in a stall");
    check_status("after merged applies");
  endtask

  // A copy whose window holds counts middle - 1, middle and middle + 1, in a
  // stall with rows queued behind the held one. With ideal clocks the
  // snapshot edge is the middle one.
  task automatic aimed_copy(input string what, input int middle, output int value);
    int tag;
    int edge_number;
    if (stall_count >= middle - 1 || ring_tx_frame.size() != 0 || ring_wait_expect.size() != 0) begin
      fail($sformatf("%s: copy aimed at %0d with %0d stalls counted or the ring busy", what, middle, stall_count));
      return;
    end
    aim_count = middle - 1;
    aim_state = AIM_WAIT;
    wait (aim_state == AIM_PAUSE || failed);
    ring_send(frame(OP_APPLY, 0, 8'h00, 0), 1'b0, tag);
    wait_response(tag);
    copies_expected++;
    repeat (64) @(negedge ring_clk);
    snapshot_window(ring_raise_clk_edge[tag], copy_window);
    core_ctrl = ring_ctrl;
    core_limit = ring_limit;
    if (aim_state != AIM_OFF || aim_resume != ring_raise_clk_edge[tag] + 2 ||
        copy_window[0] != middle - 1 || copy_window[1] != middle || copy_window[2] != middle + 1)
      fail($sformatf("%s: window %0d, %0d, %0d, aimed at %0d", what, copy_window[0], copy_window[1],
                     copy_window[2], middle));
    check_copies(what);
    ring_read(REG_STALLS, value);
    edge_number = window_edge(value, copy_window);
    if (edge_number < 0)
      fail($sformatf("%s: STALLS %0d, expected %s", what, value, window_text(copy_window)));
    $display("%s: STALLS %0d, window %0d to %0d, snapshot at clk edge %0d after the response", what, value,
             copy_window[0], copy_window[2], edge_number);
  endtask

  // A stall across 65,535 and on for some thousand cycles, with one copy
  // aimed at the edges where the count reaches the hold, and copies before
  // it and while held. The count must then read 65,535 until a core reset.
  task automatic stalls_held(input int middle, input int past);
    int marks[2];
    int start;
    int planned;
    int value;
    int again;
    logic [31:0] response;

    // A count whose low byte is 0xFF, read with the output idle, where the
    // carry into the high byte is due on the next stall
    varint_list(1, 0, 20, 1, 1, CUT_WHOLE, 8);
    wait (request_lane.size() == 0);
    stall_hold = (stall_count | 255) - stall_count;
    if (stall_hold == 0) stall_hold = 256;
    wait (stall_hold == 0 || failed);
    wait_drained("stall count with a full low byte");
    if ((stall_count & 255) != 255)
      fail($sformatf("stall count %0d has no full low byte", stall_count));
    check_status("stall count with a full low byte");

    // 40 rows queued, of which the aimed copy lets a few through
    marks = '{65535 - 700, 65535 + past / 2};
    start = stall_count;
    planned = 65535 + past - stall_count;
    varint_list(1, 0, 320, 1, 1, CUT_WHOLE, 8);
    wait (request_lane.size() == 0);
    stall_hold = planned;
    wait (stall_count >= marks[0] || failed);
    apply_in_stall("stall count 700 below the hold", value);
    aimed_copy($sformatf("copy aimed at count %0d", middle), middle, value);
    wait (stall_count >= marks[1] || failed);
    apply_in_stall($sformatf("stall count %0d past the hold", stall_count - 65535), value);
    if (value != 65535) fail($sformatf("STALLS %0d while held, expected 65535", value));
    wait (stall_hold == 0 || failed);
    wait_drained("stall hold");
    if (stall_count - start != planned)
      fail($sformatf("stall hold: %0d stalls seen at the ports, %0d driven", stall_count - start, planned));
    check_status("stall hold");
    ring_read(REG_STALLS, value);
    if (value != 65535) fail($sformatf("stall hold: STALLS %0d with the output idle, expected 65535", value));

    // writes to a held STALLS are ignored
    ring_transfer(frame(OP_WRITE, 0, REG_STALLS, 0), response);
    if (int'(response[15:0]) != 65535) fail("write response of a held STALLS is not 65535");
    ring_read(REG_STALLS, again);
    if (again != 65535) fail("write to a held STALLS was not ignored");
  endtask

  // A status read after a core reset must give the old snapshot until the
  // post-reset copy lands, then STALLS 0 and COPIES 1, and never go back
  task automatic classify_status(input logic [7:0] addr, input int value, input int old_value,
                                 input int new_value, inout bit landed, input string what);
    if (value == new_value) landed = 1'b1;
    else if (value != old_value)
      fail($sformatf("%s: register %02h reads %0d, expected %0d or %0d", what, addr, value, old_value, new_value));
    else if (landed)
      fail($sformatf("%s: register %02h back to the old snapshot %0d", what, addr, value));
  endtask

  task automatic stall_traffic(input int lists);
    for (int n = 0; n < lists; n++)
      for (int k = 0; k < 4; k++) varint_list(k, (n + k) % 3, random_range(20, 60), 1, 10, CUT_RANDOM, 100);
  endtask

  task automatic stalls_core_reset();
    int old_stalls;
    int old_copies;
    int value;
    int tags[$];
    int first_after = -1;
    longint release_rise;
    bit landed = 1'b0;

    // traffic, then a copy in a stall
    ready_percent = 50;
    stall_traffic(12);
    wait_accepted(60);
    start_stall(1000000);
    apply_in_stall("stalls before a core reset", old_stalls);
    old_copies = copies_expected;
    if (old_stalls == 0 || old_copies == 1) fail("core reset: old snapshot not told apart from the post-reset one");
    if (lanes_empty()) fail("core reset came after the traffic had ended");
    if (!out_hold_valid) fail("core reset came without a stall");

    // old snapshot during the reset
    core_reset_pulse(8);
    ring_read(REG_STALLS, value);
    if (value != old_stalls) fail($sformatf("core reset: STALLS %0d during the reset, expected %0d", value, old_stalls));
    ring_read(REG_COPIES, value);
    if (value != old_copies) fail($sformatf("core reset: COPIES %0d during the reset, expected %0d", value, old_copies));

    // STALLS read in every ring cycle across the release. The copy needs
    // both synchronizers, so the read of the first ring cycle after the
    // release still gives the old snapshot.
    for (int i = 0; i < 12; i++) begin
      int tag;
      ring_send(frame(OP_READ, 0, REG_STALLS, 0), 1'b0, tag);
      tags.push_back(tag);
    end
    repeat (3) @(negedge ring_clk);
    core_reset_release();
    release_rise = ring_rises;
    stall_hold = 0;
    wait_response(tags[tags.size() - 1]);
    foreach (tags[i]) begin
      value = int'(ring_result[tags[i]][15:0]);
      if (first_after < 0 && ring_raise_rise[tags[i]] > release_rise) begin
        first_after = i;
        if (value != old_stalls)
          fail($sformatf("core reset: STALLS %0d in the first ring cycle after the release, expected %0d",
                         value, old_stalls));
      end
      classify_status(REG_STALLS, value, old_stalls, 0, landed, "core reset, reads across the release");
    end
    if (first_after < 1) fail("core reset: release not inside the burst of STALLS reads");
    $display("core reset: read %0d of the burst is the first after the release and gives the old snapshot %0d",
             first_after, old_stalls);

    // COPIES and STALLS in turn until the post-reset copy lands
    for (int n = 0; n < 40 && !landed; n++) begin
      ring_read(REG_COPIES, value);
      classify_status(REG_COPIES, value, old_copies, 1, landed, "core reset, post-reset copy");
      ring_read(REG_STALLS, value);
      classify_status(REG_STALLS, value, old_stalls, 0, landed, "core reset, post-reset copy");
    end
    if (!landed) fail("core reset: post-reset copy not seen on the ring");
    ring_read(REG_STALLS, value);
    if (value != 0) fail($sformatf("core reset: STALLS %0d after the post-reset copy, expected 0", value));
    check_copies("post-reset copy");
    $display("core reset: old snapshot %0d stalls, %0d copies; post-reset copy 0 stalls, 1 copy", old_stalls, old_copies);

    // new traffic and stalls, counted from the reset
    wait_ready(400);
    stall_traffic(2);
    wait_drained("stalls after a core reset", 30000);
    ready_percent = 100;
    if (stall_count == 0) fail("no stall after the core reset");
    check_status("stalls after a core reset");
  endtask

  task automatic stalls_ring_reset();
    int old_stalls;
    int value;
    int tags[9];
    int dropped_before;
    int first_carried = -1;

    // traffic, then a copy in a stall
    ready_percent = 50;
    stall_traffic(12);
    wait_accepted(60);
    start_stall(1000000);
    apply_in_stall("stalls before a ring reset", old_stalls);
    if (old_stalls == 0) fail("ring reset: no stall in the snapshot before it");
    if (lanes_empty()) fail("ring reset came after the traffic had ended");

    // cleared status from the release on; the first few frames may fall in
    // the synchronizer's delay and be lost
    ring_reset_pulse(10);
    if (!out_hold_valid) fail("ring reset came without a stall");
    dropped_before = ring_dropped;
    for (int i = 0; i < 8; i++) ring_send(frame(OP_READ, 0, REG_STALLS, 0), i < 4, tags[i], 0);
    ring_send(frame(OP_READ, 0, REG_COPIES, 0), 1'b0, tags[8], 0);
    wait_response(tags[8]);
    for (int i = 0; i < 8 && first_carried < 0; i++) if (ring_result.exists(tags[i])) first_carried = i;
    $display("ring reset: STALLS reads after the release, %0d lost, first carried read %0d gives 0",
             ring_dropped - dropped_before, first_carried);
    if (ring_dropped - dropped_before > 3) fail("more than three frames lost after ring reset");

    // the core kept counting through the ring reset
    stall_hold = 0;
    wait_drained("stalls after a ring reset", 30000);
    ready_percent = 100;
    check_status("stalls since the core reset, after a ring reset");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    automatic longint unsigned seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (seed * 64'hD1B5_4A32_D192_ED03);
    void'(random64());
    for (int k = 0; k < 4; k++) dropped_accepted[k] = 0;
    clear_counts();
    $display("run %s, clk %0.3f ns, ring_clk 4.0 ns", test_name, period_ns);

    power_up();
    if (test_name == "kinds") run_cases(1);
    if (test_name == "framing") run_cases(2);
    if (test_name == "malformed") run_cases(3);
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "one_lane":     test_one_lane();
      "kinds":        test_kinds();
      "framing":      test_framing();
      "malformed":    test_malformed();
      "backpressure": test_backpressure();
      "core_reset": begin
        test_core_reset();
        if ($test$plusargs("copy_reset")) test_copy_reset();
      end
      "ring_reset":   test_ring_reset();
      "ring_config":  test_ring_config();
      "mixed":        test_mixed();
      "stalls":       test_stalls();
      "copy_reset":   test_copy_reset();
      default:        fail({"unknown run ", test_name});
    endcase

    // nothing more may come out
    idle_cycles(200);
    if (rows_pending != 0) fail($sformatf("%0d rows never came out", rows_pending));
    $display("FIGURE cycles %0d", cycle);
    $display("rows %0d, beats %0d, cycles %0d", rows_received, accepted_beats, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    fail("watchdog: run did not finish in 200 us");
  end

endmodule
