..
   ===========================================================================
   clock_slew_1_4_2.rst : release 1.4.2, clock slew repaired on any net
   ===========================================================================

=============================================
Release 1.4.2: clock slew repaired on any net
=============================================

Release 1.4.2 lays the top out again with a tree stage that repairs the
slew of every clock net, whatever drives it and whatever its loads are.
The RTL, ports, pins, outlines and 888 ps clock are those of release 1.4.1,
and the lane's layout is run L6, built again from the same files with the
same DEF. The top's release layout is run P26.

1 Fault
=======

Release 1.4.1's top (run P16) came with 14 clock pins over 60 ps at TT,
the worst at 74.2 ps, where release 1.4 (run P14) had 51.6 ps. The new
placement put trunk nets of 100 to 280 um behind BUFx24 drivers, the worst
driving ten buffers over 212 um. The tree stage's repair made a driver one
size larger, split a leaf net of gates and registers, or gave the gates and
registers on a trunk net a buffer of their own. It could do nothing for a
net at the largest driver whose loads were all buffers, and it left 13 such
nets at 61 to 80 ps at SS in the placement's estimate. On these nets wire
resistance, not the driver, sets the slew. The tensor banks' SRAM pins came
29.6 ps after the write stage's mean at SS, against a plan of 30 ps ahead:
the BUFx8 that a far SRAM gate gets beside its new driver, with its long
wire, put each pin 20 to 45 ps behind the place that the move up the tree
had chosen.

2 Mend
======

The tree stage (``flow/common/clock_slew.tcl``, ``flow/cluster/cts_post.tcl``)
now works as below.

- A net at the largest driver that the same-level repairs leave over the
  second limit takes a repeater for the loads on the side of its worst pin.
  It stands halfway between the driver and their middle, at a point that no
  lane, SRAM or channel blockage covers on the straight line or either
  L-shaped route. A point over a lane was first legalized back beside the
  driver, 65 um away, and the stage never ended (run P19). A net whose far
  loads lie across a lane on every route is left to the routed check with a
  warning; any other net left over the limit stops the stage.
- The top makes drivers larger from 50 ps at SS and adds repeaters from
  58 ps. The estimate is optimistic on the channels along the lanes, where
  the router takes clock nets partly at the default width and on M2 and M3:
  one net came at 4.0 kohm for about 110 um, and its load at 68.9 ps at TT,
  where the estimate read 43.9 ps (run P20). Setting other wire values for
  the estimate changed none of its figures (run P21). The lane keeps 60 ps
  for both and made the same changes as before.
- Each tensor bank's SRAM gate aims 30 ps ahead of the write stage, the
  branch buffer of a far gate is moved up the tree in its turn, and a pin
  left more than 6 ps early gets the one delay buffer of three sizes that
  brings it closest to its aim.
- After the slew repair, a clock gate whose registers arrive more than
  20 ps after the core registers' mean at SS moves up the tree as far as
  its enable keeps 10 ps of setup slack, a gate whose registers come more
  than 30 ps before the mean gets a delay buffer, and the slew repair runs
  again.

3 Runs
======

Runs P18 to P33 take the top from its placement of run P16 through the
tree, routing, the ECO and the final report. Run P26's flow was committed,
and the main checkout then made the same layout again from those files,
with the same figures, as the release run. The table gives the flow's
setup at SS, the worst clock pin at TT (``make clock-pin-slew``), the lead
of the latest tensor-bank SRAM pin over the write stage's mean at SS and
the farthest that any top group leaves its window (``make clock-arrivals``).

=====  ===========================================  =======  ========  =========  ====================
Run    Change                                       Setup    Worst     SRAM lead  Farthest outside
                                                    (ps)     pin (ps)  (ps)       (ps)
