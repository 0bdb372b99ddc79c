..
   ===========================================================================
   cluster_route.rst : run record, cluster top clock tree, routing, sign-off
   ===========================================================================

===================================================
Run record: cluster top clock tree and routing
===================================================

1 Result
========

The top (RTL of commit ``72ba974``, 29,433 cells at synthesis) was placed
with the lane's routed views, given its clock tree, repaired at SS and FF,
routed on M2 to M7, mended by an ECO stage on the routed database, and
finished with filler cells, a DEF and a GDS with the lane's GDS merged in.
Each stage saves its database and runs again only when the content of its
inputs changes (``make cts-cluster``, ``grt-cluster``, ``route-cluster``,
which includes ``eco-cluster``, then ``gds-cluster`` and ``make handoff``).

The figures of run 13 are listed below. The layout that is signed off now is
that of run M, whose figures are in section 6. Slack is from the
flow's report on extracted wires, one corner and mode a session; sign-off's
own figures are in section 5.

==================================  ================================================
Figure                              Value
==================================  ================================================
Die                                 758.916 x 160.110 um (121,510 um2)
Cells, routed                       64,202 placed (14,094 registers)
Hold buffers                        15,513 before the ECO, 89 of them removed by it
clk tree latency at SS              about 225 ps at the lanes' pins, 528 ps mean at
                                    the registers
Setup WNS, TNS, func, SS            +5.3 ps, 0
Setup WNS, func, TT and FF          +160.6 ps, +244.2 ps
Hold WHS, SS, TT, FF                +28.5 ps, +13.4 ps, +3.5 ps
Scan shift setup                    +4.47 ns at SS
Global route overflow               none over the tracks, 3,885 edges over the
                                    adjusted capacity
Router violations, antenna          0 after the route and after the ECO; none found
                                    (the kit has no antenna rules)
==================================  ================================================

The routed top is shown in ``cluster_routed.png``.

2 Clock tree
============

``clk`` is built from the north centre with a skew bound of 30 ps and clock
wires estimated on M5. The tree builder balances the four lane clock pins
against the insertion delay in the lane's timing view (240 to 330 ps at
SS), so the lane pins come first (about 225 ps) and the top's registers
follow. The SRAM clock pins are taken off before the tree, their clock
gates moved onto the pins and made ICGx5, and the pins put back after it,
as in the lane. ``ring_clk`` gets a tree of its own in the west strip.
Sign-off's ``clocks`` check passed on runs 8, 12 and 13.

3 Repair and ECO
================

The budget file leaves ``scan_en`` free. Run 8 repaired with ``scan_en``
held at 0 and then at 1 by case analysis. With the enable at 1 the timer
passes no edge through the ICGs, the hold repair saw the wrong clocks, and
the SRAM write data took chains of hold buffers (164 ps on one path).
Since run 9 the enable stays free and only the paths from ``scan_en`` are
false in the repair session, so the shift paths are repaired with the clock
gates open. Since run 10 the lanes' scan paths are left out of setup repair
in that session, since only the shift mode uses them.

Run 11 gated each lane chain with ``scan_en`` at the top (section 4) and
counted ``rst_n``'s budget from the clock edge. The functional paths then
missed only at the tensor banks' write data, by up to 50.9 ps at SS. The
hold repair at global route had put chains of hold buffers in front of
those pins, which on the routed wires keep 70 to 120 ps of hold slack:

::

    Startpoint: g_lane[1].u_drain.out_select$_DFF_P_
    Endpoint: u_tensor_banks.g_group[0].g_bank[3].u_bank.u_macro
     ... hold11310 .. hold11313, rebuffer5748, hold31082 (104.8 ps), hold31083
      1488.7   data arrival time
      1448.1   data required time
       -40.6   slack (VIOLATED)
    same pin, hold at FF: +94.4 ps

Runs 12 and 13 add the ECO stage (``flow/cluster/eco.tcl``) on the routed
database: it extracts the routed wires, takes hold buffers off the paths
that miss setup, from the endpoint back, as long as the hold slack through
each buffer stays above the flow's hold margin plus 5 ps once its delay is
gone, then lets setup repair size the logic ahead of the rest and hold
repair mend only ends that it made miss, and routes the changed nets again.
Run 13 also puts a buffer back on each port net that setup repair had left
meeting a gate directly (12 scan ports), which sign-off's electrical check
failed on run 12.

====  ==============================================  ========  =========  =======
Run   Change                                          WNS SS    TNS SS     WHS FF
                                                      (ps)      (ps)       (ps)
