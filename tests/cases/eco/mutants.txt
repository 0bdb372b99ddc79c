# ============================================================================
# mutants.txt : hand-made mutants of the patched STALLS hold
# ============================================================================
# Each block is a header line, NAME and the expected verdict (killed or
# equivalent), then one or more replacements: the lines taken out of
# rtl/vdec_config_copy.sv ("-") and the lines put in their place ("+").
# The lines of each replacement must stand together, exactly once, in the
# patched file.

no_gate killed
-  assign low_next    = stalls[7:0] + {7'd0, !stalls_full};
+  assign low_next    = stalls[7:0] + 8'd1;
-      if (low_full && !stalls_full) begin
+      if (low_full) begin

low_ungated killed
-  assign low_next    = stalls[7:0] + {7'd0, !stalls_full};
+  assign low_next    = stalls[7:0] + 8'd1;

high_ungated killed
-      if (low_full && !stalls_full) begin
+      if (low_full) begin

carry_inverted killed
-  assign low_next    = stalls[7:0] + {7'd0, !stalls_full};
+  assign low_next    = stalls[7:0] + {7'd0, stalls_full};

full_or_low killed
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = low_full || stalls[0] && (&stalls[15:8]);

full_or_high killed
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = low_full && stalls[0] || (&stalls[15:8]);

high_any killed
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = low_full && stalls[0] && (|stalls[15:8]);

high_upper7 killed
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = low_full && stalls[0] && (&stalls[15:9]);

high_lower7 killed
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = low_full && stalls[0] && (&stalls[14:8]);

full_fe killed
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = (stalls[7:0] == 8'hFE) && (&stalls[15:8]);

full_late killed
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  always_ff @(posedge clk) begin
+    if (!rst_n) stalls_full <= 1'b0;
+    else stalls_full <= low_full && stalls[0] && (&stalls[15:8]);
+  end

low_full_unheld killed
-      low_full    <= (low_next == 8'hFF);
+      low_full    <= (stalls[7:0] == 8'hFE);

low_full_early killed
-      low_full    <= (low_next == 8'hFF);
+      low_full    <= (low_next == 8'hFE);

low_compare equivalent
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = (stalls[7:0] == 8'hFF) && stalls[0] && (&stalls[15:8]);

bit0_dropped equivalent
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = low_full && (&stalls[15:8]);

full_compare equivalent
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = (stalls == 16'hFFFF);
