// ============================================================================
// banks_tb.sv : tensor banks and output register, rows checked
// ============================================================================

`timescale 1ns/1ps

module banks_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.444 clk = !clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         write_valid;
  logic [511:0] write_data;
  logic [23:0]  write_meta;
  logic         write_fire;
  logic         row_valid;
  logic [511:0] row_data;
  logic [23:0]  row_meta;
  logic         row_take;

  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  vdec_tensor_banks dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_meta  (write_meta),
    .write_fire  (write_fire),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .row_meta    (row_meta),
    .row_take    (row_take)
  );

  vdec_output_assembler u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_meta      (row_meta),
    .row_take      (row_take),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Bank enables and writes, by group
  logic [1:0] group_enable;
  logic [1:0] group_write;

  for (genvar g = 0; g < 2; g++) begin : g_probe
    assign group_enable[g] = dut.g_group[g].g_bank[0].u_bank.enable | dut.g_group[g].g_bank[1].u_bank.enable
                           | dut.g_group[g].g_bank[2].u_bank.enable | dut.g_group[g].g_bank[3].u_bank.enable;
    assign group_write[g]  = dut.g_group[g].g_bank[0].u_bank.write;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int unsigned cycle;
  int unsigned errors;
  bit          idle_check;
  bit          rate_check;

  logic [511:0] queue_data[$];
  logic [23:0]  queue_meta[$];
  int unsigned  queue_cycle[$];
  int unsigned  accepted;
  int unsigned  taken;
  int unsigned  bank_writes;
  int unsigned  accepted_since_reset;
  int unsigned  writes_since_reset;
  int unsigned  most_held;
  int unsigned  least_latency;
  int unsigned  most_latency;
  int unsigned  fires;
  int unsigned  takes;
  int unsigned  window;

  // Row q lives in group q mod 2 at address (q / 2) mod 16 until it is taken
  bit [1:0][15:0] occupied;
`ifdef REVIEW_STAGE
  logic [511:0]   idle_stage;
`endif

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("REVIEW ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      queue_data.delete();
      queue_meta.delete();
      queue_cycle.delete();
      occupied = '0;
      accepted_since_reset = 0;
      writes_since_reset   = 0;
    end else begin
      // Take before write: a slot freed at this edge may be written at it
      if (row_take) begin
        if (queue_data.size() == 0) begin
          error("row taken with no row accepted");
        end else begin
          if (row_data !== queue_data[0]) begin
            error($sformatf("row %0d data differs", taken));
          end
          if (row_meta !== queue_meta[0]) begin
            error($sformatf("row %0d metadata %h, expected %h", taken, row_meta, queue_meta[0]));
          end
          if (cycle + 1 - queue_cycle[0] < least_latency) begin
            least_latency = cycle + 1 - queue_cycle[0];
          end
          if (cycle + 1 - queue_cycle[0] > most_latency) begin
            most_latency = cycle + 1 - queue_cycle[0];
          end
          void'(queue_data.pop_front());
          void'(queue_meta.pop_front());
          void'(queue_cycle.pop_front());
        end
        occupied[dut.take_index[0]][dut.take_index[4:1]] = 1'b0;
        taken++;
      end
      if (write_fire) begin
        queue_data.push_back(write_data);
        queue_meta.push_back(write_meta);
        queue_cycle.push_back(cycle);
        accepted++;
        accepted_since_reset++;
      end
      if (queue_data.size() > most_held) begin
        most_held = queue_data.size();
      end

      // Group ownership by phase
      for (int g = 0; g < 2; g++) begin
        if (group_enable[g] && group_write[g] && dut.phase != g[0]) begin
          error($sformatf("group %0d written in phase %0d", g, dut.phase));
        end
        if (group_enable[g] && !group_write[g] && dut.phase == g[0]) begin
          error($sformatf("group %0d read in phase %0d", g, dut.phase));
        end
        if (group_enable[g] && group_write[g]) begin
          if (occupied[g][dut.write_address[3:0]]) begin
            error($sformatf("group %0d address %0d written over a row not yet taken", g, dut.write_address));
          end
          occupied[g][dut.write_address[3:0]] = 1'b1;
          bank_writes++;
          writes_since_reset++;
        end
        if (group_enable[g] && !group_write[g] && !occupied[g][dut.read_address[3:0]]) begin
          error($sformatf("group %0d address %0d read before it was written", g, dut.read_address));
        end
      end

      // Nothing enabled in idle
      if (idle_check && (group_enable != 2'b00 || write_fire || row_take || row_valid || m_axis_tvalid)) begin
        error($sformatf("enable in idle: banks %b, write_fire %b, row_take %b", group_enable, write_fire, row_take));
      end
`ifdef REVIEW_STAGE
      if (idle_check && (dut.stage_valid || dut.stage_write || dut.stage_data !== idle_stage)) begin
        error($sformatf("write stage active in idle: valid %b, write %b", dut.stage_valid, dut.stage_write));
      end
      idle_stage = dut.stage_data;