====  ==============================================  ========  =========  =======
8     ``scan_en`` held at 0, then 1                   -318.2    -21,177    -13.5
9     ``scan_en`` free, its paths false               -265.8    -33,959    -2.1
10    lanes' scan paths out of setup repair           -684.4    -8,855     -5.8
11    scan gates at the top, ``rst_n`` from the edge  -50.9     -962       +3.5
12    ECO: 89 hold buffers off, 11 cells resized      +4.9      0          +3.5
13    ECO: and buffers on 12 bare ports               +5.3      0          +3.5
====  ==============================================  ========  =========  =======

The ECO's own log of run 13 (``5_2_eco.log``):

::

    [INFO FLW-0980] eco: 89 hold buffers removed, setup -50.9 to -12.7 ps, 4.2 ps after repair; hold worst 3.5 ps
    [INFO FLW-0982] eco: buffers put back on 12 ports: {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_out[0]} ... {scan_out[7]}
    [INFO DRT-0199]   Number of violations = 0.

4 Scan ports and rst_n
======================

The scan ports lie on the west edge. Up to run 10 they fed the lanes'
chains without a gate at the top, so in the functional mode they kept the
424 and 376 ps budgets from the mean arrival across 250 to 650 um of wire.
Sign-off on run 10 read -616 ps (``scan_in[14]`` to ``u_lane3/scan_in[2]``)
and -597 ps (``u_lane3/scan_out`` to a port). Since run 11 each lane chain
passes an AND gate with ``scan_en`` on its way in and out, added where the
chains are stitched (``flow/cluster/scan_chains.tcl``). With ``scan_en`` at
0 the lane sees the constant 0 that the RTL gives it and the port reads 0,
so these are no longer functional paths, and sign-off's equivalence of the
lanes' scan inputs holds. The shift simulation passes through the gates
(section 5).

``rst_n`` had 424 ps of input delay from the mean arrival and a bound of
941 ps that ignores clock latency; with the tree standing, the reference
pin's latency was added to the pin's arrival only, and the path missed by
about 150 ps. Its input delay now counts from the clock's edge; run 13
reads +401 ps on it.

5 Sign-off
==========

The whole run on run 12 failed only ``electrical`` (12 scan ports without a
buffer); every other check passed:

::

    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed     (1.62% at full load)
    PASS  drc          3 of 3 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[4], ...
    SIGNOFF FAIL vdec_cluster (not signed off): 28 passed; failed: electrical

The whole run on run 13 (``make signoff-cluster``, figures recorded in
``signoff.csv``) passed every check:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS vdec_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ================================================
Sign-off figure, run 13             Value
==================================  ================================================
Setup, func, SS / TT / FF           +7.3 ps / +166.3 ps / +245.5 ps
Hold, func, SS / TT / FF            +28.3 ps / +13.4 ps / +3.4 ps
Setup, scan_shift, SS / FF          +4.51 ns / +5.24 ns
Hold, scan_shift, SS / FF           +28.3 ps / +3.4 ps
Clock latency, skew (clk)           528 ps mean, 97 ps
Static IR drop                      1.62% (limit 2.0%)
Power, full-load workload           175.2 mW (lanes at 26.2 mW each)
DRC, router violations              0, 0
Coverage, lines and branches        100%, 99.7%
Mutants killed, all and control     90%, 90%
==================================  ================================================

