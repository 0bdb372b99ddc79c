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
again with the lane's routed views, whose configuration, status and scan
pins now lie on the north edge (commit ``1d834cb``), then given its clock
tree, repaired at SS and FF, routed on M2 to M7 and finished with filler
cells, a DEF and a GDS with the lane's GDS merged in. Each stage saves its
database and runs again only when the content of its inputs changes (``make
cts-cluster`` to ``make gds-cluster``, and ``make handoff``).

The figures of the last run (run 10) are listed below. Slack is from the
flow's report on extracted wires, one corner and mode a session.

==================================  ================================================
Figure                              Value
==================================  ================================================
Die                                 758.916 x 160.110 um
Cells, routed                       66,056 (14,094 registers, 2,260 clock gates)
Clock buffers, hold buffers         2,910, 16,335
clk tree latency at SS              225 to 591 ps, lanes' pins earliest
Setup WNS, TNS, func, SS            -684.4 ps, -8,855 ps
  of which functional paths         -35.1 ps (SRAM write data)
Setup WNS, func, TT and FF          -287.5 ps, -126.0 ps (scan ports only)
Hold WHS, SS, TT, FF                +7.4 ps, +1.8 ps, -5.8 ps
Scan shift setup                    met at every corner (+4.49 ns at SS)
Global route overflow               none over the tracks, 3,324 edges over the
                                    adjusted capacity
Router violations, antenna          0, none found (the kit has no rules)
==================================  ================================================

The routed top is shown in ``cluster_routed.png``.

2 Clock tree
============

``clk`` is built from the north centre with a skew bound of 30 ps and clock
wires estimated on M5. The tree builder balances the four lane clock pins
against the insertion delay in the lane's timing view (240 to 330 ps at
SS), so the lane pins come first (about 225 ps) and the top's registers
follow at about 600 ps. The SRAM clock pins are taken off before the tree,
their clock gates moved onto the pins and made ICGx5, and the pins put back
after it, as in the lane. ``ring_clk`` gets a tree of its own in the west
strip (50 buffers, 2.4 ps of skew). Sign-off's ``clocks`` check passed on
run 8.

3 Repair
========

The budget file leaves ``scan_en`` free. Run 8 repaired with ``scan_en``
held at 0 and then at 1 by case analysis. With the enable at 1 the timer
passes no edge through the ICGs, the hold repair saw the wrong clocks, and
the SRAM write data took chains of hold buffers (164 ps on one path):

::

    Startpoint: g_lane[2].u_drain.slot_busy[1]$_DFF_P_
    Endpoint: u_tensor_banks.g_group[1].g_bank[2].u_bank.u_macro
      41.1 1325.8 v hold40857/Y (BUFx4_ASAP7_75t_R)   (4 in a row)
                            -189.7   slack (VIOLATED)

Since run 9 the enable stays free and only the paths from ``scan_en`` are
false in the repair session, so the shift paths are repaired with the clock
gates open. The scan-port paths through the lanes and the ``rst_n`` path
still steered setup repair, which goes by the worst end. Since run 10 their
setup is left out of the repair session (sign-off still times them), and
the functional paths came to within 35 ps:

====  ======================================  ========  =========  ==========  =======
Run   Change                                  WNS SS    TNS SS     Functional  WHS FF
                                              (ps)      (ps)       worst (ps)  (ps)
====  ======================================  ========  =========  ==========  =======
8     ``scan_en`` held at 0, then 1           -318.2    -21,177    -189.7      -13.5
9     ``scan_en`` free, its paths false       -265.8    -33,959    -190 (a)    -2.1
10    unreachable ends out of setup repair    -684.4    -8,855     -35.1       -5.8
====  ======================================  ========  =========  ==========  =======

(a) SRAM write data, as in run 8. In run 10 the scan-port paths were left
unbuffered, hence the larger WNS. Repairing them in a second pass after the
functional paths is the next step.

4 Paths no layout meets
=======================

The scan ports lie on the west edge and feed the lanes' chains without a
register at the top. In the functional mode they keep the 424 and 376 ps
budgets from the mean arrival, and the lane's model asks about 310 ps from
its scan pin to the first chain flop, so about 170 ps remain for the wire.
Lanes 1 to 3 stand 250 to 650 um away. Sign-off on run 8 read:

::

    fail setup/func/SS: -0.3384 ns, scan_in[15] to u_lane3/scan_in[3]
    fail output_setup/func/SS: -0.17657 ns, u_lane3/scan_out[3] to scan_out[15]

``rst_n`` has 424 ps of input delay from the mean arrival and a bound of
941 ps that ignores clock latency. Once the tree stands, the reference pin's
latency (about 580 ps) is added to the input delay, so the path misses by
about 150 ps whatever its wires. Both need a change of RTL or constraints:
a register per chain at the top beside the ports, and a bound on ``rst_n``
that counts from the pin.

5 Sign-off
==========

A run of every check but the function, logic and deck groups on run 8 gave
the lines below (crossings had no entries then).

::

    PASS  placement, grid, macros, electrical, parasitics, corners, routing
    PASS  exceptions, clocks, constrained, sdc
    FAIL  crossings    1 of 2 items passed
    FAIL  slack        30 of 36 items passed
    SIGNOFF FAIL vdec_cluster (not signed off): 11 passed; failed: crossings, slack

The whole run on run 10 was started last and its verdict is not in this
record.

6 Not checked
=============

The crossing entries, power, drop, DRC, LVS and the lane's levels check
were not yet judged on a finished sign-off run. Flat timing across the
hierarchy was not run.
