// ============================================================================
// counter_tb.sv : routed counter cone against the RTL counter
// ============================================================================

module counter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        output_valid = 1'b0;
  logic        output_ready = 1'b1;
  logic        take = 1'b0;

  logic [15:0] rtl_stalls, cone_stalls, rtl_snapshot, cone_snapshot;
  logic        rtl_low_full, cone_low_full;
  logic [3:0]  cone_enables;

  counter_rtl u_rtl (
    .clk          (clk),
    .rst_n        (rst_n),
    .output_valid (output_valid),
    .output_ready (output_ready),
    .take         (take),
    .stalls       (rtl_stalls),
    .low_full     (rtl_low_full),
    .snapshot     (rtl_snapshot)
  );

  counter_cone u_cone (
    .clk          (clk),
    .rst_n        (rst_n),
    .output_valid (output_valid),
    .output_ready (output_ready),
    .take         (take),
    .stalls       (cone_stalls),
    .low_full     (cone_low_full),
    .snapshot     (cone_snapshot),
    .enables      (cone_enables)
  );

  always #5 clk = ~clk;

  // Expected count, from the register description
  int unsigned expected;
  int unsigned expected_snapshot;
  int unsigned errors;
  int unsigned cycles;
  int unsigned full_cycles;
  int unsigned holding_snapshots;

  always @(posedge clk) begin
    if (take) begin
      expected_snapshot <= expected;
      if (expected == 16'hFFFE && output_valid && !output_ready) begin
        holding_snapshots <= holding_snapshots + 1;
      end
    end
    if (!rst_n) begin
      expected <= 0;
    end else if (output_valid && !output_ready) begin
`ifdef WRAP
      expected <= (expected + 1) % 65536;
`else
      expected <= (expected == 65535) ? 65535 : expected + 1;
`endif
    end
  end

  task automatic check();
    cycles++;
    if (cone_stalls !== rtl_stalls || cone_low_full !== rtl_low_full || cone_snapshot !== rtl_snapshot) begin
      errors++;
      if (errors <= 10) begin
        $error("cycle %0d: cone stalls %h low_full %b snapshot %h, RTL %h %b %h",
               cycles, cone_stalls, cone_low_full, cone_snapshot, rtl_stalls, rtl_low_full, rtl_snapshot);
      end
    end
    if (rtl_stalls !== expected[15:0]) begin
      errors++;
      if (errors <= 10) begin
        $error("cycle %0d: RTL stalls %h, expected %h", cycles, rtl_stalls, expected[15:0]);
      end
    end
    if (cone_stalls !== expected[15:0]) begin
      errors++;
      if (errors <= 10) begin
        $error("cycle %0d: cone stalls %h, expected %h", cycles, cone_stalls, expected[15:0]);
      end
    end
    if (cone_snapshot !== expected_snapshot[15:0] && cycles > 4) begin
      errors++;
      if (errors <= 10) begin
        $error("cycle %0d: cone snapshot %h, expected %h", cycles, cone_snapshot, expected_snapshot[15:0]);
      end
    end
    if (rst_n && !(output_valid && !output_ready) && cone_enables !== 4'b0) begin
      errors++;
      if (errors <= 10) begin
        $error("cycle %0d: idle, but the counter's gates are open (%b)", cycles, cone_enables);
      end
    end
    if (rtl_stalls == 16'hFFFF) begin
      full_cycles++;
    end
  endtask

  // One cycle of stimulus: inputs change on the falling edge
  task automatic step(input logic valid, input logic ready, input logic load, input logic reset_n);
    @(negedge clk);
    check();
    output_valid = valid;
    output_ready = ready;
    take         = load;
    rst_n        = reset_n;
  endtask

  initial begin
    errors = 0;
    cycles = 0;
    expected = 0;
    expected_snapshot = 0;
    repeat (3) step(0, 1, 1, 0);

    // Continuous stall past 65,535, a snapshot on every edge near the top
    for (int count = 0; count < 66000; count++) begin
      step(1, 0, (count > 65520 && count < 65550) ? 1'b1 : ($urandom % 97 == 0), 1);
    end

    // Held count under mixed traffic, then a reset in mid-traffic
    for (int count = 0; count < 3000; count++) begin
      step($urandom % 2, $urandom % 2, $urandom % 5 == 0, 1);
    end
    step(1, 0, 1, 0);
    step(1, 0, 1, 0);

    // Random traffic up to the top, with every snapshot taken
    for (int count = 0; count < 140000; count++) begin
      step($urandom % 4 != 0, $urandom % 3 == 0, 1'b1, 1);
    end

    // Reset while full, then count again
    step(1, 0, 1, 0);
    for (int count = 0; count < 600; count++) begin
      step(1, $urandom % 2, $urandom % 2, 1);
    end
    step(0, 1, 0, 1);

    $display("counter_tb: %0d cycles compared, %0d with the count at 65535, %0d snapshots on a holding edge, %0d errors",
             cycles, full_cycles, holding_snapshots, errors);
    if (errors != 0) begin
      $error("counter_tb: FAIL");
    end else begin
      $display("counter_tb: PASS");
    end
    $finish;
  end

endmodule
