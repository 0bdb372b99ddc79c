// ============================================================================
// vdec_probes.sv : clock-gate and macro-port probes for the testbench
// ============================================================================

`timescale 1ns/1ps

package vdec_probe_pkg;
  int gates = 0;
  int ports = 0;
  int inputs = 0;
  longint idle_edges = 0;
  longint port_edges = 0;
endpackage

// ============================================================================
// Clock gates
// ============================================================================

// Every clock gate stays shut in the idle window of the idle run
module vdec_gate_probe (input wire gated_clk);
  longint edges = 0;

  initial vdec_probe_pkg::gates++;

  always @(posedge gated_clk) begin
    if (vdec_tb.expect_quiet) begin
      edges++;
      vdec_probe_pkg::idle_edges++;
      if (edges == 1) vdec_tb.fail($sformatf("%m: gated clock edge in the idle window"));
    end
  end
endmodule

// ============================================================================
// Macro ports
// ============================================================================

// A macro clock edge must come with the port's enable, and no enable may be
// high in the idle window
module vdec_port_probe (input wire port_clk, input wire enable);
  initial vdec_probe_pkg::ports++;

  always @(posedge port_clk) begin
    if (vdec_tb.rst_n && !vdec_tb.in_core_reset) begin
      vdec_probe_pkg::port_edges++;
      if (!enable) vdec_tb.fail($sformatf("%m: macro clock edge without an access"));
    end
  end

  always @(posedge vdec_tb.clk) begin
    if (vdec_tb.expect_quiet && enable !== 1'b0)
      vdec_tb.fail($sformatf("%m: macro enable high in the idle window"));
  end
endmodule

// The lane's input register drives the skid buffer's write data, the only
// name it keeps once the lane is flattened. It loads only with seg_valid, and
// then the write enable follows on the same edge.
module vdec_input_probe (input wire [63:0] write_data, input wire write_enable);
  initial vdec_probe_pkg::inputs++;

  // Judged 0.1 ns after the change, once the enable of the same edge has settled
  always @(write_data) begin
    #0.1;
    if (vdec_tb.rst_n && !vdec_tb.in_core_reset && !write_enable)
      vdec_tb.fail($sformatf("%m: lane input register loaded without seg_valid"));
  end
endmodule

// ============================================================================
// Summary
// ============================================================================

module vdec_probe_report;
  initial begin
    wait (vdec_tb.rst_n && !vdec_tb.in_core_reset);
    $display("probes: %0d clock gates, %0d macro ports, %0d input registers",
             vdec_probe_pkg::gates, vdec_probe_pkg::ports, vdec_probe_pkg::inputs);
    if (vdec_probe_pkg::gates == 0 || vdec_probe_pkg::ports == 0)
      vdec_tb.fail("probes: no clock gate or macro port was bound");
  end

  always @(negedge vdec_tb.expect_quiet)
    $display("idle window: %0d gated clock edges over %0d clock gates, no enable over %0d macro ports",
             vdec_probe_pkg::idle_edges, vdec_probe_pkg::gates, vdec_probe_pkg::ports);

  final $display("probes: %0d macro clock edges, each with an access", vdec_probe_pkg::port_edges);
endmodule

// ============================================================================
// Binds
// ============================================================================

bind vdec_tb            vdec_probe_report u_probe_report ();
bind ICGx1_ASAP7_75t_R  vdec_gate_probe   u_gate_probe   (.gated_clk (GCLK));
bind fakeram_256x64     vdec_port_probe   u_port_probe   (.port_clk (clk),  .enable (ce_in));
bind fakeram_256x128    vdec_port_probe   u_port_probe   (.port_clk (clk),  .enable (ce_in));
bind fakeregfile_64x64  vdec_port_probe   u_write_probe  (.port_clk (wclk), .enable (wen_in));
bind fakeregfile_64x64  vdec_port_probe   u_read_probe   (.port_clk (rclk), .enable (ren_in));
bind fakeregfile_128x64 vdec_port_probe   u_write_probe  (.port_clk (wclk), .enable (wen_in));
bind fakeregfile_128x64 vdec_port_probe   u_read_probe   (.port_clk (rclk), .enable (ren_in));
bind fakeregfile_64x64  vdec_input_probe  u_input_probe  (.write_data (wdata_in), .write_enable (wen_in));
