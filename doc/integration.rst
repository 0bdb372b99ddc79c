..
   ===========================================================================
   integration.rst : notes for the chip integrator
   ===========================================================================

================================
Gometra-VDEC integration notes
================================

1 Block
=======

The cluster is delivered as one hardened block, ``vdec_cluster``, with its
four lane partitions inside. The chip places eight of them between the record
reader (north) and the tensor writer (south). Ports, formats and registers are
given in the Interface specification, and structure, clocking and floorplan in
the Gometra-VDEC cluster specification.

2 Hand-off views
================

The views below are built by ``make handoff`` from the routed cluster into
``build/handoff/``. None of them is committed.

=================================  ==========================================================
View                               Contents
=================================  ==========================================================
``vdec_cluster.gds``               layout, the four lanes and the cells merged
``vdec_cluster.lef``               abstract, signal pins on M4 (west edge) and M5 (north and
                                   south edges), supply pins on M8 and M9
``vdec_cluster_ss.lib``            timing model at SS, and likewise ``_tt`` and ``_ff``
``vdec_cluster.v``                 routed netlist of the top, with scan stitched
``vdec_lane.v``                    routed netlist of the lane
``vdec_cluster.spef``              parasitics of the top, the lanes as macros
``vdec_lane.spef``                 parasitics of the lane, one for each of its four instances
``vdec_cluster.func.sdc``          constraints of the functional mode
``vdec_cluster.scan_shift.sdc``    constraints of the scan shift mode
=================================  ==========================================================

Each timing model was written in a session with only its own corner loaded,
from the functional constraints without the input driving cell and without
derates, so that the fast view carries fast clock-to-output delays and the
chip's own derates apply once. The models carry the cluster's clock insertion
delay and no source latency. The constraint files were written with the
clock tree built, so that each port delay names the register clock pin at
the mean clock arrival as its reference.

3 Clocks and resets
===================

``clk`` (941 ps) and ``ring_clk`` (4 ns) are asynchronous to each other. The
cluster has no clock divider or generated clock. Both resets are asynchronous
inputs, sampled by two flops in their own domains, and must be held low for
at least eight cycles of their clock with that clock running. Either reset
can be applied alone (Interface specification, section 6).

4 Lane-enable timing
====================

Each lane's registers run on a clock gated at the lane's clock pin. The gate
is controlled from inside the cluster. The integrator sees the consequences
listed below.

- A lane's clock starts one cycle after the distributor decides to send it a
  beat. The distributor raises ``lane_clk_en`` one cycle ahead of the lane's
  first beat, so the first beat is never lost and no input cycle is spent on
  the wake-up.
- The enable is captured by a free-running flop at the lane's clock pin and
  then passes through the lane's root clock gate. The path from the
  distributor's register to that flop crosses up to about 350 um of the north
  band and is timed as an ordinary ``clk`` path.
- A lane stays clocked through reset, while any beat, value or record is
  inside it, and for one cycle after it empties. Its clock then stops until
  the next beat.
- With the input idle, every lane clock stops and no SRAM is clocked. Power
  then falls to the top's free-running clock tree, the top's input and output
  registers, and leakage.
- The wake-up costs no throughput, but the current step when four lanes wake
  in one cycle is that of four lane clock trees starting together. The lanes
  normally wake one cycle apart, as beats arrive in turn.

5 Record reader obligations
===========================

The record reader must keep the framing rules of the Interface specification,
section 3. In particular it must never interleave two lists on one lane, and
after a core reset it must send again from its start every list that the reset
cut, because the cluster drops each lane's beats until a restart descriptor.

6 Power
=======

Power figures are measured on the routed netlists with the testbench's
activity. The measured values, with the run that gave them, are in the run
records.