The project's own checks on the routed netlists of both levels (``make
structure-final``): 21 chains shift end to end (lanes' 1,453 flops each, the
top's 3,406 and 469), 99.57% of the cluster's flops behind clock gates,
SLVT 9.67% of the cluster's cells (top 17.59%, lane 5.69%), and no control
output unknown after both resets at gate level.

6 Hold buffers and clock latency
================================

Run 13 signed off with 15,513 hold buffers against 14,094 registers, a
quarter of the top's placed cells, where the lane has about 0.4 a register.
Its setup margin at SS (+7.3 ps) came only after the ECO took hold buffers
back off the tensor banks' write data. Runs A to M below found the classes
of these buffers, mended each at its cause where one could be changed, and
took off the buffers that the routed wires showed no path needs.

6.1 Classes before
------------------

``make hold-classes-cluster`` (``scripts/hold_classes.py``) times the
routed top at SS and at FF, finds the worst hold path through each hold
buffer and sums the buffers by the class of that path's start and end. The
clock arrivals are the path's own, the launch taken early and the capture
late, in ps. Run 13, the layout of commit ``f7d34c3``, gave the table
below.

============  ============  =======  ===========  ===========  ==========  ==========
Start         End           Buffers  Launch, FF   Capture, FF  Launch, SS  Capture, SS
============  ============  =======  ===========  ===========  ==========  ==========
register      scan input    5,412    357.4        382.9        573.1       581.2
input port    register      3,667    322.1        364.9        487.9       556.6
register      tensor bank   2,653    353.0        396.3        568.8       620.7
lane output   register      2,575    314.0        366.4        547.2       561.6
register      register      936      355.4        390.5        559.8       587.0
register      queue         200      356.9        402.6        561.7       629.2
other                       64
============  ============  =======  ===========  ===========  ==========  ==========

The causes, read from the paths of each class:

- Scan shift. Chains were stitched by location alone, so a shift went from
  one clock gate's branch to another's at nearly every step. Launch and
  capture then share only the trunk, and the 5% derates on the rest of a
  330 ps tree at FF, with the skew between gates, exceed the flop's short
  clock-to-output.
- Input ports. The budgets count from the mean arrival with a minimum input
  delay of 0. A port path gets no credit for a shared clock path, so the
  reference is launched early and the capture flop late: 43 ps apart at FF
  on a tree of about 330 ps, to which the 8 ps of hold uncertainty and the
  flow's 15 ps margin are added.
- Lane outputs. The lane's own tree is RVT and the top's SLVT. From SS to
  FF the lane's insertion falls to 0.53 of itself and the top's to 0.65, so
  a tree balanced at SS clocks the top's registers about 50 ps after the
  lanes' at FF.
- Tensor banks and queue. The SRAMs need 50 ps of hold at every corner, and
  their gates hang below a leaf of the register tree, so they are clocked
  30 to 45 ps after the flops that write them.
- All classes. The repairs after the tree and at global route judge hold on
  estimated wires and clock arrivals. After routing, the branches to the
  drains' row slots came out up to 90 ps after the mean at SS, and many
  chains kept far more slack than they needed, such as twelve buffers
  behind a lane output that kept 102.8 ps of hold at FF:

::

    Startpoint: u_lane1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_drain.fifo_data[966]$_DFFE_PP_
     202.66  303.96 v u_lane1/drain_data[70] (vdec_lane)
      15.52  319.48 v hold19458/Y (BUFx2_ASAP7_75t_R)
      ...    (ten more hold buffers)
      17.04  462.28 v hold35127/Y (BUFx2_ASAP7_75t_R)
     102.85   slack (MET)

6.2 Runs
--------

Each run starts from the stage that it changes. Setup is the flow's report
at SS in the functional mode, hold its worst at FF, both on the routed top's
extraction.

====  ============================================  =========  =========  ==========  ==================
Run   Change                                        Setup, SS  Hold, FF   Hold        Outcome
                                                    (ps)       (ps)       buffers
====  ============================================  =========  =========  ==========  ==================
A     RVT tree, SRAM gates 110 to 130 ps up the     -130.8     --         --          stopped at global
      tree, scan chains by clock gate               (global                           route
                                                    route)
B     SRAM gates 45 to 80 ps up the tree            -195.6     --         --          stopped at global
                                                    (global                           route
                                                    route)
C     RVT tree alone                                -865       -93.8      --          stopped at global
                                                    (global    (global                route
                                                    route)     route)
D     run 13's tree, scan chains by clock gate      -19.6      -10.7      15,450      kept the chains
E     D, tree evened out on the global route        +6.4       0.0        13,025      kept
F     E with the RVT tree                           --         --         --          global route
                                                                                      overflowed
G     E, ECO takes off buffers no path needs        +6.8       0.0        10,167      kept
      (20 ps kept at SS delay)
H     G, ECO hold repair to 4 ps                    +6.8       +4.3       10,176      kept
I     H, 8 ps kept by the buffer removal            +6.2       +4.1       8,765       kept
J     I with a flow hold margin of 8 ps             -8.4       +4.1       11,534      rejected
K     I, each corner judged with its own delay      +16.2      -3.5       6,138       kept
L     K, hold repaired again on the rerouted wires  +16.3      +3.9       6,150       kept
M     L, that repair to 8 ps                        +15.9      +6.7       6,188       signed off
====  ============================================  =========  =========  ==========  ==================

Runs A and B moved the SRAM gates up the tree. The write data into the
banks come from the drains' state through the row select, about 850 ps of
logic at SS, and with the SRAM clocked 110 to 130 ps earlier they missed
by 130.8 ps at global route:

::

    Startpoint: g_lane[3].u_drain.slot_busy[0]$_DFF_P_
    Endpoint: u_tensor_banks.g_group[1].g_bank[3].u_bank.u_macro
      739.6  739.6   clock network delay (propagated)
     1581.3          data arrival time (wd_in[14])
      570.4 1511.4   clock network delay (propagated)
     -130.8   slack (VIOLATED)

The gates therefore stay below their leaves. Runs C and F built the top's
tree of RVT buffers, as the lane's is, so that both scale alike between
corners. The lanes' pins were then reached at 260 ps instead of 150 ps and
the registers at up to 617 ps, the drains' row slots came out 170 ps after
the banks at global route, and run F's repairs (14,562 buffers) overflowed
the south band (``GRT-0232``). The tree stays SLVT.

Run D stitches each chain through one clock gate's flops at a time
(``SCAN_ORDER = gate``, ``flow/common/scan_stitch.tcl``), which cut the
shift class from 5,412 buffers to 1,657. Run E evens out the tree on the
global route's wires before the repairs there (``repair_clock_tree`` in
``flow/cluster/grt_post.tcl``), which took the tree's skew from 241 to
204 ps by the tree builder's measure, with derates, and the worst setup at
global route from -218 to -67 ps. Runs G to M extend the ECO stage
(``flow/cluster/eco.tcl``). It now takes off every hold buffer with one
load whose worst hold path keeps 8 ps at each corner once that corner's
delay of the buffer is gone (6,899 in run M), routes the changed nets,
extracts them again and repairs hold where an end fell below 8 ps (28
buffers in run M). Run J lowered the flow's hold margin from 15 to 8 ps;
the repairs at global route then took a different course, and the run ended
with more buffers and a setup miss, so the margin stays at 15 ps.

