..
   ===========================================================================
   clock_plan_1_4.rst : release 1.4, clock tree and grid built as planned
   ===========================================================================

===========================================
Release 1.4: clock tree and grid as planned
===========================================

Release 1.4 keeps the function, pins, outlines and 888 ps clock of release
1.3. Its top builds the clock tree and the core grid once, as the
specification's section 16 plans them, the write stage is gated again, and
no stage after the tree changes a clock cell at either level. This record
gives the clock figures of release 1.3 that the plan started from, the runs
that decided it, the sign-off and the comparison with release 1.3.

1 Release 1.3 clock figures
===========================

``make clock-arrivals`` (``scripts/clock_arrivals.py``) was run on the
routed databases of release 1.3 (lane run L1, top run C9) with the flow's
extraction. The table gives the late rise arrival of each sink group at SS
and FF, in ps.

========================  ======  =========================  =========================
Group (top)               Sinks   SS min / mean / max        FF min / mean / max
========================  ======  =========================  =========================
Lane clock pins           4       191.5 / 200.7 / 208.5      122.9 / 129.7 / 135.0
Tensor bank SRAM gates    8       345.7 / 347.6 / 349.7      224.8 / 227.6 / 230.2
Tensor bank SRAM pins     8       418.7 / 422.4 / 426.9      260.9 / 264.3 / 266.8
Queue SRAM gates          2       354.4 / 354.4 / 354.4      233.5 / 233.5 / 233.5
Queue SRAM pins           2       429.9 / 429.9 / 429.9      270.1 / 270.1 / 270.1
Distributor               3,031   411.0 / 430.7 / 452.6      257.4 / 270.2 / 288.1
Descriptor queue          121     430.7 / 438.0 / 448.2      275.8 / 281.9 / 285.6
Drain 0                   2,200   402.4 / 428.4 / 452.2      256.4 / 269.3 / 291.2
Drain 1                   2,200   422.8 / 456.6 / 538.4      265.2 / 285.2 / 339.0
Drain 2                   2,200   414.9 / 448.9 / 500.8      267.0 / 286.2 / 319.6
Drain 3                   2,200   425.8 / 440.0 / 462.3      267.9 / 275.8 / 301.7
Row writer                2       462.9 / 463.0 / 463.2      301.7 / 301.8 / 301.9
Write stage               537     422.2 / 439.4 / 465.2      270.7 / 284.2 / 303.9
Tensor banks, other       791     409.2 / 442.5 / 455.4      259.3 / 283.4 / 291.7
Output assembler          618     414.2 / 444.9 / 469.5      265.8 / 282.4 / 296.7
Ring node (``ring_clk``)  499     220.8 / 224.4 / 233.0      138.5 / 143.1 / 149.5
Config copy               288     426.0 / 433.4 / 444.4      271.7 / 279.1 / 289.6
Clock gates (``clk``)     2,248   187.0 / 387.1 / 472.1      125.3 / 249.6 / 301.7
========================  ======  =========================  =========================

The lane's view adds its own insertion to each lane pin (259.2 ps at SS for
lane 0), so that the lanes' registers come 450.7 to 468.5 ps after ``clk`` at
SS, against the top registers' 430 to 457 ps. Drain 1 spreads over 115.5 ps
at SS, 399 of its flops after 480 ps, behind the routed clock repair's
repeaters. In the lane every unit lies within 231.5 and 252.5 ps at SS, and
the SRAM pins at 288.4 to 295.8 ps, a gate's delay after the registers.

``make clock-tree-diff`` on the same layouts fails at both levels. At the
top 10 clock cells were added after the tree stage, 446 moved (up to
4.75 um), 639 resized and 92 reconnected, by the retune at global route and
the routed clock repair. In the lane 5 cells moved by one site in
legalization and one was resized.

2 Plan
======

The plan is the specification's section 16. Its parts and the run that
decided each are listed below.

==========================================  =============================================
Part                                        Reason and run
==========================================  =============================================
Every clock cell fixed and dont_touch       no later stage may change the tree; lane run
after the tree stage                        L1 moved five; lane run L4 and top run P3
                                            pass ``make clock-tree-diff``
