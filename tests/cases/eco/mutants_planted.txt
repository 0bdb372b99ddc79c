# ============================================================================
# mutants_planted.txt : an equivalent mutant listed as killed
# ============================================================================
# Bad input of run_mutants.py: low_full stands for the low byte being 0xFF
# from reset on, so no run can kill this mutant and the script must fail.

bit0_dropped killed
-  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
+  assign stalls_full = low_full && (&stalls[15:8]);
