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

The figures of the last run (run 13) are listed below. Slack is from the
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
