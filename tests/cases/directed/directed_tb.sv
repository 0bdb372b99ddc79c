// ============================================================================
// directed_tb.sv : one directed case at the cluster's ports
// ============================================================================

`timescale 1ns/1ps

module directed_tb;

  // Same layouts as the design bench's case files
  typedef logic [647:0] beat_t;
  typedef logic [615:0] row_t;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_ROWS  = 4096;

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  period_ns = 0.888;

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
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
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
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    forever #2.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Case
  // ==========================================================================

  string  case_path = "";
  int     ready_low = 0;
  int     ready_high = 0;
  int     ready_phase = 0;
  int     cycle_limit = 0;
  beat_t  beats [MAX_BEATS];
  row_t   rows  [MAX_ROWS];
  int     beat_total = 0;
  int     row_total = 0;
  int     expected [int][$];

  longint cycle = 0;
  longint first_accept = -1;
  longint last_row = -1;
  int     next_beat = 0;
  int     rows_seen = 0;
  bit     failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  task automatic load_case();
    for (int i = 0; i < MAX_BEATS; i++) beats[i] = '1;
    for (int i = 0; i < MAX_ROWS; i++) rows[i] = '1;
    $readmemh({case_path, "_beats.hex"}, beats);
    $readmemh({case_path, "_rows.hex"}, rows);
    while (beat_total < MAX_BEATS && beats[beat_total] !== '1) beat_total++;
    while (row_total < MAX_ROWS && rows[row_total] !== '1) row_total++;
    if (beat_total == 0 || row_total == 0) fail({"no beats or rows in ", case_path});
    for (int r = 0; r < row_total; r++) expected[int'(rows[r][607:592])].push_back(r);
  endtask

  // ==========================================================================
  // Input driver and output monitor
  // ==========================================================================

  bit           hold_valid = 1'b0;
  logic [511:0] hold_data;
  logic [63:0]  hold_keep;
  logic [31:0]  hold_user;
  logic         hold_last;
  bit           ready_now;

  task automatic check_row();
    int tensor = int'(m_axis_tuser[31:16]);
    row_t row;
    if (!expected.exists(tensor) || expected[tensor].size() == 0) begin
      fail($sformatf("unexpected row: tensor 0x%04h row %0d keep %016h", tensor, m_axis_tuser[15:0], m_axis_tkeep));
      return;
    end
    row = rows[expected[tensor].pop_front()];
    if (m_axis_tuser[15:0] !== row[591:576])
      fail($sformatf("tensor 0x%04h: row number %0d, expected %0d", tensor, m_axis_tuser[15:0], row[591:576]));
    if (m_axis_tkeep !== row[575:512])
      fail($sformatf("tensor 0x%04h row %0d: tkeep %016h, expected %016h", tensor, row[591:576],
                     m_axis_tkeep, row[575:512]));
    if (m_axis_tlast !== row[608])
      fail($sformatf("tensor 0x%04h row %0d: tlast %0d, expected %0d", tensor, row[591:576], m_axis_tlast, row[608]));
    for (int i = 0; i < 8; i++)
      if (row[512 + 8*i] && m_axis_tdata[64*i +: 64] !== row[64*i +: 64])
        fail($sformatf("tensor 0x%04h row %0d value %0d: %016h, expected %016h", tensor, row[591:576], i,
                       m_axis_tdata[64*i +: 64], row[64*i +: 64]));
    rows_seen++;
    last_row = cycle;
  endtask

  // Drive and sample at the falling edge, as the design bench does
  always @(negedge clk) begin
    cycle++;

    // input in file order; s_axis_tready is a register output, so its value
    // now decides the transfer at the next rising edge
    if (rst_n && next_beat < beat_total) begin
      s_axis_tdata  <= beats[next_beat][511:0];
      s_axis_tkeep  <= beats[next_beat][575:512];
      s_axis_tuser  <= beats[next_beat][640:576];
      s_axis_tlast  <= beats[next_beat][641];
      s_axis_tdest  <= beats[next_beat][643:642];
      s_axis_tvalid <= 1'b1;
      if (s_axis_tready) begin
        if (first_accept < 0) first_accept = cycle;
        next_beat++;
      end
    end else begin
      s_axis_tvalid <= 1'b0;
    end

    // output, with the AXI hold rule
    if (hold_valid && (!m_axis_tvalid || m_axis_tdata !== hold_data || m_axis_tkeep !== hold_keep ||
                       m_axis_tuser !== hold_user || m_axis_tlast !== hold_last))
      fail("m_axis changed or dropped a row before it was taken");
    // the pattern counts from the first accepted beat, so that it meets the
    // rows at the same point whatever the post-reset copy takes
    if (ready_low > 0 && first_accept >= 0)
      ready_now = ((cycle - first_accept + ready_phase) % longint'(ready_low + ready_high)) >= longint'(ready_low);
    else if (ready_low > 0) ready_now = 1'b0;
    else ready_now = 1'b1;
    m_axis_tready <= ready_now;
    if (rst_n && m_axis_tvalid && ready_now) check_row();
    hold_valid = m_axis_tvalid && !ready_now;
    hold_data  = m_axis_tdata;
    hold_keep  = m_axis_tkeep;
    hold_user  = m_axis_tuser;
    hold_last  = m_axis_tlast;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("ready_low=%d", ready_low));
    void'($value$plusargs("ready_high=%d", ready_high));
    void'($value$plusargs("ready_phase=%d", ready_phase));
    void'($value$plusargs("cycles=%d", cycle_limit));
    $display("run %s, clk %0.3f ns, ring_clk 4.0 ns", case_path, period_ns);
    load_case();

    // both resets for 16 ring cycles, the core's first
    repeat (16) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    wait (rows_seen == row_total || failed);
    repeat (200) @(negedge clk);
    if (m_axis_tvalid) fail("row on m_axis after the last expected one");
    if (next_beat != beat_total) fail($sformatf("%0d of %0d beats accepted", next_beat, beat_total));
    $display("FIGURE case_cycles %0d", last_row - first_accept);
    $display("beats %0d, rows %0d, first beat at cycle %0d, last row at cycle %0d", beat_total, row_total,
             first_accept, last_row);
    if (cycle_limit > 0 && last_row - first_accept > cycle_limit)
      fail($sformatf("last row %0d cycles after the first beat, limit %0d", last_row - first_accept, cycle_limit));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    fail($sformatf("watchdog: %0d of %0d rows in 100 us", rows_seen, row_total));
  end

endmodule
