Release 1.2.1: STALLS holds at 65,535 until a core reset.
RTL, reference model and testbench of release 1.2, changed for the metal-only ECO.
Applied by make to a copy under build/eco/src with patch -p1.

diff -ruN a/model/test_vdec_model.py b/model/test_vdec_model.py
--- a/model/test_vdec_model.py
+++ b/model/test_vdec_model.py
@@ -144,12 +144,19 @@
     assert (result.rows[0].values, result.status()["errors"][2]) == ([], 2)
 
 
-def test_stalls_wrap_and_reset():
+def test_stalls_hold_and_reset():
     decoder = Decoder()
-    for cycle in range(65536 + 100):
+    for cycle in range(65534):
+        decoder.output_cycle(True, False)
+    assert decoder.status()["stalls"] == 65534
+    decoder.output_cycle(True, False)
+    assert decoder.status()["stalls"] == 65535
+    for cycle in range(5000):
         decoder.output_cycle(True, False)
     decoder.output_cycle(True, True)
     decoder.output_cycle(False, False)
-    assert decoder.status()["stalls"] == 100
+    assert decoder.status()["stalls"] == 65535
     decoder.reset()
     assert decoder.status()["stalls"] == 0
+    decoder.output_cycle(True, False)
+    assert decoder.status()["stalls"] == 1
diff -ruN a/model/vdec_model.py b/model/vdec_model.py
--- a/model/vdec_model.py
+++ b/model/vdec_model.py
@@ -218,7 +218,7 @@
     def output_cycle(self, valid, ready):
         """One clk edge of the output port: a row waiting counts a stall."""
         if valid and not ready:
-            self.stalls = (self.stalls + 1) & 0xFFFF
+            self.stalls = min(self.stalls + 1, 0xFFFF)
 
     def run(self, beats):
         for beat in beats:
diff -ruN a/rtl/vdec_config_copy.sv b/rtl/vdec_config_copy.sv
--- a/rtl/vdec_config_copy.sv
+++ b/rtl/vdec_config_copy.sv
@@ -123,17 +123,27 @@
   // ------------------------------------------------------------------------
   // The low byte's carry into the high byte is registered one stall ahead,
   // so that neither half's increment takes more than a byte's carry chain.
+  // From release 1.2.1 the count holds at 65,535. low_full is high exactly
+  // when the low byte is 0xFF, so the count is full with it and the high
+  // byte all ones. A full count adds nothing to the low byte and gives the
+  // high byte no carry. Bit 0 is tested as well, so that a full count
+  // keeps its low byte in every state of the flops.
   logic [15:0] stalls;
   logic        low_full;