=====  ===========================================  =======  ========  =========  ====================
P16    release 1.4.1                                +46.0    74.2      -29.6      11.8 ring node SS
P18    repeaters, limit 60                          +27.4    59.5      -29.6      8.3 config copy FF
P19    limit 56, branch buffers moved up            --       --        --         stage stopped
P20    repeaters kept off macros                    +42.7    68.9      +23.4      18.3 SRAM pins SS
P21    estimate with M3's wire values               +40.1    65.2      +23.8      11.7 SRAM pins FF
P22    limit 50 for every repair                    +40.9    55.4      +23.5      15.2 config copy FF
P23    limits 50 and 58                             +38.9    60.7      +24.4      9.3 config copy FF
P24    same-level splits from 50                    +37.8    52.5      +24.2      10.1 SRAM pins SS
P25    SRAM aim 30 ps, delay buffers                +34.6    54.8      +12.8      9.4 drain 3 SS
P26    late and early gates trimmed (release)       +45.2    57.4      +12.4      7.4 config copy FF
P27    gates trimmed from 10 ps after the mean      +32.6    59.3      +12.3      9.7 config copy FF
P28    P27 with gates moved past their aim          +36.8    71.5      +12.6      29.9 tensor banks SS
P29    P26 with late drivers one size larger        +58.6    57.1      +11.8      6.6 config copy FF
P30    P29 with long clock nets widened             +52.4    56.3      +12.0      7.1 config copy FF
P31    P29 with gates moved past their aim          +29.1    77.9      +14.5      30.5 tensor banks SS
P32    P29 from 10 ps, three levels                 +25.0    56.9      +12.1      8.6 config copy FF
P33    P26 with late subtrees moved up              +37.2    55.2      +10.5      6.5 tensor banks SS
=====  ===========================================  =======  ========  =========  ====================

A negative lead is a pin after the write stage's mean. Three runs between
P27 and P28 that only traced why the configuration copy's gates were not
moved are not listed. Run P18 was judged without the plan file, so its two
last figures were read from its group table.

Each repeater adds a buffer's delay to its branch, and a branch of long
wires gains less than the cells from SS to FF. The configuration copy's
status registers lie 160 um from the root along the top channel, behind a
repeater, and came 301.2 to 304.7 ps after ``clk`` at FF in every run from
P23 on but P28, against a window that ends at 295 ps. Moving gates up the tree past
their aim (runs P28, P31) loaded the trunk nets above them, broke the
slew limit and made other groups late. Larger drivers (P29) gained 0.8 ps
there, and with more of them (P32) the top took 3,641 hold buffers, over
release 1.4's 3,588. Moving a whole late subtree up at its highest cell
(P33) brought the configuration copy to 301.2 ps and the top's hold
buffers to 3,308, but took the tensor banks' registers to 466.5 ps at SS. Run P26 is kept as the release layout. It meets the
slew limit and every figure that release 1.4 listed, except the
configuration copy's window, and its 3,510 hold buffers stay below release
1.4's. Run P29's hold buffers were not counted.

4 Bench
=======