No routed clock repair, no retune at        both changed the tree after its stage in
global route                                release 1.3
Clock nets first, under length bounds,      the global route's detours took 1.3's skew
double spacing above the leaves             from 25 to 131 ps (run C9)
Slew aim 40 ps at SS, 80 um between tree    trunk buffer inputs at 62 to 74 ps at TT with
cells                                       longer wires (run P2)
M5 straps 2.7 um apart from the floorplan   IR of release 1.3's run C6
Write stage behind its own gates            balanced with the drains by the tree builder
                                            in every run (run P1: 405 to 455 ps at SS,
                                            drains 403 to 453 ps)
SRAM gates 40 ps (top) and 30 ps (lane)     hold buffers on the SRAM inputs: banks 195 to
ahead of their writers                      76, queue 45 to 0 (runs P1, P3); lane 240 to
                                            about 20 (lane runs L2, L3)
Small gates below their buffer chains       gates hung high in the tree gave
                                            ``m_axis_tready`` 140 ps less (run P1); an
                                            ICGx1 left driving registers across the die
                                            read 167 ps of slew (run P3), so only chains
                                            with registers within 30 um, gate sized up
Scan segments reordered by clock leaf       shift hold buffers; the pure tree order grew
                                            the scan wire by half and the top overflowed
                                            (run P4), leaves within 1% go by location
Stall counter held by ``m_axis_tready``     its gates' enables 7 ps late, 300 um from the
                                            pin (run P6)
Clock-net slew repaired in the tree stage   leaves of clock gates at 60 to 69 ps at TT
                                            (runs L5, P11E); every clock pin 54 ps or
                                            less (runs L6, P14)
South band under back-to-back banks held    global route overflowed there on new lane
to 35% at global placement                  views (run P13); routed in run P14
==========================================  =============================================

3 Lane
======

The lane keeps the function and abstract of release 1.3. Its flow changes
in four ways: the tree is fixed once its stage ends, each SRAM clock gate
moves up the tree until its SRAM pin comes 30 ps ahead of the registers'
mean, each chain starts at the end of its band nearer its scan input, and
the tree stage repairs its own clock-net slew (section 4.4).
The routed ECO keeps 28 ps of setup in its last hold repair. The runs are
listed below, with setup and hold from the flow's final reports.

====  ==========================================  ========  ========  =======  ================================
Run   Change                                      Setup SS  Hold FF   Hold     Outcome
                                                  (ps)      (ps)      buffers
====  ==========================================  ========  ========  =======  ================================
L1    tree fixed after its stage                  +21.4     +9.4      --       sign-off setup +24.6 ps, below
                                                                               1.3's +28.3 (``scan_in[0]``)
L2    L1, chains start near their scan inputs     +38.8     --        709      SRAM pins 34 ps after their
                                                  (ECO)                        writers: 240 SRAM hold buffers
L3    L2, SRAM gates 30 ps ahead                  +15.2     +8.8      303      the ECO's last hold repair put a
                                                                               second delay cell on
                                                                               ``scan_in[0]``: sign-off +18.2
L4    L3 without L2's chain change, ECO keeps     +33.3     +9.4      282      sign-off +38.0 ps; the tops on
      28 ps                                                                    its views missed setup
L5    L4 with L2's chain change                   +24.7     +8.8      304      first candidate: clock pins up
                                                                               to 67.0 ps at TT
L6    L5 with the tree stage's clock-slew repair  +43.1     +9.4      264      kept: every clock pin 53.6 ps
      (section 4.4)                                                            or less at TT
====  ==========================================  ========  ========  =======  ================================

4 Top
=====

4.1 Runs
--------

Every run builds the tree as planned, with the write stage behind its own
gates. Setup is the flow's final report at SS in the functional mode, hold
its worst at FF, the hold buffers those of ``make hold-classes-cluster``
and the clock-pin slew ``make clock-pin-slew`` at TT, where they were
measured (--: not run). Runs P4 and P10 were stopped at global route.

====  ===========================================  ========  =======  =======  ==========  ================================
Run   Change                                       Setup SS  Hold FF  Hold     Clock pin   Outcome
      (lane views)                                 (ps)      (ps)     buffers  TT (ps)
