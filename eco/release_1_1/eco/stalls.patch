Release 1.1: output stall counter STALLS at ring address 0x1D.
RTL, reference model and testbench of release 1.0, changed for the ECO.
Applied by make to a copy under build/eco/src with patch -p1.

diff -ruN a/model/test_vdec_model.py b/model/test_vdec_model.py
--- a/model/test_vdec_model.py
+++ b/model/test_vdec_model.py
@@ -5,7 +5,7 @@
 import pytest
 
 from vdec_model import (KIND_DELTA, KIND_FIXED, KIND_INT64, KIND_SINT64, MASK64,
-                        decode, descriptor, fixed, frame_list, frame_segment,
+                        Decoder, decode, descriptor, fixed, frame_list, frame_segment,
                         varint, zigzag_decode, zigzag_encode)
 
 
@@ -142,3 +142,14 @@
     # a terminated overlong varint before the cut one adds its own error
     result = one_list(b"\xff" * 6 + b"\x01" + b"\x80" * 3, KIND_INT64, limit=4)
     assert (result.rows[0].values, result.status()["errors"][2]) == ([], 2)
+
+
+def test_stalls_wrap_and_reset():
+    decoder = Decoder()
+    for cycle in range(65536 + 100):
+        decoder.output_cycle(True, False)
+    decoder.output_cycle(True, True)
+    decoder.output_cycle(False, False)
+    assert decoder.status()["stalls"] == 100
+    decoder.reset()
+    assert decoder.status()["stalls"] == 0
diff -ruN a/model/vdec_model.py b/model/vdec_model.py
--- a/model/vdec_model.py
+++ b/model/vdec_model.py
@@ -205,6 +205,7 @@
         self.set_limit(limit)
         self.lanes = [LaneState() for _ in range(LANES)]
         self.rows = []
+        self.stalls = 0
 
     def set_limit(self, limit):
         limit &= 0xF
@@ -212,6 +213,12 @@
 
     def reset(self):
         self.lanes = [LaneState() for _ in range(LANES)]
+        self.stalls = 0
+
+    def output_cycle(self, valid, ready):
+        """One clk edge of the output port: a row waiting counts a stall."""
+        if valid and not ready:
+            self.stalls = (self.stalls + 1) & 0xFFFF
 
     def run(self, beats):
         for beat in beats:
@@ -324,6 +331,7 @@
             "values": [lane.values for lane in self.lanes],
             "errors": [lane.errors for lane in self.lanes],
             "drops": [lane.drops for lane in self.lanes],
+            "stalls": self.stalls,
         }
 
 
diff -ruN a/rtl/vdec_cluster.sv b/rtl/vdec_cluster.sv
--- a/rtl/vdec_cluster.sv
+++ b/rtl/vdec_cluster.sv
@@ -62,7 +62,7 @@
   // Configuration and status
   // ------------------------------------------------------------------------
   logic             copy_request;
-  logic [207:0]     copy_status;
+  logic [223:0]     copy_status;
   logic             copy_acknowledge;
   logic             apply_pending;
   logic [4:0]       copy_config;
@@ -102,6 +102,8 @@
     .lane_values      (lane_values),
     .lane_errors      (lane_errors),
     .lane_drops       (lane_drops),
+    .output_valid     (m_axis_tvalid),
+    .output_ready     (m_axis_tready),
     .config_landed    (config_landed),
     .config_enable    (config_enable),
     .config_limit     (config_limit)
diff -ruN a/rtl/vdec_config_copy.sv b/rtl/vdec_config_copy.sv
--- a/rtl/vdec_config_copy.sv
+++ b/rtl/vdec_config_copy.sv
@@ -11,11 +11,13 @@
   input  logic             apply_pending,
   input  logic [4:0]       copy_config,
   output logic             copy_request,
-  output logic [207:0]     copy_status,
+  output logic [223:0]     copy_status,
 
   input  logic [3:0][15:0] lane_values,
   input  logic [3:0][15:0] lane_errors,
   input  logic [3:0][15:0] lane_drops,
