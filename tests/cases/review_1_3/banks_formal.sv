// ============================================================================
// banks_formal.sv : bank schedule and room of the tensor banks
// ============================================================================

// The banks' read data is left free, so only the schedule is proved: the
// row order, the group ownership by phase, the 32-row room and the enables.
module vdec_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  (* anyseq *) logic [127:0] free_data;

  assign read_data = free_data;

endmodule

module banks_formal (
  input logic         clk,
  input logic         rst_n,
  input logic         write_valid,
  input logic [511:0] write_data,
  input logic [23:0]  write_meta,
  input logic         row_take
);

  logic         write_fire;
  logic         row_valid;
  logic [511:0] row_data;
  logic [23:0]  row_meta;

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

  // --------------------------------------------------------------------------
  // Accesses of each group
  // --------------------------------------------------------------------------
  logic [1:0] group_write;
  logic [1:0] group_read;
  logic [1:0][7:0] group_address;

  for (genvar g = 0; g < 2; g++) begin : g_access
    assign group_write[g]   = dut.g_group[g].g_bank[0].u_bank.enable && dut.g_group[g].g_bank[0].u_bank.write;
    assign group_read[g]    = dut.g_group[g].g_bank[0].u_bank.enable && !dut.g_group[g].g_bank[0].u_bank.write;
    assign group_address[g] = dut.g_group[g].g_bank[0].u_bank.address;
  end

  // Every bank of a group gets the same access
  logic [1:0][3:1] bank_differs;
  logic            same_access;

  for (genvar g = 0; g < 2; g++) begin : g_same
    for (genvar j = 1; j < 4; j++) begin : g_bank
      assign bank_differs[g][j] = dut.g_group[g].g_bank[j].u_bank.enable  != dut.g_group[g].g_bank[0].u_bank.enable
                               || dut.g_group[g].g_bank[j].u_bank.write   != dut.g_group[g].g_bank[0].u_bank.write
                               || dut.g_group[g].g_bank[j].u_bank.address != dut.g_group[g].g_bank[0].u_bank.address;
    end
  end

  assign same_access = bank_differs == '0;

  // --------------------------------------------------------------------------
  // Counts since the last reset
  // --------------------------------------------------------------------------
  // Rows accepted, written to the banks, read and taken, modulo 128
  logic       started;
  logic       reset_seen;
  logic       phase;
  logic [6:0] accepted;
  logic [6:0] written;
  logic [6:0] read;
  logic [6:0] taken;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      reset_seen <= 1'b1;
      phase      <= 1'b0;
      accepted   <= '0;
      written    <= '0;
      read       <= '0;
      taken      <= '0;
    end else begin
      phase    <= !phase;
      accepted <= accepted + 7'(write_fire);
      written  <= written + 7'(group_write != 2'b00);
      read     <= read + 7'(group_read != 2'b00);
      taken    <= taken + 7'(row_take);
    end
  end

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  // The run starts in reset, and the output takes only a valid row
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!reset_seen);
    end
    assume (!row_take || row_valid);
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  always_comb begin
    if (started && reset_seen && rst_n) begin
      assert (same_access);

      // Group g is written only in phase g and read only in the other
      for (int g = 0; g < 2; g++) begin
        assert (!group_write[g] || phase == g[0]);
        assert (!group_read[g] || phase != g[0]);
      end

      // Rows go to the banks in order, at most one waits in the stage
      assert (7'(accepted - written) <= 7'd1);
      assert (group_write == 2'b00 || group_write[written[0]]);
      assert (group_write == 2'b00 || group_address[written[0]] == 8'(written[4:1]));

      // A write never reaches a row that is not yet taken
      assert (7'(written - taken) <= 7'd32);
      assert (group_write == 2'b00 || 7'(written - taken) <= 7'd31);

      // Rows are read in order, only once written, and taken only once read
      assert (7'(written - read) <= 7'd32);
      assert (group_read == 2'b00 || (written != read && group_read[read[0]]));
      assert (group_read == 2'b00 || group_address[read[0]] == 8'(read[4:1]));
      assert (7'(read - taken) <= 7'd2);
      assert (!row_take || read != taken);

      // Nothing is enabled while no row is held or offered
      if (accepted == taken && !write_valid) begin
        assert (group_write == 2'b00 && group_read == 2'b00);
        assert (!write_fire && !dut.stage_valid && !dut.stage_write);
      end
    end
  end

endmodule