====  ===========================================  ========  =======  =======  ==========  ================================
P1    plan's tree, grid and routing rule (L1)      +8.9      +8.2     4,607    --          ``m_axis_tready`` into gates
                                                                                           hung high in the tree
P2    P1, chains start near their inputs (L2)      +20.8     --       4,445    76.3        SRAM gates moved onto far
                                                                                           nets; stage 660, lanes 552
P3    SRAM gates 40 ps ahead, lane pin buffers,    +21.6     +8.2     4,122    166.8       gates pushed below chains
      small gates below their chains (L3)                                                  across the stage; stage 719
P4    P3 with pushes within 30 um, SRAM gates      -296.1    --       --       --          scan wire +50%, 2,743 tracks
      isolated, scan by tree order (L3)            (GRT)                                   over, a drain clock at 130 ps
P5    no pushes, stage gates ahead of the drains,  -72.3     +8.3     4,233    --          lane outputs into a drain's gate
      scan by leaf within 1% (L4)                                                          and stall gates
P6    P5 without stage moves and lane buffers,     -7.3      +8.2     --       --          stall counter's gates, 300 um
      pushes within 30 um (L4)                                                             from ``m_axis_tready``
P7    P6 without pushes (L4)                       +0.3      --       4,128    --          same
P10   P6, stall counter held by the pin (L4)       -220.9    --       --       --          stall counter's clock at 511 ps
                                                   (GRT)                                   slew, a pushed gate in the region
P8    P10 on lane run L5                           +29.7     +8.2     5,332    285.6       same gates, 285.6 ps
P11   P8, no pushes of gates held in a region      +34.9     +8.1     4,642    68.9        sign-off hold FF +4.6 ps
P11E  P11, the ECO's last hold repair at 13 ps     +34.9     +12.9    5,253    68.9        first candidate, sign-off
                                                   (+22.5)
P12   P11E with the clock-slew repair (L5)         +19.3     +12.1    5,922    63.5        two trunk pins over 60 ps;
                                                                                           stage 1,905
P13   P12 on lane run L6                           --        --       --       --          global route overflow under
                                                                                           banks 1 and 2
P14   P13, south band held to 35% (L6)             +18.0     +13.1    3,588    51.6        kept, sign-off
====  ===========================================  ========  =======  =======  ==========  ================================

Run P14 is the release layout (section 4.4); its lane views are those of
lane run L6. Run P11E, the first candidate, is run P11's placement, tree
and routing with the routed ECO's last hold repair aimed at 13 ps (section
4.3), on the views of lane run L5. Up to run P11 the setup column gives the
routed ECO's own figure after its repair; the flow's final report
(``6_cluster_func_ss.rpt``, clock group ``clk``) read run P11E at +22.5 ps,
and runs P12 and P14 are given by that report (their ECO's figures were
+19.8 and +49.4 ps).
The runs between P3 and P11 show that the top's timing still moves by tens
of ps with the lane's views and the tree's details: the same flow gave
-72.3 ps (P5) and the stall counter's region alone took -7.3 ps (P6) to
+29.7 ps (P8). The classes that moved were always the same two, the
enables of clock gates fed from far ports or lanes and the drains' paths
into the write stage, and the plan now holds the first by placement.

4.2 Hold buffers by class
-------------------------

``make hold-classes-cluster`` on release 1.3's top (run C9), on the first
candidate (run P11E) and on the release layout (run P14) counts the top's
hold buffers by the class of path that they serve, at FF. Run P11 had 4,642
before the ECO's last repair moved to 13 ps (section 4.3), which added 611:
311 on scan paths, 179 into the write stage, 66 from input ports, 23 on
other register paths, 20 into the tensor banks, 11 from lane pins and 1
into the queue SRAM. The counts follow the placement as much as the tree:
run P12, run P11's placement with run P14's clock-slew repair, had 5,922
(1,905 into the write stage, 1,550 on scan paths).

==========================  =======  =======  =======  =====================================================
Class                       1.3      P11E     P14      Cause
==========================  =======  =======  =======  =====================================================
Input port to register      1,703    2,018    1,964    no input hold budget in the requirements, so each
                                                       input waits for its register's clock from a zero
                                                       minimum delay; the top's registers come 36 to 41 ps
                                                       after the ports' reference at FF; kept, with no
                                                       budget invented