The twelve runs of the top bench took 35.6 s in all on a quiet machine
before this release and 42 to 45 s on a loaded one. Each wait for a ring
response was a condition that the simulator evaluated again at every
event, once for each of the 432 places that the waits were inlined into,
and that took most of the run time. The bench now keeps the tag of the
last frame answered or lost, since frames settle in tag order, and waits on
its changes alone. The sign-off's bench check then read 2.5 and 2.6 s for
the twelve runs, the copy-reset sweep with all 262 points about 0.9 s. Every
run's log is unchanged. The sweep still fails on release 1.4's RTL (commit
``bf76b75``) at 67 of 262 points, with the old bench and the new one alike
(release 1.4.1's record gave 66), the first failure unchanged, and it passes
all 262 on release 1.4.2. Coverage is unchanged (lines 100%, branches 99.8%
at the top).

5 Sign-off and own checks
=========================

Both levels were signed off in the main checkout after ``make``, and then
``signoff run --record`` of top run P26 renewed ``runs/signoff.csv`` (the
lane's figures did not change):

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars, in the main checkout with the lock beside it and
in folders of their own, both records held (28 and 29 figures):

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

The worst paths of the top's sign-off timing, functional mode:

::

    SS setup  +56.6 ps  g_lane[0].u_drain.slot_ready[0] -> u_tensor_banks.stage_data[179]
    SS setup  +62.9 ps  g_lane[2].u_drain.next_valid -> u_desc_queue.ready_count[23]
    FF hold   +10.1 ps  g_lane[3].u_drain.slot_data[161] -> u_tensor_banks.stage_data[161]
    FF hold   +10.4 ps  g_lane[3].u_drain.slot_data[244] -> g_lane[2].u_drain.slot_data[240] (scan input)

The table compares the top's figures with those of the two releases before.

=========================================  ============  ============  ============
Figure (top, sign-off or own check)        1.4 (P14)     1.4.1 (P16)   1.4.2 (P26)
=========================================  ============  ============  ============
Setup SS / TT / FF (ps)                    +26.4 /       +54.6 /       +56.6 /
                                           +159.2 /      +176.1 /      +173.2 /
                                           +223.3        +233.7        +228.1
Hold SS / TT / FF (ps)                     -- / -- /     +22.8 /       +33.1 /
                                           +8.6          +15.2 /       +20.6 /
                                                         +10.8         +10.1
Worst clock pin at TT (ps)                 51.6          74.2          57.4
Latest tensor-bank SRAM pin against the    6.7 after     29.6 after    12.4 ahead
write stage's mean at SS (ps)
Farthest group outside its window (ps)     5.9           11.8          7.4
Hold buffers (top)                         3,588         3,344         3,510
Write stage's hold buffers                 414 on 328    246 on 174    377 on 211
IR drop                                    1.35%         1.33%         1.33%
Full-load power by sign-off (mW)           181.5         178.9         179.8
SLVT share of the cluster                  --            13.84%        14.38%
Bench runs in all (s)                      --            42 to 45      3.1
=========================================  ============  ============  ============

The top's clock tree holds 2,962 buffers (run P16: 2,932). Scan shift has
+4.57 ns at SS. IR drop is 1.33% at the top and 0.27% in the lane. The lane
is run L6, with the figures of release 1.4.

The project's own checks on the same routed netlists (``make
structure-final checks``) passed but for ``clock-arrivals``: every clock pin
at 60 ps or less at TT (top 57.4 ps at ``clockgate$_2055/CLK``, lane 53.6
ps); flat timing +56.5 ps at SS and +8.8 ps at FF on the registers, +66.8
ps and +13.5 ps on the ports; lane-enable timing at least +257.6 ps of setup
at SS and +126.1 ps of hold at FF; idle 3.1% of full load and one lane
27.1%; no stray SRAM enable; 99.55% of the cluster's flops gated, 14.38%
SLVT; 21 chains shift, core-clock chains of 1,872 or 1,873 flops and the
ring chain of 504; spare cells within 23.2 um (lane) and 26.3 um (top); no
control output unknown after reset; no clock cell changed after the tree
stage at either level; the own power table 171.7 mW at full load, with
clock trees of 12.7 mW at the top and 5.9 mW in each lane.

A fresh clone of commit ``aacf88d`` with an empty build folder ran ``make
SIGNOFF_ARGS=--release`` in 66 minutes on a loaded machine. Both routed
DEFs came out byte for byte those of the main checkout, both records were
held (28 and 29 figures), and both sign-off runs passed:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: lock, antenna, rebuilt

``lock`` has no locked copy beside a clone. The ``make`` ended with a
failure in ``checks`` alone, at ``clock-arrivals``, on the SRAM leads and
the windows that ``signoff/pending`` names; every other own check, every
case and both mutant proofs passed. A second clone of the same commit with
an empty ``HOME`` passed ``.ci/run``, 14 of 14 steps in 22.2 minutes on a
loaded machine.

6 Not met and not run
=====================

The pending list (``signoff/pending``) and the README name what release
1.4.2 misses. Of release 1.4's targets, the top's hold buffers (3,510
against 2,800) and the write stage's (377 on 211 of its inputs) stay
missed, both below release 1.4's 3,588 and 414 on 328 but above release
1.4.1's 3,344 and 246 on 174. The cluster's aim of 4,600 is still met
(4,566). The tensor banks' SRAM pins lead the write stage by 12.4 ps
against a plan of 30 ps, and five top groups leave their windows, four by
4.0 ps or less and the configuration copy by 7.4 ps at FF, beyond release
1.4's 5.9 ps. ``make clock-arrivals`` therefore still fails at both levels.
The figures of the trial runs come from the flow's reports and the own
checks on each trial's routed database, not from sign-off. The review's
cases (``doc/design_review.rst``) were not run again on run P26.