6.3 Classes after
-----------------

Run M (``make hold-classes-cluster``) gave the table below.

============  ============  =======  ===========  ===========  ==========  ==========
Start         End           Buffers  Launch, FF   Capture, FF  Launch, SS  Capture, SS
============  ============  =======  ===========  ===========  ==========  ==========
input port    register      2,475    308.8        349.7        477.9       539.0
register      tensor bank   1,505    348.6        380.0        564.5       592.8
lane output   register      876      312.4        358.7        547.4       558.4
register      scan input    780      350.8        387.1        566.9       588.8
register      output port   414      345.5        360.3        557.8       558.3
register      queue         117      339.7        380.9        541.3       601.0
other                       21
============  ============  =======  ===========  ===========  ==========  ==========

That is 6,188 buffers, 0.44 a register against the lane's 0.38. The
routed top missed setup by 18.5 ps at SS before its ECO. The ECO took 3
hold buffers off failing paths (89 in run 13), and setup repair by sizing
closed it to +7.5 ps; the buffers that no path needs then gave the rest of
the final +15.9 ps. The classes that remain cannot go lower without a
change outside the top's layout:

- Input ports (2,475, about four a port bit). The 41 ps between launch and
  capture at FF is the derate on the tree, which the port paths cannot
  share, and it shrinks only with a shorter tree, that is with a smaller
  insertion delay inside the lanes, to which the top's registers are
  balanced. A hold budget from the chip (a minimum input delay above 0)
  would also remove them; the interface gives none.
- Tensor banks and queue (1,622). The SRAMs' 50 ps of hold and their
  gates below a leaf remain, since runs A and B showed that the write data
  have no setup to give for an earlier SRAM clock.
- Lane outputs (876). The 46 ps at FF is the difference in scaling between
  the lanes' RVT trees and the top's SLVT tree. An RVT tree at the top
  (runs C and F) costs more than it saves, and an SLVT tree in the lanes
  would change the signed-off lane.
- Scan shift (780). The shifts from the last flop of one gate's run to the
  first of the next gate's, where the two clock paths part at the trunk.
- Output ports (414). The last buffer before each output stays, since every
  port that switches must meet a buffer, and the ECO leaves port nets alone.

The clock tree's mean arrival at the registers is 520 ps at SS (528 ps in
run 13) with a skew of 137 ps by sign-off's ``clocks`` figure (97 ps in run
13); the lanes' pins are reached at about 150 ps and the lanes' own
insertion of 256 to 352 ps sets the rest. Sign-off on run M reads setup
+31.7 ps at SS and hold +3.8 ps at FF in the functional mode (``signoff run
--only slack``), against +7.3 ps and +3.4 ps on run 13.

The whole sign-off of run M (``make signoff-cluster`` with ``--record``)
gave the figures below, against those of run 13.

==================================  ==============  ==============
Sign-off figure                     Run 13          Run M
==================================  ==============  ==============
Setup, func, SS / TT / FF (ps)      +7.3 / +166.3   +31.7 / +199.3
                                    / +245.5        / +261.2
Hold, func, SS / TT / FF (ps)       +28.3 / +13.4   +25.3 / +15.3
                                    / +3.4          / +3.8
Placed cells                        64,202          54,454
Hold buffers                        15,513          6,188
Clock mean arrival, skew (SS)       528 ps, 97 ps   520 ps, 137 ps
Static IR drop                      1.62%           1.81%
Full-load power (cluster)           175.2 mW        172.1 mW
Clock tree power of the top         --              9.5 mW
==================================  ==============  ==============

The skew grew with the retuning on the global route's wires, which evens
out setup and hold slack rather than the arrivals alone; sign-off's
``clocks`` check passes it. The IR drop rose with the new cell placement
and stays within the top's 2.0%.

::

    SIGNOFF PASS vdec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