Register to scan input      1,315    1,596    1,032    segments reordered by clock leaf within 1% of
                                                       arrival; the strict tree order cut 1.3's scan class
                                                       to 72 in a trial but grew the scan wire by half and
                                                       overflowed at global route (run P4); the count moves
                                                       with the placement (run P12: 1,550)
Drains to the write stage   --       1,110    414      the stage is gated again and its 90 gates sit at the
                                                       last level, so its registers come after the drains'
                                                       at FF (stage mean 4 to 7 ps after the drains' in run
                                                       P14, 3 to 8 ps in P11E); 328 of its 537 inputs took
                                                       buffers (P11E: 429), with 15.9 ps of delay on average
                                                       (22.2 ps); moving the stage's
                                                       gates up the tree cost the same paths 60 to 300 ps of
                                                       setup (runs P4, P5)
Other register paths        77       40       0        distributor's gearbox stores in run P11E
Register to tensor bank     20       319      148      the SRAM pins do not come 40 ps ahead of the write
                                                       stage: the latest pin came 22.4 ps after the stage's
                                                       mean at SS in run P11E and 6.7 ps after in run P14;
                                                       gates move by whole buffer levels within 10 ps, and
                                                       the isolating buffers add their own delay
Lane pin to register        338      79       0        lanes balanced on their new views
Register to output port     0        64       0        not analysed in run P11E; none in run P14
Register to queue SRAM      30       22       27       queue SRAM 11 to 21 ps ahead of its registers
Input port to scan input    1        5        3        --
Total                       3,484    5,253    3,588
==========================  =======  =======  =======  =====================================================

The cluster carries 4 x 264 + 3,588 = 4,644 hold buffers in release 1.4
(1.3: 5,204; first candidate 4 x 304 + 5,253 = 6,469), within the limit of
8,400 and 44 above the release's aim of 4,600, and the top 788 above its
aim of 2,800, of which the input ports alone take 1,964. Both stand in the
pending list.

4.3 Routed ECO
--------------

Sign-off of run P11 failed one item of ``clocks``: the port register
``u_tensor_banks.meta[387]`` came 47.0 ps after the port registers' mean at
SS, against a limit of 44.4 ps, behind a leaf buffer that drove it alone
from 55 um away. The routed ECO stage now moves such a lone register beside
its leaf buffer, which keeps its place, if it is a port register or comes
more than 35 ps late with 60 ps of setup to spare on its data, and routes
its nets again. Moving every lone register cost a stage register 61 ps of
setup in a trial; with the rule, five registers moved and the flow's
reports gave +26.6 ps of setup at SS and +8.3 ps of hold at FF. No clock
cell changed (``make clock-tree-diff`` passes).

Sign-off of that database read the top's hold at FF as +4.6 ps, below the
release's +5 ps, on the scan input of ``u_tensor_banks.stage_data[176]``
from drain 0, where the flow's extraction read +8.6 ps. Both extractions of
the same routed top were timed in the functional mode at FF: 204 ends lay
below 12 ps in both, and sign-off's read them lower by up to 5.1 ps (median
1.1 ps; 42 ends below 8 ps against none in the flow's). The ECO's last hold
repair on the routed wires (``ECO_HOLD_FINAL``) now aims at 13 ps, the 8 ps
of the earlier repairs and that gap, instead of repairing below 2 ps to
8 ps. Its first round found 744 ends below 13 ps with ``scan_en`` free and
added 606 delay cells, the second 5; setup stayed at +34.9 ps in the flow's
report. This is run P11E, and sign-off then read +9.2 ps of hold at FF
and +31.7 ps of setup at SS.

4.4 Clock-slew repair and the south band (runs L6, P12 to P14)
---------------------------------------------------------------