+  logic        stalls_full;
+  logic [7:0]  low_next;
+
+  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign low_next    = stalls[7:0] + {7'd0, !stalls_full};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stalls   <= 16'd0;
       low_full <= 1'b0;
     end else if (output_valid && !output_ready) begin
-      stalls[7:0] <= stalls[7:0] + 8'd1;
-      low_full    <= (stalls[7:0] == 8'hFE);
-      if (low_full) begin
+      stalls[7:0] <= low_next;
+      low_full    <= (low_next == 8'hFF);
+      if (low_full && !stalls_full) begin
         stalls[15:8] <= stalls[15:8] + 8'd1;
       end
     end
diff -ruN a/tb/vdec_tb.sv b/tb/vdec_tb.sv
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -206,6 +206,18 @@
   int          stalls_before_edge[EDGE_HISTORY];
   int          copy_window[3];
 
+  // Aimed copy. Once the count reaches aim_count, rows are let through with
+  // no stall until the apply's response is raised, and the stall goes on
+  // from the second clk edge after that ring edge, the first of the window.
+  localparam int AIM_OFF    = 0;
+  localparam int AIM_WAIT   = 1;
+  localparam int AIM_PAUSE  = 2;
+  localparam int AIM_RAISED = 3;
+  int          aim_state = AIM_OFF;
+  int          aim_count = 0;
+  longint      aim_resume = 0;
+  longint      aim_rises = 0;
+
   // Edge order between the clocks. The simulator gives $realtime in whole ns
   // here, too coarse for a 0.941 ns clock, so edges are numbered instead.
   longint      last_clk_rise = 0;
@@ -754,7 +766,18 @@
     if (expect_quiet && m_axis_tvalid) fail("row on m_axis while no traffic was sent");
     if (ready_low_run > 0) ready_now = (cycle % 64'(ready_low_run + ready_high_run)) >= 64'(ready_low_run);
     else ready_now = (ready_percent >= 100) ? 1'b1 : chance(ready_percent);
-    if (stall_hold > 0 && m_axis_tvalid === 1'b1) begin
+    if (aim_state == AIM_WAIT && stall_count >= aim_count) begin
+      aim_state = AIM_PAUSE;
+      aim_rises = ring_rises;
+    end
+    if (aim_state == AIM_PAUSE && ring_rises > aim_rises && ring_out_valid === 1'b1) begin
+      aim_resume = ring_rise_clk_edge + 2;
+      aim_state = AIM_RAISED;
+    end
+    if (aim_state == AIM_RAISED && cycle >= aim_resume) aim_state = AIM_OFF;
+    if (aim_state == AIM_PAUSE || aim_state == AIM_RAISED) begin
+      ready_now = 1'b1;
+    end else if (stall_hold > 0 && m_axis_tvalid === 1'b1) begin
       ready_now = 1'b0;
       stall_hold--;
     end
@@ -870,9 +893,21 @@
     for (int i = 0; i < 3; i++) window[i] = stalls_before_edge[(raise_clk_edge + 2 + i) % EDGE_HISTORY];
   endtask
 
+  // STALLS for a count of stalls, held at 65,535
+  function automatic int stalls_register(input int count);
+    return (count > 65535) ? 65535 : count;
+  endfunction
+
+  function automatic string window_text(input int window[3]);
+    if (stalls_register(window[0]) == stalls_register(window[2]))
+      return $sformatf("%0d", stalls_register(window[0]));
+    return $sformatf("%0d, %0d or %0d", stalls_register(window[0]), stalls_register(window[1]),
+                     stalls_register(window[2]));
+  endfunction
+
   // Snapshot edge (2 to 4) whose count a STALLS value matches, or -1
   function automatic int window_edge(input int value, input int window[3]);
-    for (int i = 0; i < 3; i++) if (value == (window[i] & 32'hFFFF)) return i + 2;
+    for (int i = 0; i < 3; i++) if (value == stalls_register(window[i])) return i + 2;
     return -1;
   endfunction
 
@@ -1027,18 +1062,13 @@
       fail($sformatf("%s: COPIES %0d, expected %0d", what, value, copies_expected));
   endtask
 
-  // STALLS against the window of the last apply; with the output idle the
-  // three counts are equal and the check is exact
+  // STALLS against the window of the last apply; with the output idle, or
+  // all three counts held, the check is exact
   task automatic check_stalls(input string what);
     int value;
     ring_read(REG_STALLS, value);
-    if (window_edge(value, copy_window) < 0) begin
-      if (copy_window[0] == copy_window[2])
-        fail($sformatf("%s: STALLS %0d, expected %0d", what, value, copy_window[0] & 32'hFFFF));
-      else
-        fail($sformatf("%s: STALLS %0d, expected %0d, %0d or %0d", what, value, copy_window[0] & 32'hFFFF,
-                       copy_window[1] & 32'hFFFF, copy_window[2] & 32'hFFFF));
-    end
+    if (window_edge(value, copy_window) < 0)
+      fail($sformatf("%s: STALLS %0d, expected %s", what, value, window_text(copy_window)));
   endtask
 
   task automatic clear_counts();
@@ -1929,9 +1959,10 @@
     stalls_counted();
     copies_in_stall();
     merged_applies_in_stall();
-    stall_wrap();
+    stalls_held(65535, 5000);
     stalls_core_reset();
     stalls_ring_reset();
+    stalls_held(65536, 1000);
     ready_percent = 100;
   endtask
 
@@ -1952,8 +1983,7 @@
     ring_read(REG_STALLS, value);
     edge_number = window_edge(value, copy_window);
     if (edge_number < 0)
-      fail($sformatf("%s: STALLS %0d, expected %0d, %0d or %0d", what, value, copy_window[0] & 32'hFFFF,
-                     copy_window[1] & 32'hFFFF, copy_window[2] & 32'hFFFF));
+      fail($sformatf("%s: STALLS %0d, expected %s", what, value, window_text(copy_window)));
     $display("%s: STALLS %0d, snapshot at clk edge %0d after the response", what, value, edge_number);
   endtask
 
@@ -2054,14 +2084,12 @@
         merged++;
         edge_number = window_edge(value, first_window);
         if (edge_number < 0)
-          fail($sformatf("%s, merged: STALLS %0d, expected %0d, %0d or %0d", what, value,
-                         first_window[0] & 32'hFFFF, first_window[1] & 32'hFFFF, first_window[2] & 32'hFFFF));
+          fail($sformatf("%s, merged: STALLS %0d, expected %s", what, value, window_text(first_window)));
         if (first_window[2] - first_window[0] != 2) fail($sformatf("%s: output not stalled through the window", what));
       end else if (copies == copies_expected + 2) begin
         edge_number = window_edge(value, second_window);
         if (edge_number < 0)
-          fail($sformatf("%s, two copies: STALLS %0d, expected %0d, %0d or %0d", what, value,
-                         second_window[0] & 32'hFFFF, second_window[1] & 32'hFFFF, second_window[2] & 32'hFFFF));
+          fail($sformatf("%s, two copies: STALLS %0d, expected %s", what, value, window_text(second_window)));
         if (second_window[2] - second_window[0] != 2) fail($sformatf("%s: output not stalled through the window", what));
       end else begin
         fail($sformatf("%s: COPIES %0d, expected %0d or %0d", what, copies, copies_expected + 1, copies_expected + 2));
@@ -2079,13 +2107,49 @@
     check_status("after merged applies");
   endtask
 
-  // More than 65,536 stalls on one held row, with copies before, across and
-  // after the wrap of the 16-bit count
-  task automatic stall_wrap();
-    int wrap_at;
-    int marks[3];
+  // A copy whose window holds counts middle - 1, middle and middle + 1, in a
+  // stall with rows queued behind the held one. With ideal clocks the
+  // snapshot edge is the middle one.
+  task automatic aimed_copy(input string what, input int middle, output int value);
+    int tag;
+    int edge_number;
+    if (stall_count >= middle - 1 || ring_tx_frame.size() != 0 || ring_wait_expect.size() != 0) begin
+      fail($sformatf("%s: copy aimed at %0d with %0d stalls counted or the ring busy", what, middle, stall_count));
+      return;
+    end
+    aim_count = middle - 1;
+    aim_state = AIM_WAIT;
+    wait (aim_state == AIM_PAUSE || failed);
+    ring_send(frame(OP_APPLY, 0, 8'h00, 0), 1'b0, tag);
+    wait (ring_result.exists(tag) || failed);
+    copies_expected++;
+    repeat (64) @(negedge ring_clk);
+    snapshot_window(ring_raise_clk_edge[tag], copy_window);
+    core_ctrl = ring_ctrl;
+    core_limit = ring_limit;
+    if (aim_state != AIM_OFF || aim_resume != ring_raise_clk_edge[tag] + 2 ||
+        copy_window[0] != middle - 1 || copy_window[1] != middle || copy_window[2] != middle + 1)
+      fail($sformatf("%s: window %0d, %0d, %0d, aimed at %0d", what, copy_window[0], copy_window[1],
+                     copy_window[2], middle));
+    check_copies(what);
+    ring_read(REG_STALLS, value);
+    edge_number = window_edge(value, copy_window);
+    if (edge_number < 0)
+      fail($sformatf("%s: STALLS %0d, expected %s", what, value, window_text(copy_window)));
+    $display("%s: STALLS %0d, window %0d to %0d, snapshot at clk edge %0d after the response", what, value,
+             copy_window[0], copy_window[2], edge_number);
+  endtask
+
+  // A stall across 65,535 and on for some thousand cycles, with one copy
+  // aimed at the edges where the count reaches the hold, and copies before
+  // it and while held. The count must then read 65,535 until a core reset.
+  task automatic stalls_held(input int middle, input int past);
+    int marks[2];
     int start;
+    int planned;
     int value;
+    int again;
+    logic [31:0] response;
 
     // A count whose low byte is 0xFF, read with the output idle, where the
     // carry into the high byte is due on the next stall
@@ -2099,21 +2163,32 @@
       fail($sformatf("stall count %0d has no full low byte", stall_count));
     check_status("stall count with a full low byte");
 
-    wrap_at = ((stall_count / 65536) + 1) * 65536;
-    marks = '{wrap_at - 700, wrap_at - 6, wrap_at + 400};
+    // 40 rows queued, of which the aimed copy lets a few through
+    marks = '{65535 - 700, 65535 + past / 2};
     start = stall_count;
-    varint_list(1, 0, 20, 1, 1, CUT_WHOLE, 8);
+    planned = 65535 + past - stall_count;
+    varint_list(1, 0, 320, 1, 1, CUT_WHOLE, 8);
     wait (request_lane.size() == 0);
-    stall_hold = 65636;
-    foreach (marks[i]) begin
-      wait (stall_count >= marks[i] || failed);
-      apply_in_stall($sformatf("stall count near the wrap, mark %0d", marks[i] - wrap_at), value);
-    end
+    stall_hold = planned;
+    wait (stall_count >= marks[0] || failed);
+    apply_in_stall("stall count 700 below the hold", value);
+    aimed_copy($sformatf("copy aimed at count %0d", middle), middle, value);
+    wait (stall_count >= marks[1] || failed);
+    apply_in_stall($sformatf("stall count %0d past the hold", stall_count - 65535), value);
+    if (value != 65535) fail($sformatf("STALLS %0d while held, expected 65535", value));
     wait (stall_hold == 0 || failed);
-    wait_drained("stall wrap");
-    if (stall_count - start != 65636)
-      fail($sformatf("stall wrap: %0d stalls seen at the ports, 65636 driven", stall_count - start));
-    check_status("stall wrap");
+    wait_drained("stall hold");
+    if (stall_count - start != planned)
+      fail($sformatf("stall hold: %0d stalls seen at the ports, %0d driven", stall_count - start, planned));
+    check_status("stall hold");
+    ring_read(REG_STALLS, value);
+    if (value != 65535) fail($sformatf("stall hold: STALLS %0d with the output idle, expected 65535", value));
+
+    // writes to a held STALLS are ignored
+    ring_transfer(frame(OP_WRITE, 0, REG_STALLS, 0), response);
+    if (int'(response[15:0]) != 65535) fail("write response of a held STALLS is not 65535");
+    ring_read(REG_STALLS, again);
+    if (again != 65535) fail("write to a held STALLS was not ignored");
   endtask
 
   // A status read after a core reset must give the old snapshot until the
