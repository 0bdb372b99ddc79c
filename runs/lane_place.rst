..
   ===========================================================================
   lane_place.rst : run record, lane placement at 941 ps
   ===========================================================================

=======================================
Run record: lane placement at 941 ps
=======================================

1 Result
========

The lane (``VALUES_PER_CYCLE`` = 6) was synthesized at SS, given scan
flops, four location-ordered chains, its clock gates and 5% OCV with 10% on
the SRAMs, placed and repaired at the placement's wire estimate. Setup at SS
meets 941 ps with 28 ps setup uncertainty by 28.8 ps, with ideal clocks.

The figures of the last run are listed below.

==================================  ===============================
Figure                              Value
==================================  ===============================
Core                                125.388 x 125.550 um
Utilization, placed                 51.1%
Standard cells, placed              27,851 (RVT 78.8%, LVT 12.2%, SLVT 9.0%)
Registers, clock gates              5,812, 1,002
Scan chains                         4 x 1,453 flops, each inverting
Setup WNS, TNS at SS                +28.8 ps, 0 ps
Next worst unit                     bank writer, +75 ps
Electrical (slew, cap, fanout)      no violation
Equivalence to the RTL              proved, scan_en held at 0
==================================  ===============================

The placed lane is shown in ``lane_placed.png``: the skid buffer's register
files at the north edge west of the centre, the four banks at the south
edge in facing pairs, and the logic between them.

2 Worst paths
=============

Every one of the ten worst ends is a bit of ``u_delta_unit.sums[3]`` to
``sums[5]``. The path starts at the decoded values register of the varint
decoder and ends at the prefix-sum register of the delta unit:

::

    Startpoint: u_varint_decode.values[320]$_DFFE_PP_
    Endpoint:   u_delta_unit.sums[3][61]$_DFFE_PP_
      79.1   79.1 v u_varint_decode.values[320]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      44.8  123.9 v _36505_/Y (MAJx2_ASAP7_75t_SL)
      23.0  158.8 v _36511_/CON (FAx1_ASAP7_75t_SL)
      36.7  195.5 ^ _36514_/CON (FAx1_ASAP7_75t_SL)
      ...   (26 more cells, carry network of the 64-bit sum)
      25.2  841.9 ^ _39063_/Y (AO331x1_ASAP7_75t_SL)
     -42.2  870.8   library setup time
                    28.8   slack (MET)

The path is long in the RTL. The delta unit's first stage forms every prefix
sum of the beat's values in one cycle, so ``sums[5]`` is a sum of six 64-bit
values, ahead of the kind select. Synthesis reduces the six words with full
adders and ends in a 64-bit carry network, 760 ps of logic at SS. Each value
added a cycle lengthens it, and the delta kind is the only one that needs
it. Splitting the prefix sum over two stages, or forming pairwise sums in
the decoder's stage, would shorten it. The running base loop
of the second stage is not among the worst paths.

3 Runs
======

Three placements at the final outline decided the flow's settings. Slack is
setup at SS after placement and its repair, with ideal clocks.

====  =====================================  ========  =========  ===========
Run   Change                                 WNS (ps)  TNS (ps)   Worst ends
====  =====================================  ========  =========  ===========
4     outline for six values a cycle         -15.8     -135       delta unit
5     xp cells barred at every load          -18.6     -550       SE pins
6     scan_en without a budget               +28.8     0          delta unit
====  =====================================  ========  =========  ===========

Run 4 already repaired setup after placement. It showed that the stock flow
bars its cells only in some steps, so the floorplan's and the post-placement
repair took thin xp cells (485 INVxp33 and 587 HB1xp67). They are barred on
every load since run 5. Run 5 then showed the SE pins of the scan flops among
the worst ends. The lane's budget file had given ``scan_en`` the 600 ps input
budget of the other ports, so its tree to 5,812 SE pins had 313 ps. Both
sign-off modes hold ``scan_en`` by case analysis, so the budget served only
the flow. Without it, synthesis and repair spend nothing on it, and the
scan_en net is buffered by fanout and slew.

4 Checks
========

The CI subset passed on run 6: the check of the placed lane found every SDC
name, no unconstrained end or port in either mode, legal and fixed macros
turned R0 or MY, and every supply pin and grid shape joined. The same check
failed on its three bad cases. The placed netlist was proved equal to the
RTL. The placed-lane floorplan check found the pins on their edges, the
keep-outs clear and four chains, and all four chains shifted end to end in
the scan shift simulation of the placed netlist.

The sign-off's early run on the placed DEF gave the lines below. The lane's
sign-off configuration does not exist yet, so the run took one written for
it: the locked limits, the two modes' SDC files, the two free-running flops
as offset registers, the scan ports as inserted, and the lane's port budgets
(0.6 ns each way in ``func``, 4 ns in ``scan_shift``, a ``BUFx4_ASAP7_75t_R``
driver and 5 fF).

::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL vdec_lane (not signed off): 5 passed

Without the port budgets, ``sdc`` failed on every port for want of a
``[[timing.port]]`` entry, which the lane's configuration must carry.

5 Not checked
=============

Hold and clock skew are not judged before the clock tree. The grid's IR
drop, against the lane's 0.4% share, has not been analysed. Routing,
congestion and DRC are not reached. Timing at placement uses the estimated
wires and one corner (SS).