``make clock-pin-slew`` failed on the first candidate at both levels: 36
top pins up to 68.9 ps at TT and 14 lane pins up to 67.0 ps. Every pin
over 60 ps was a clock gate's clock pin or a tree buffer's input on a
net of clock gates. A gate's clock pin takes 1.5 to 2.2 fF, a register's
0.5 fF, and the tree builder sized the leaves as if for registers: the
worst top net was a BUFx24 leaf whose 20 gates and 2 buffers lay 40 to
50 um from it on either side (127 um of wire, 62 fF), the lane's worst its
four SRAM gates, moved up onto a trunk net 46 to 55 um from its BUFx12f,
and a BUFx12f leaf of 26 gates. The placement's wire estimate at SS read
every one of these pins above 65 ps, and every pin that it read at 60 ps
or less came at 54 ps or less at TT on the routed wires.

The tree stage's own repair (``flow/common/clock_slew.tcl``, before the
tree is fixed) now takes each clock net that the estimate reads above
60 ps at SS, makes its driver one size larger, splits a leaf net whose
driver is already a BUFx24, and gives the gates on a trunk net a buffer of
their own beside the trunk buffer. Two forms were tried in the lane before
that one: splitting trunk nets at their loads' middle left the root gate's
net at 190 ps, and a buffer at the SRAM gates' middle lengthened the trunk
net above by about 50 um (84 ps at SS).

In lane run L6 the repair made 39 drivers larger (37 leaves BUFx12f to
BUFx24) and added 4 buffers; every lane clock pin came at 53.6 ps or less
at TT. The lane's registers came about 4 ps later at SS and FF, and its
SRAM pins 17.7 ps ahead of the registers' mean at SS (first candidate
2.7 ps). On run P11's placement with lane run L5 (run P12) the top's
repair split 4 leaves and made 29 drivers larger, and two trunk pins still
came at 63.5 ps at TT, where the estimate had read them below 60 ps.

The lane's new timing views moved the top's placement (run P13): the
placer filled the south band under the back-to-back bank pairs to 44 and
52% of its rows (run P11: 38 and 42%), 1,932 nets crossed 14 um of it
under banks 1 and 2, and global routing failed on the overflow. In run P14
the band under each back-to-back pair is held to 35% at global placement
by partial blockages, which detailed placement removes, since it would
reject the band's tap and spare cells under them. The placement's wire
length came to 716.3 mm (P11: 712.0 mm, P13: 736.1 mm), global routing
passed with 19.4% of the tracks used, and the repair made 7 drivers
larger. Every top clock pin came at 51.6 ps or less at TT, and ``make
clock-tree-diff`` passes at both levels.

The repair moved some groups out of the windows that the plan gave on the
first candidate's figures (specification, section 16.4), and the windows
were kept: the lane's list sequencer, boundary finder and bank writer reach
168.5, 165.2 and 165.4 ps at FF against 165 ps, the ring node starts at
254.9 ps at SS against 260 ps, and the queue's SRAM pins start at 224.1 ps
at FF against 230 ps. ``make clock-arrivals`` fails on these as on the
leads (section 7).

5 Sign-off
==========

``signoff run --record`` of lane run L6 and of top run P14 in the main
checkout renewed ``runs/signoff.csv``; both then passed under
``--release`` there, with the locked files beside the checkout:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

A first ``--record`` run of the top failed ``levels`` and read 74.4 mW of
full-load power, because the lane's ``--release`` run, started while it
ran, had emptied the lane's sign-off folder that ``levels`` and ``power``
read; it was run again alone. The top's ``--release`` run wrote to a folder
of its own (``build/signoff_release``), so that ``make checks`` could read
the record run's extraction meanwhile.

Top by corner, functional mode (run P14): setup +26.4, +159.2 and
+223.3 ps at SS, TT and FF, hold +23.6, +19.6 and +8.6 ps; scan shift
+4.89 ns at SS. Lane (run L6): setup +44.9, +115.2 and +146.1 ps, hold
+23.0, +15.9 and +8.9 ps; scan shift +5.76 ns. The first candidate (runs
P11E and L5) read +31.7, +147.9 and +211.7 ps of setup and +33.2, +20.2 and
+9.2 ps of hold at the top, and +29.3 ps of setup at SS in the lane. The
top's full-load power by sign-off is 181.5 mW (first candidate 182.2 mW);
each lane's own run reads 26.76 mW (26.53 mW) with its larger leaves.

