..
   ===========================================================================
   release.rst : release note of Gometra-VDEC 1.0
   ===========================================================================

==========================
Gometra-VDEC release 1.0
==========================

1 Delivered
===========

Release 1.0 delivers the ``vdec_cluster`` hardened block with its four
``vdec_lane`` partitions, in ASAP7 at 1.0625 GHz, as one repository that
rebuilds every result from its own files with ``make``. It contains the RTL
(frozen at commit ``72ba974``), the testbench and reference model, the
constraints of both modes, the synthesis, floorplan, power grid, scan, clock
tree, routing and ECO scripts, the sign-off configuration, the run records
and the documents. ``make handoff`` builds the views for chip integration,
which ``doc/integration.rst`` lists with how each was made and checked.

2 Verdicts
==========

Both levels pass the installed ``signoff`` command on the layout of run M.
The verdict lines of the runs recorded in ``runs/signoff.csv`` are below.

::

    SIGNOFF PASS vdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

The release bars (``make signoff SIGNOFF_ARGS=--release`` from a fresh clone
with an empty build folder) are recorded in ``runs/README.rst``, section 3.

3 Main figures
==============

The figures below are from those runs.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup at SS, functional         lane +43.8 ps, top +31.7 ps
Hold, worst corner (FF)         lane +5.4 ps, top +3.8 ps
Static IR drop at full load     lane 0.26%, top 1.81%
Full-load power (estimate)      172.1 mW for the cluster
Idle and one-lane ratios        2.7% and 25.8% of full load
Cells at synthesis              lane 25,935, top 29,433
Outlines                        lane 16,289 um2, top 121,510 um2
==============================  ==========================================

4 Known limits and open items
=============================

- The SRAM models are typical only, so every figure that rests on them
  (power, IR drop, paths through the macros) is an estimate.
- Three mutants survive the design's own bench, because no port shows
  them. They are listed with their tests in ``doc/design_review.rst``.
- The top keeps about 2,475 hold buffers on its input ports. They would
  fall with a hold budget at the ports from the chip, which the interface
  does not give.
- The tensor banks' stall figures are derived, not measured.
- The hand-off SPEF is the router's extraction, about 9% above sign-off's
  in wire capacitance, and the timing models are written from it.
