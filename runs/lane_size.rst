..
   ===========================================================================
   lane_size.rst : run record, outline of the lane partition
   ===========================================================================

=====================================
Run record: outline of the lane
=====================================

1 Result
========

The lane's core is 125.388 x 125.550 um (2,322 sites by 465 rows, 15,742
um2), with a 1.08 um margin on every side for a die of 127.548 x 127.710
um. It places at 51.1% and is sized for 54% once routed, at
``VALUES_PER_CYCLE`` = 6.

2 Derivation
============

Utilization counts standard cells, taps and macros over the core. The
synthesized standard-cell area grows by the scan flops, which the floorplan
swaps in, and by repair, hold buffers on the SRAM inputs and the clock tree.
The figures that set the outline are listed below.

=======================================  ===========  ========================================
Item                                     Area (um2)   Source
=======================================  ===========  ========================================
Standard cells, synthesized at SS        4,045        7,322 less the macros
Scan flops (SDFHx1 over DFFHQNx1)        + 424        5,812 flops at 0.0729 um2 each
Repair, hold buffers and clock tree      + 670        15% of the two lines above
Taps and end caps                        + 77         2,624 cells, placed
SRAM macros                              3,277        2 x 8.36 x 28.0, 4 x 16.72 x 42.0
Routed total                             8,493
Core at 54%                              15,728       chosen: 15,742
=======================================  ===========  ========================================

Placement added 5% to the synthesized and scanned cells (4,469 to 4,693 um2
without taps), so about 10 points of the 15% remain for the clock tree and
hold repair. The placed utilization of 51.1% leaves 2.9 points to reach 54%.

3 Runs that decided it
======================

The first outline was taken from the synthesis tool's area figure, which
counts the macros as well. It gave a core of 144.0 x 144.2 um that placed at
34.6%, and the lane was sized again from the standard-cell area alone. That
core of 117.6 x 117.7 um placed at 51.7% with four values a cycle. After
``VALUES_PER_CYCLE`` was set to 6 the same core placed at 59.0%, over the
target, and the lane was sized once more as above.

The runs are compared below. Slack is setup at SS after placement and its
repair, with ideal clocks.

====  ====  ===============  ===========  ========  =========
Run   VPC   Core (um)        Utilization  WNS (ps)  TNS (ps)
====  ====  ===============  ===========  ========  =========
1     4     144.0 x 144.2    34.6%        -20.9     -112
2     4     117.6 x 117.7    51.7%        -1.2      -2.0
3     6     117.6 x 117.7    59.0%        +14.9     0
4     6     125.4 x 125.6    52.0%        -15.8     -135
====  ====  ===============  ===========  ========  =========

The smaller cores timed better because the compaction network and the delta
unit are wire-bound. Run 3 met timing, but at 59% placed it would route above
the target.

4 Open
======

The core is 2,540 um2 (19%) above the first estimate of 13,200 um2 because
of the larger ``VALUES_PER_CYCLE``. At four values a cycle the same
derivation gave 13,845 um2. The cluster outline must take four lanes of 127.5 um. The 15%
growth is an estimate until the lane has been routed, and the outline is to
be checked against the routed utilization before it is frozen.