6 Release 1.3 against release 1.4
=================================

The figures of both releases are listed below, from each release's
sign-off runs and own checks (1.4: lane run L6, top run P14; the first
candidate: lane run L5, top run P11E).

==================================  =====================  =====================  =====================
Figure                              1.3                    1.4 first candidate    1.4
==================================  =====================  =====================  =====================
Setup SS, top / lane                +19.9 / +28.3 ps       +31.7 / +29.3 ps       +26.4 / +44.9 ps
Setup TT, top / lane                +130.3 / +110.1 ps     +147.9 / +108.6 ps     +159.2 / +115.2 ps
Setup FF, top / lane                +189.3 / +155.4 ps     +211.7 / +147.9 ps     +223.3 / +146.1 ps
Hold SS, top / lane                 +30.9 / +27.7 ps       +33.2 / +27.3 ps       +23.6 / +23.0 ps
Hold TT, top / lane                 +19.7 / +15.7 ps       +20.2 / +16.1 ps       +19.6 / +15.9 ps
Hold FF, top / lane                 +7.3 / +9.1 ps         +9.2 / +8.5 ps         +8.6 / +8.9 ps
Clock cells changed after the tree  top 1,187, lane 6      0 at both levels       0 at both levels
Worst clock pin at TT, top / lane   49.5 / 43.0 ps         68.9 / 67.0 ps         51.6 / 53.6 ps
Top registers' clock at SS          402 to 538 ps          392.1 to 453.6 ps      388.5 to 443.0 ps
Lane pins' clock at SS              191.5 to 208.5 ps      185.4 to 208.7 ps      198.3 to 206.7 ps
Hold buffers, top / cluster         3,484 / 5,204          5,253 / 6,469          3,588 / 4,644
Gated flops, cluster                98.16%                 99.57%                 99.57%
IR drop, top / lane                 1.35% / 0.27%          1.34% / 0.27%          1.35% / 0.27%
Full-load power, sign-off           183.2 mW               182.2 mW               181.5 mW
Clock network power, top / lane     12.2 / 5.8 mW          13.6 / 5.5 mW          13.1 / 5.9 mW
Lane utilization, routed            52.98%                 52.91%                 52.94%
SLVT share, cluster                 14.44%                 14.61%                 14.42%
Core-clock chains                   1,872 or 1,873 flops   1,872 or 1,873 flops   1,872 or 1,873 flops
Spare reach, lane / top             23.2 / 26.3 um         23.2 / 26.3 um         23.2 / 26.3 um
==================================  =====================  =====================  =====================

The clock cells changed after the tree stage in release 1.3 are the
comparison's count of added, moved, resized and reconnected cells (10, 446,
639 and 92 at the top). The top's registers' clock range at SS excludes the
ring's. The clock network power is the own power table's (``make
power-table``).

7 Not met and not run
=====================

The pending list (``signoff/pending``) and the README name the targets of
this release that were not met, each after three or more runs at its cause
(section 4): the write stage's hold closed without buffers (414 buffers on
328 of its inputs), and the hold buffers of the top (3,588 against 2,800,
1,964 of them on the input ports) and of the cluster (4,644 against 4,600).
Every clock pin is at 60 ps or less at TT at both levels since runs L6 and
P14 (section 4.4).

The SRAM clock pins miss their planned lead over their writers (review
finding R2). ``make clock-arrivals`` judges the leads that the plan files
give (specification, section 16.4) and fails on both 1.4 levels: at SS the
latest tensor-bank pin comes 6.7 ps after the write stage's mean, the
latest queue pin 11.3 ps ahead of the queue logic's and the lane's latest
SRAM pin 17.7 ps ahead of its registers' mean, against at least 30, 30 and
20 ps (first candidate: 22.4 ps after, 21.4 and 2.7 ps ahead). It fails as
well on four groups that the slew repair moved out of their planned
windows by 0.2 to 5.9 ps (section 4.4); the windows were kept. Both are in
the pending list; no layout was run against them.

The review's findings R1, R3 and R5 to R8 are open (``doc/design_review.rst``,
section 8), and its cases were not run again on runs L6 and P14.
