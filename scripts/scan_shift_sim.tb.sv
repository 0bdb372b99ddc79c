// ============================================================================
// scan_shift_sim.tb.sv : shift bench for every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_params.svh"

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int                checked [CHAINS];
  int                errors [CHAINS];
  int                total_errors;

  `include "scan_shift_dut.svh"

  // Shift clock, 10 ns as in scan_shift mode
  always #5 clock = ~clock;

  // Stimulus and comparison
  // Inputs change and outputs are sampled on the falling edge. After the
  // Nth falling edge, scan_out holds the bit driven LENGTH edges earlier,
  // inverted once for each inverting stage on the chain.
  initial begin
    $readmemh(PATTERN, pattern);
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain]  = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[cycle - LENGTH[chain]][chain] ^ INVERSION[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("error: chain %0d cycle %0d scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
      end
      scan_in = pattern[cycle];
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d checked %0d errors %0d",
               chain, LENGTH[chain], checked[chain], errors[chain]);
      if (checked[chain] == 0)
        errors[chain]++;
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL");
      $error("%0d shifted bits differ", total_errors);
    end
    $finish;
  end

endmodule