`endif

      // One row in and one out every cycle at full load
      if (rate_check) begin
        window++;
        fires += write_fire;
        takes += row_take;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge, away from the gated clocks' edges
  int unsigned valid_percent;
  int unsigned ready_percent;
  bit          hold_row;

  function automatic logic [511:0] random_row();
    logic [511:0] row;
    for (int i = 0; i < 16; i++) begin
      row[i*32 +: 32] = $urandom();
    end
    return row;
  endfunction

  always @(negedge clk) begin
    if (!write_valid || write_fire || !hold_row) begin
      write_valid <= ($urandom_range(99) < valid_percent);
      write_data  <= random_row();
      write_meta  <= 24'($urandom());
    end
    m_axis_tready <= ($urandom_range(99) < ready_percent);
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic traffic(input int valid, input int ready, input int count);
    valid_percent = valid;
    ready_percent = ready;
    cycles(count);
  endtask

  task automatic drain();
    valid_percent = 0;
    ready_percent = 100;
    cycles(200);
    if (queue_data.size() != 0) begin
      error($sformatf("%0d rows left after the drain", queue_data.size()));
    end
  endtask

  initial begin
    int unsigned seed;
    int unsigned stall_rows;
    int unsigned first_count;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    least_latency = 1000;
    write_valid   = 1'b0;
    write_data    = '0;
    write_meta    = '0;
    m_axis_tready = 1'b0;
    hold_row      = 1'b1;
    valid_percent = 0;
    ready_percent = 0;

    // Reset, then idle
    cycles(10);
    rst_n = 1'b1;
    cycles(20);
    idle_check = 1'b1;
    cycles(100);
    idle_check = 1'b0;

    // Full load
    valid_percent = 100;
    ready_percent = 100;
    cycles(100);
    rate_check = 1'b1;
    cycles(2000);
    rate_check = 1'b0;
    $display("REVIEW full load: %0d rows in and %0d out in %0d cycles", fires, takes, window);
    if (fires != window || takes != window) begin
      error("full load lost a cycle");
    end

    // Output stopped with rows waiting: rows accepted until the writer stops
    drain();
    valid_percent = 100;
    ready_percent = 0;
    first_count = accepted;
    cycles(200);
    stall_rows = accepted - first_count;
    $display("REVIEW output stopped: %0d rows accepted before the writer stopped", stall_rows);
    drain();

    // Random valid and ready, rows held and rows that change unaccepted
    for (int round = 0; round < 40; round++) begin
      hold_row = round % 2;
      traffic($urandom_range(100), $urandom_range(100), 1000);
    end
    hold_row = 1'b1;
    drain();

    // Core reset in mid-traffic, then rows again
    traffic(100, 50, 300);
    @(negedge clk);
    rst_n = 1'b0;
    valid_percent = 0;
    cycles(10);
    rst_n = 1'b1;
    cycles(1);
    traffic(80, 80, 3000);
    drain();

    // Idle again
    cycles(20);
    idle_check = 1'b1;
    cycles(100);
    idle_check = 1'b0;

    $display("REVIEW rows accepted %0d, taken %0d, bank writes %0d, most rows held %0d",
             accepted, taken, bank_writes, most_held);
    $display("REVIEW write_fire to m_axis_tvalid: %0d to %0d cycles", least_latency, most_latency);
    if (writes_since_reset != accepted_since_reset) begin
      error($sformatf("%0d bank writes for %0d rows since the reset", writes_since_reset, accepted_since_reset));
    end
    if (errors == 0) begin
      $display("REVIEW PASS");
      $finish;
    end
    $display("REVIEW FAIL: %0d errors", errors);
    $fatal(1, "REVIEW FAIL");
  end

endmodule