+  input  logic             output_valid,
+  input  logic             output_ready,
 
   output logic             config_landed,
   output logic             config_enable,
@@ -116,10 +118,32 @@
     end
   end
 
-  // The snapshot counts the copy it travels with.
+  // ------------------------------------------------------------------------
+  // Output stalls
+  // ------------------------------------------------------------------------
+  // The low byte's carry into the high byte is registered one stall ahead,
+  // so that neither half's increment takes more than a byte's carry chain.
+  logic [15:0] stalls;
+  logic        low_full;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stalls   <= 16'd0;
+      low_full <= 1'b0;
+    end else if (output_valid && !output_ready) begin
+      stalls[7:0] <= stalls[7:0] + 8'd1;
+      low_full    <= (stalls[7:0] == 8'hFE);
+      if (low_full) begin
+        stalls[15:8] <= stalls[15:8] + 8'd1;
+      end
+    end
+  end
+
+  // The snapshot counts the copy it travels with, and the stalls sampled
+  // before its own edge.
   always_ff @(posedge clk) begin
     if (copy_state == COPY_IDLE && running_seen && !acknowledge_seen && (after_reset || pending_seen)) begin
-      copy_status <= {copies + 16'd1, lane_drops, lane_errors, lane_values};
+      copy_status <= {stalls, copies + 16'd1, lane_drops, lane_errors, lane_values};
     end
   end
 
diff -ruN a/rtl/vdec_ring_node.sv b/rtl/vdec_ring_node.sv
--- a/rtl/vdec_ring_node.sv
+++ b/rtl/vdec_ring_node.sv
@@ -13,7 +13,7 @@
   output logic [31:0]  ring_out_data,
 
   input  logic         copy_request,
-  input  logic [207:0] copy_status,
+  input  logic [223:0] copy_status,
   output logic         copy_acknowledge,
   output logic         apply_pending,
   output logic [4:0]   copy_config
@@ -25,6 +25,7 @@
   localparam logic [7:0] ADDR_CTRL   = 8'h00;
   localparam logic [7:0] ADDR_LIMIT  = 8'h01;
   localparam logic [7:0] ADDR_COPIES = 8'h1C;
+  localparam logic [7:0] ADDR_STALLS = 8'h1D;
 
   logic              ctrl_enable;
   logic [3:0]        limit;
@@ -32,6 +33,7 @@
   logic [3:0][15:0]  status_errors;
   logic [3:0][15:0]  status_drops;
   logic [15:0]       status_copies;
+  logic [15:0]       status_stalls;
 
   // ------------------------------------------------------------------------
   // Frame decode
@@ -64,6 +66,8 @@
       read_value = {12'd0, limit};
     end else if (frame_addr == ADDR_COPIES) begin
       read_value = status_copies;
+    end else if (frame_addr == ADDR_STALLS) begin
+      read_value = status_stalls;
     end else if (frame_addr[7:4] == 4'h1) begin
       case (frame_addr[3:2])
         2'd0:    read_value = status_values[frame_addr[1:0]];
@@ -130,7 +134,7 @@
   logic [1:0]  take_wait;
   logic        status_clk;
   logic        status_enable;
-  logic [207:0] status_seen;
+  logic [223:0] status_seen;
 
   vdec_sync u_request_sync (
     .clk      (ring_clk),
@@ -151,7 +155,7 @@
     .gated_clk   (status_clk)
   );
 
-  vdec_sync #(.WIDTH(208)) u_status_sync (
+  vdec_sync #(.WIDTH(224)) u_status_sync (
     .clk      (status_clk),
     .rst_n    (ring_rst_n),
     .async_in (copy_status),
@@ -209,5 +213,6 @@
   assign status_errors = status_seen[127:64];
   assign status_drops  = status_seen[191:128];
   assign status_copies = status_seen[207:192];
+  assign status_stalls = status_seen[223:208];
 
 endmodule
diff -ruN a/tb/vdec_tb.sv b/tb/vdec_tb.sv
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [7:0] REG_ERRORS  = 8'h14;
   localparam logic [7:0] REG_DROPS   = 8'h18;
   localparam logic [7:0] REG_COPIES  = 8'h1C;
+  localparam logic [7:0] REG_STALLS  = 8'h1D;
 
   localparam int CUT_WHOLE  = 0;
   localparam int CUT_RANDOM = 1;
@@ -197,6 +198,20 @@
   int          ready_low_run = 0;
   int          ready_high_run = 0;
 
+  // Output stalls since the last core reset, as the bench drives and sees
+  // them, with the stalls of all earlier edges kept for each clk edge
+  localparam int EDGE_HISTORY = 4096;
+  int          stall_hold = 0;
+  int          stall_count = 0;
+  int          stalls_before_edge[EDGE_HISTORY];
+  int          copy_window[3];
+
+  // Edge order between the clocks. The simulator gives $realtime in whole ns
+  // here, too coarse for a 0.941 ns clock, so edges are numbered instead.
+  longint      last_clk_rise = 0;
+  longint      ring_rises = 0;
+  longint      ring_rise_clk_edge = 0;
+
   // Rows of the tensor under probe are kept for the probe, not checked
   int          probe_tensor = -1;
   row_t        probe_rows[$];
@@ -213,6 +228,8 @@
   longint      ring_wait_cycle[$];
   int          ring_next_tag = 0;
   logic [31:0] ring_result[int];
+  longint      ring_raise_rise[int];
+  longint      ring_raise_clk_edge[int];
   int          ring_dropped = 0;
   bit          in_ring_reset = 1'b0;
   longint      ring_reset_cycle = 0;
@@ -737,7 +754,13 @@
     if (expect_quiet && m_axis_tvalid) fail("row on m_axis while no traffic was sent");
     if (ready_low_run > 0) ready_now = (cycle % 64'(ready_low_run + ready_high_run)) >= 64'(ready_low_run);
     else ready_now = (ready_percent >= 100) ? 1'b1 : chance(ready_percent);
+    if (stall_hold > 0 && m_axis_tvalid === 1'b1) begin
+      ready_now = 1'b0;
+      stall_hold--;
+    end
     m_axis_tready <= ready_now;
+    stalls_before_edge[cycle % EDGE_HISTORY] = stall_count;
+    if (m_axis_tvalid === 1'b1 && !ready_now && !in_core_reset) stall_count++;
     // Rows are judged only outside a core reset, since before the reset has
     // acted a netlist from a random start can show anything
     if (m_axis_tvalid && ready_now && !in_core_reset) check_row();
@@ -748,10 +771,17 @@
     out_hold_last = m_axis_tlast;
   end
 
+  always @(posedge clk) last_clk_rise = cycle;
+
   // ==========================================================================
   // Ring
   // ==========================================================================
 
+  always @(posedge ring_clk) begin
+    ring_rises++;
+    ring_rise_clk_edge = last_clk_rise;
+  end
+
   function automatic logic [31:0] frame(input logic [1:0] op, input int hops,
                                         input logic [7:0] addr, input int data);
     return {op, 6'(hops), addr, 16'(data)};
@@ -781,7 +811,7 @@
     if (op == OP_APPLY) value = 16'd1;
     else if (addr == REG_CTRL) value = 16'(ring_ctrl);
     else if (addr == REG_LIMIT) value = 16'(ring_limit);
-    else if (addr >= REG_VALUES && addr <= REG_COPIES) begin
+    else if (addr >= REG_VALUES && addr <= REG_STALLS) begin
       if (status_value < 0) mask = 32'hFFFF_0000;
       else value = 16'(status_value);
     end
@@ -819,24 +849,45 @@
   // A copy has no latency bound in the interface; 64 ring cycles is far above
   // the four synchronizer stages of the handshake.
   task automatic apply_and_wait();
-    logic [31:0] response;
-    ring_transfer(frame(OP_APPLY, 0, 8'h00, 0), response);
+    int tag;
+    ring_send(frame(OP_APPLY, 0, 8'h00, 0), 1'b0, tag);
+    wait (ring_result.exists(tag) || failed);
     copies_expected++;
     repeat (64) @(negedge ring_clk);
+    snapshot_window(ring_raise_clk_edge[tag], copy_window);
     core_ctrl = ring_ctrl;
     core_limit = ring_limit;
   endtask
 
+  // Stall counts at the second, third and fourth clk edges after the ring
+  // edge that raised an apply's response, one of which takes the snapshot.
+  // A clk edge at the same instant as the ring edge may fall on either side.
+  task automatic snapshot_window(input longint raise_clk_edge, output int window[3]);
+    if (raise_clk_edge + 4 >= cycle || cycle - raise_clk_edge >= EDGE_HISTORY) begin
+      fail("snapshot window outside the clk edge history");
+      return;
+    end
+    for (int i = 0; i < 3; i++) window[i] = stalls_before_edge[(raise_clk_edge + 2 + i) % EDGE_HISTORY];
+  endtask
+
+  // Snapshot edge (2 to 4) whose count a STALLS value matches, or -1
+  function automatic int window_edge(input int value, input int window[3]);
+    for (int i = 0; i < 3; i++) if (value == (window[i] & 32'hFFFF)) return i + 2;
+    return -1;
+  endfunction
+
   logic [31:0] ring_response;
   logic [31:0] ring_mask;
 
   always @(negedge ring_clk) begin
     ring_cycle++;
 
-    // response side
+    // response side; frames that may be lost are also skipped once too old
+    // to be answered, since equal frames in a row can only be told by timing
     if (ring_out_valid) begin
       while (ring_wait_expect.size() != 0 && ring_wait_may_drop[0] &&
-             (ring_out_data & ring_wait_mask[0]) !== (ring_wait_expect[0] & ring_wait_mask[0])) begin
+             ((ring_out_data & ring_wait_mask[0]) !== (ring_wait_expect[0] & ring_wait_mask[0]) ||
+              ring_cycle - ring_wait_cycle[0] > 1)) begin
         void'(ring_wait_expect.pop_front());
         void'(ring_wait_mask.pop_front());
         void'(ring_wait_may_drop.pop_front());
@@ -852,6 +903,8 @@
           fail($sformatf("ring frame %08h, expected %08h", ring_out_data, ring_wait_expect[0]));
         if (latency != 1) fail($sformatf("ring frame out %0d cycles after it came in, not 1", latency));
         ring_result[ring_wait_tag[0]] = ring_out_data;
+        ring_raise_rise[ring_wait_tag[0]] = ring_rises;
+        ring_raise_clk_edge[ring_wait_tag[0]] = ring_rise_clk_edge;
         for (int i = 1; i < ring_wait_may_drop.size(); i++) ring_wait_may_drop[i] = 1'b0;
         void'(ring_wait_expect.pop_front());
         void'(ring_wait_mask.pop_front());
@@ -960,10 +1013,11 @@
         fail($sformatf("%s: DROPS_%0d %0d, expected %0d", what, k, value, drops_expected[k]));
     end
     check_copies(what);
-    $display("%s: status %0d/%0d/%0d/%0d values, %0d/%0d/%0d/%0d errors, %0d copies", what,
+    check_stalls(what);
+    $display("%s: status %0d/%0d/%0d/%0d values, %0d/%0d/%0d/%0d errors, %0d copies, %0d stalls", what,
              values_expected[0], values_expected[1], values_expected[2], values_expected[3],
              errors_expected[0], errors_expected[1], errors_expected[2], errors_expected[3],
-             copies_expected);
+             copies_expected, stall_count);
   endtask
 
   task automatic check_copies(input string what);
@@ -973,6 +1027,20 @@
       fail($sformatf("%s: COPIES %0d, expected %0d", what, value, copies_expected));
   endtask
 
+  // STALLS against the window of the last apply; with the output idle the
+  // three counts are equal and the check is exact
+  task automatic check_stalls(input string what);
+    int value;
+    ring_read(REG_STALLS, value);
+    if (window_edge(value, copy_window) < 0) begin
+      if (copy_window[0] == copy_window[2])
+        fail($sformatf("%s: STALLS %0d, expected %0d", what, value, copy_window[0] & 32'hFFFF));
+      else
+        fail($sformatf("%s: STALLS %0d, expected %0d, %0d or %0d", what, value, copy_window[0] & 32'hFFFF,
+                       copy_window[1] & 32'hFFFF, copy_window[2] & 32'hFFFF));
+    end
+  endtask
+
   task automatic clear_counts();
     for (int k = 0; k < 4; k++) begin
       values_expected[k] = 0;
@@ -1191,6 +1259,7 @@
     rows_pending = 0;
     clear_counts();
     copies_expected = 1;
+    stall_count = 0;
     for (int k = 0; k < 4; k++) begin
       int entries[$];
       bit restarted = 1'b0;
@@ -1846,6 +1915,336 @@
   endtask
 
   // ==========================================================================
+  // Output stall count
+  // ==========================================================================
+
+  task automatic test_stalls();
+    int value;
+
+    // post-reset copy
+    check_copies("power-up");
+    ring_read(REG_STALLS, value);
+    if (value != 0) fail($sformatf("power-up: STALLS %0d, expected 0", value));
+
+    stalls_counted();
+    copies_in_stall();
+    merged_applies_in_stall();
+    stall_wrap();
+    stalls_core_reset();
+    stalls_ring_reset();
+    ready_percent = 100;
+  endtask
+
+  task automatic start_stall(input int length);
+    int start = stall_count;
+    stall_hold = length;
+    wait (stall_count >= start + 16 || failed);
+  endtask
+
+  // Apply while the output is stalled. The stall must go on through the
+  // snapshot window, so that the matched edge can be told.
+  task automatic apply_in_stall(input string what, output int value);
+    int edge_number;
+    apply_and_wait();
+    if (copy_window[2] - copy_window[0] != 2)
+      fail($sformatf("%s: output not stalled through the snapshot window", what));
+    check_copies(what);
+    ring_read(REG_STALLS, value);
+    edge_number = window_edge(value, copy_window);
+    if (edge_number < 0)
+      fail($sformatf("%s: STALLS %0d, expected %0d, %0d or %0d", what, value, copy_window[0] & 32'hFFFF,
+                     copy_window[1] & 32'hFFFF, copy_window[2] & 32'hFFFF));
+    $display("%s: STALLS %0d, snapshot at clk edge %0d after the response", what, value, edge_number);
+  endtask
+
+  // Random backpressure, then stretches of chosen length with the output
+  // otherwise ready, each held while a row waits
+  task automatic stalls_counted();
+    int lengths[7] = '{1, 2, 3, 5, 17, 250, 1000};
+    int planned = 0;
+    int start;
+    int value;
+    int again;
+    logic [31:0] response;
+
+    // random backpressure
+    ready_percent = 40;
+    for (int n = 0; n < 4; n++)
+      for (int k = 0; k < 4; k++) varint_list(k, (n + k) % 3, random_range(20, 60), 1, 10, CUT_RANDOM, 100);
+    wait_drained("random backpressure", 30000);
+    ready_percent = 100;
+    if (stall_count == 0) fail("random backpressure gave no stall");
+    check_status("random backpressure");
+
+    // stretches of chosen length
+    start = stall_count;
+    foreach (lengths[i]) begin
+      for (int k = 0; k < 4; k++) varint_list(k, k % 3, 80, 1, 4, CUT_RANDOM, 100);
+      stall_hold = lengths[i];
+      planned += lengths[i];
+      wait (stall_hold == 0 || failed);
+    end
+    wait_drained("stall stretches");
+    if (stall_count - start != planned)
+      fail($sformatf("stall stretches: %0d stalls seen at the ports, %0d driven", stall_count - start, planned));
+    check_status("stall stretches");
+
+    // writes to STALLS are ignored
+    ring_read(REG_STALLS, value);
+    ring_transfer(frame(OP_WRITE, 0, REG_STALLS, value ^ 32'hFFFF), response);
+    if (int'(response[15:0]) != value) fail("write response of STALLS is not the stored count");
+    ring_read(REG_STALLS, again);
+    if (again != value) fail("write to STALLS was not ignored");
+  endtask
+
+  // Copies taken during one long stall, then the exact total once idle
+  task automatic copies_in_stall();
+    int value;
+    // one row held, four copies
+    varint_list(2, 0, 40, 1, 1, CUT_WHOLE, 8);
+    start_stall(1000000);
+    for (int n = 0; n < 4; n++) begin
+      apply_in_stall($sformatf("copy %0d in a stall", n), value);
+      repeat (random_range(0, 7)) @(negedge clk);
+    end
+    stall_hold = 0;
+    wait_drained("copies in a stall");
+    check_status("after copies in a stall");
+  endtask
+
+  // Two applies some ring cycles apart under a continuous stall. COPIES
+  // tells whether the second was merged, and so which window STALLS holds.
+  task automatic merged_applies_in_stall();
+    int gaps[12] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 70};
+    int first_window[3];
+    int second_window[3];
+    int tags[2];
+    int copies;
+    int value;
+    int edge_number;
+    int merged = 0;
+    string what;
+    string source;
+
+    varint_list(3, 1, 40, 1, 1, CUT_WHOLE, 8);
+    start_stall(1000000);
+    foreach (gaps[g]) begin
+
+      // apply pair
+
+      ring_send(frame(OP_APPLY, 0, 8'h00, 0), 1'b0, tags[0]);
+      if (gaps[g] > 0) begin
+        wait (ring_result.exists(tags[0]) || failed);
+        repeat (gaps[g] - 1) @(negedge ring_clk);
+      end
+      ring_send(frame(OP_APPLY, 0, 8'h01, 0), 1'b0, tags[1]);
+      wait (ring_result.exists(tags[1]) || failed);
+      repeat (64) @(negedge ring_clk);
+      snapshot_window(ring_raise_clk_edge[tags[0]], first_window);
+      snapshot_window(ring_raise_clk_edge[tags[1]], second_window);
+
+      // copy count decides the window
+      ring_read(REG_COPIES, copies);
+      ring_read(REG_STALLS, value);
+      what = $sformatf("applies %0d ring cycles apart", ring_raise_rise[tags[1]] - ring_raise_rise[tags[0]]);
+
+      source = "second";
+      if (copies == copies_expected + 1) begin
+        source = "first";
+        merged++;
+        edge_number = window_edge(value, first_window);
+        if (edge_number < 0)
+          fail($sformatf("%s, merged: STALLS %0d, expected %0d, %0d or %0d", what, value,
+                         first_window[0] & 32'hFFFF, first_window[1] & 32'hFFFF, first_window[2] & 32'hFFFF));
+        if (first_window[2] - first_window[0] != 2) fail($sformatf("%s: output not stalled through the window", what));
+      end else if (copies == copies_expected + 2) begin
+        edge_number = window_edge(value, second_window);
+        if (edge_number < 0)
+          fail($sformatf("%s, two copies: STALLS %0d, expected %0d, %0d or %0d", what, value,
+                         second_window[0] & 32'hFFFF, second_window[1] & 32'hFFFF, second_window[2] & 32'hFFFF));
+        if (second_window[2] - second_window[0] != 2) fail($sformatf("%s: output not stalled through the window", what));
+      end else begin
+        fail($sformatf("%s: COPIES %0d, expected %0d or %0d", what, copies, copies_expected + 1, copies_expected + 2));
+      end
+      if (gaps[g] == 0 && copies != copies_expected + 1) fail("back-to-back applies were not merged");
+      // a copy ends within the 64 ring cycles that apply_and_wait allows
+      if (gaps[g] >= 64 && copies != copies_expected + 2) fail($sformatf("%s: second apply merged", what));
+      $display("%s: %0d copies, STALLS %0d, snapshot at clk edge %0d after the %s response", what,
+               copies - copies_expected, value, edge_number, source);
+      copies_expected = copies;
+    end
+    stall_hold = 0;
+    $display("merged applies: %0d of %0d pairs merged", merged, $size(gaps));
+    wait_drained("merged applies in a stall");
+    check_status("after merged applies");
+  endtask
+
+  // More than 65,536 stalls on one held row, with copies before, across and
+  // after the wrap of the 16-bit count
+  task automatic stall_wrap();
+    int wrap_at;
+    int marks[3];
+    int start;
+    int value;
+
+    // A count whose low byte is 0xFF, read with the output idle, where the
+    // carry into the high byte is due on the next stall
+    varint_list(1, 0, 20, 1, 1, CUT_WHOLE, 8);
+    wait (request_lane.size() == 0);
+    stall_hold = (stall_count | 255) - stall_count;
+    if (stall_hold == 0) stall_hold = 256;
+    wait (stall_hold == 0 || failed);
+    wait_drained("stall count with a full low byte");
+    if ((stall_count & 255) != 255)
+      fail($sformatf("stall count %0d has no full low byte", stall_count));
+    check_status("stall count with a full low byte");
+
+    wrap_at = ((stall_count / 65536) + 1) * 65536;
+    marks = '{wrap_at - 700, wrap_at - 6, wrap_at + 400};
+    start = stall_count;
+    varint_list(1, 0, 20, 1, 1, CUT_WHOLE, 8);
+    wait (request_lane.size() == 0);
+    stall_hold = 65636;
+    foreach (marks[i]) begin
+      wait (stall_count >= marks[i] || failed);
+      apply_in_stall($sformatf("stall count near the wrap, mark %0d", marks[i] - wrap_at), value);
+    end
+    wait (stall_hold == 0 || failed);
+    wait_drained("stall wrap");
+    if (stall_count - start != 65636)
+      fail($sformatf("stall wrap: %0d stalls seen at the ports, 65636 driven", stall_count - start));
+    check_status("stall wrap");
+  endtask
+
+  // A status read after a core reset must give the old snapshot until the
+  // post-reset copy lands, then STALLS 0 and COPIES 1, and never go back
+  task automatic classify_status(input logic [7:0] addr, input int value, input int old_value,
+                                 input int new_value, inout bit landed, input string what);
+    if (value == new_value) landed = 1'b1;
+    else if (value != old_value)
+      fail($sformatf("%s: register %02h reads %0d, expected %0d or %0d", what, addr, value, old_value, new_value));
+    else if (landed)
+      fail($sformatf("%s: register %02h back to the old snapshot %0d", what, addr, value));
+  endtask
+
+  task automatic stall_traffic(input int lists);
+    for (int n = 0; n < lists; n++)
+      for (int k = 0; k < 4; k++) varint_list(k, (n + k) % 3, random_range(20, 60), 1, 10, CUT_RANDOM, 100);
+  endtask
+
+  task automatic stalls_core_reset();
+    int old_stalls;
+    int old_copies;
+    int value;
+    int tags[$];
+    int first_after = -1;
+    longint release_rise;
+    bit landed = 1'b0;
+
+    // traffic, then a copy in a stall
+    ready_percent = 50;
+    stall_traffic(12);
+    wait_accepted(60);
+    start_stall(1000000);
+    apply_in_stall("stalls before a core reset", old_stalls);
+    old_copies = copies_expected;
+    if (old_stalls == 0 || old_copies == 1) fail("core reset: old snapshot not told apart from the post-reset one");
+    if (lanes_empty()) fail("core reset came after the traffic had ended");
+    if (!out_hold_valid) fail("core reset came without a stall");
+
+    // old snapshot during the reset
+    core_reset_pulse(8);
+    ring_read(REG_STALLS, value);
+    if (value != old_stalls) fail($sformatf("core reset: STALLS %0d during the reset, expected %0d", value, old_stalls));
+    ring_read(REG_COPIES, value);
+    if (value != old_copies) fail($sformatf("core reset: COPIES %0d during the reset, expected %0d", value, old_copies));
+
+    // STALLS read in every ring cycle across the release. The copy needs
+    // both synchronizers, so the read of the first ring cycle after the
+    // release still gives the old snapshot.
+    for (int i = 0; i < 12; i++) begin
+      int tag;
+      ring_send(frame(OP_READ, 0, REG_STALLS, 0), 1'b0, tag);
+      tags.push_back(tag);
+    end
+    repeat (3) @(negedge ring_clk);
+    core_reset_release();
+    release_rise = ring_rises;
+    stall_hold = 0;
+    wait (ring_result.exists(tags[tags.size() - 1]) || failed);
+    foreach (tags[i]) begin
+      value = int'(ring_result[tags[i]][15:0]);
+      if (first_after < 0 && ring_raise_rise[tags[i]] > release_rise) begin
+        first_after = i;
+        if (value != old_stalls)
+          fail($sformatf("core reset: STALLS %0d in the first ring cycle after the release, expected %0d",
+                         value, old_stalls));
+      end
+      classify_status(REG_STALLS, value, old_stalls, 0, landed, "core reset, reads across the release");
+    end
+    if (first_after < 1) fail("core reset: release not inside the burst of STALLS reads");
+    $display("core reset: read %0d of the burst is the first after the release and gives the old snapshot %0d",
+             first_after, old_stalls);
+
+    // COPIES and STALLS in turn until the post-reset copy lands
+    for (int n = 0; n < 40 && !landed; n++) begin
+      ring_read(REG_COPIES, value);
+      classify_status(REG_COPIES, value, old_copies, 1, landed, "core reset, post-reset copy");
+      ring_read(REG_STALLS, value);
+      classify_status(REG_STALLS, value, old_stalls, 0, landed, "core reset, post-reset copy");
+    end
+    if (!landed) fail("core reset: post-reset copy not seen on the ring");
+    ring_read(REG_STALLS, value);
+    if (value != 0) fail($sformatf("core reset: STALLS %0d after the post-reset copy, expected 0", value));
+    check_copies("post-reset copy");
+    $display("core reset: old snapshot %0d stalls, %0d copies; post-reset copy 0 stalls, 1 copy", old_stalls, old_copies);
+
+    // new traffic and stalls, counted from the reset
+    wait_ready(400);
+    stall_traffic(2);
+    wait_drained("stalls after a core reset", 30000);
+    ready_percent = 100;
+    if (stall_count == 0) fail("no stall after the core reset");
+    check_status("stalls after a core reset");
+  endtask
+
+  task automatic stalls_ring_reset();
+    int old_stalls;
+    int value;
+    int tags[9];
+    int dropped_before;
+    int first_carried = -1;
+
+    // traffic, then a copy in a stall
+    ready_percent = 50;
+    stall_traffic(12);
+    wait_accepted(60);
+    start_stall(1000000);
+    apply_in_stall("stalls before a ring reset", old_stalls);
+    if (old_stalls == 0) fail("ring reset: no stall in the snapshot before it");
+    if (lanes_empty()) fail("ring reset came after the traffic had ended");
+
+    // cleared status from the release on; the first few frames may fall in
+    // the synchronizer's delay and be lost
+    ring_reset_pulse(10);
+    if (!out_hold_valid) fail("ring reset came without a stall");
+    dropped_before = ring_dropped;
+    for (int i = 0; i < 8; i++) ring_send(frame(OP_READ, 0, REG_STALLS, 0), i < 4, tags[i], 0);
+    ring_send(frame(OP_READ, 0, REG_COPIES, 0), 1'b0, tags[8], 0);
+    wait (ring_result.exists(tags[8]) || failed);
+    for (int i = 0; i < 8 && first_carried < 0; i++) if (ring_result.exists(tags[i])) first_carried = i;
+    $display("ring reset: STALLS reads after the release, %0d lost, first carried read %0d gives 0",
+             ring_dropped - dropped_before, first_carried);
+    if (ring_dropped - dropped_before > 3) fail("more than three frames lost after ring reset");
+
+    // the core kept counting through the ring reset
+    stall_hold = 0;
+    wait_drained("stalls after a ring reset", 30000);
+    ready_percent = 100;
+    check_status("stalls since the core reset, after a ring reset");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1875,6 +2274,7 @@
       "ring_reset":   test_ring_reset();
       "ring_config":  test_ring_config();
       "mixed":        test_mixed();
+      "stalls":       test_stalls();
       default:        fail({"unknown run ", test_name});
     endcase
 
