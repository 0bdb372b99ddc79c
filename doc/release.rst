..
   ===========================================================================
   release.rst : release notes of Gometra-VDEC
   ===========================================================================

==========================
Gometra-VDEC releases
==========================

The releases are listed below, the latest first. Each one is named by its
commit, because tags may not travel with a copy of the repository. An earlier
release is built in a fresh clone with an empty build folder (``build/``) as
below, and ``SIGNOFF_ARGS=--release`` puts its sign-off runs under the
release bars.

.. code-block:: sh

   git checkout <commit>
   make SIGNOFF_ARGS=--release

Release 1.4.3
=============

1 Delivered
-----------

Release 1.4.3 lays the top out again with a tree stage in which a late
clock gate that reaches its registers through one buffer of its own loses
that buffer and drives them itself, one size larger where the buffer was
stronger (specification, section 16.1). Its registers gain the buffer's
delay while the gate's clock pin and enable keep their timing. In release
1.4.2 the configuration copy's status registers came 7.4 ps after the end
of their window at FF, more than release 1.4's worst group (5.9 ps); they
now come 0.9 ps after it, and no top group leaves its window by more than
4.2 ps. The top's hold buffers fell from 3,510 to 3,176 and the write
stage's from 377 on 211 inputs to 214 on 150, and the worst clock pin at TT
from 57.4 to 51.4 ps.

The RTL, ports, pins, outlines, abstract, clock and lane are those of
release 1.4.1. The top's release layout is run P35, and the lane's layout
is run L6, built again with the same DEF. The record is
``runs/clock_gates_1_4_3.rst``.

2 Verdicts
----------

The release layout is lane run L6 and top run P35 (run record, sections 3
and 4). Both levels were signed off in the main checkout after ``make``,
and ``signoff run --record`` of the top renewed ``runs/signoff.csv``:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars, in the main checkout with the lock beside it and
in folders of their own, both records held (28 and 29 figures):

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

Top by corner, functional mode: setup +61.9, +174.9 and +228.8 ps at SS,
TT and FF, hold +16.2, +16.3 and +10.3 ps, scan shift +4.65 ns; lane as in
release 1.4. IR drop 1.33% at the top; full-load power by sign-off
179.2 mW. Release 1.4.2 stays buildable from commit ``133c4f7`` (tag
``v1.4.2``).

A fresh clone of commit ``fafd4b1`` with an empty build folder ran ``make
SIGNOFF_ARGS=--release`` in 54 minutes. Both routed DEFs came out byte for
byte those of the main checkout, both records were held (28 and 29
figures), and both sign-off runs passed:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: lock, antenna, rebuilt

``lock`` has no locked copy beside a clone. The ``make`` ended with a
failure in ``checks`` alone, at ``clock-arrivals``, on the SRAM leads and
the windows that ``signoff/pending`` names; every other own check, every
case and both mutant proofs passed. A second clone of the same commit with
an empty ``HOME`` passed ``.ci/run``, 14 of 14 steps in 15.1 minutes.

3 Not met
---------

The top's hold buffers (3,176 against 2,800) and the write stage's (214 on
150 of its inputs) stay missed, though the top's is the lowest of any
release from 1.3 on and the write stage's the lowest since release 1.4; the
cluster's aim of 4,600 is met (4,232). The tensor banks' SRAM pins lead
the write stage by 9.3 ps against a plan of 30 ps, and four top groups
leave their planned windows by 4.2 ps or less: the tensor banks' SRAM pins
at FF, the ring node at SS, the row writer's two registers and the
configuration copy at FF. ``make clock-arrivals`` fails on both levels
(``signoff/pending``).

Release 1.4.2
=============

1 Delivered
-----------

Release 1.4.2 lays the top out again with a tree stage that repairs the
slew of every clock net, whatever drives it and whatever its loads are. A
long net at the largest driver, which release 1.4.1's repair could neither
enlarge nor split, now takes a repeater at a point clear of the lanes, the
SRAMs and the channel blockages, and the top repairs from 50 ps at SS in
the placement's estimate, which reads the channels along the lanes low.
The tensor banks' SRAM gates aim 30 ps ahead of the write stage, the branch
buffer of a far gate moves up the tree in its turn, and late and early
clock gates are trimmed towards the registers' mean (specification, section
16). Every clock pin of both levels comes at 60 ps or less at TT again, the
worst at 57.4 ps at the top (release 1.4.1: 74.2 ps).

The top bench's twelve runs take about 3 s in all instead of 42 to 45 s,
since a wait for a ring response no longer puts a condition of its own on
every simulator event. No point of the copy-reset sweep was dropped, and
every run's log is unchanged. The Interface specification, section 6.1,
gives the times of the post-reset copy from the release of a core reset.

The RTL, ports, pins, outlines, abstract, clock and lanes are those of
release 1.4.1. The top's release layout is run P26, and the lane's layout
is run L6, built again with the same DEF. The record is
``runs/clock_slew_1_4_2.rst``.

2 Verdicts
----------

The release layout is lane run L6 and top run P26 (run record, sections 3
and 5). Both levels were signed off in the main checkout, and ``signoff run
--record`` of the top renewed ``runs/signoff.csv``:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars, in the main checkout with the lock beside it, both
records held (28 and 29 figures):

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

Top by corner, functional mode: setup +56.6, +173.2 and +228.1 ps at SS,
TT and FF, hold +33.1, +20.6 and +10.1 ps, scan shift +4.57 ns; lane as in
release 1.4. IR drop 1.33% at the top; full-load power by sign-off
179.8 mW. Release 1.4.1 stays buildable from commit ``8e102bd`` (tag
``v1.4.1``).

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

3 Not met
---------

The top's hold buffers (3,510 against 2,800) and the write stage's (377 on
211 of its inputs) stay missed, below release 1.4's figures and above
release 1.4.1's; the cluster's aim of 4,600 is met (4,566). The tensor
banks' SRAM pins lead the write stage by 12.4 ps against a plan of 30 ps
(release 1.4.1: 29.6 ps after it), and five top groups leave their planned
windows, four by 4.0 ps or less and the configuration copy by 7.4 ps at
FF, which is 1.5 ps beyond release 1.4's worst group. ``make
clock-arrivals`` fails on both levels (``signoff/pending``).

Release 1.4.1
=============

1 Delivered
-----------

Release 1.4.1 mends the configuration copy for a core reset alone that cuts
a copy in progress. Before it, the core could take the acknowledge of the
request made before its reset as the answer to its post-reset request, and
then land the configuration taken before the reset (a ``CTRL`` or ``LIMIT``
written during the reset was lost) or leave the cut copy's status in the
status registers. The core now leaves its reset with ``copy_abandon``
raised and requests its post-reset copy only after the ring side has echoed
it, rising and falling, and the ring side holds its part of the copy idle
while it sees it (Interface specification, section 5.3). After a core reset
``s_axis_tready`` therefore rises about 27 ``clk`` cycles later than in
release 1.4. A copy started by an apply is timed as before. The top bench's
``core_reset`` run ends with a sweep of 262 core resets across a copy, which
fails 66 of them on release 1.4's RTL and passes on this one.

The Interface specification also gives the rules that a reader had to
guess: the copy's times and merge window, the edges at which the ports fall
and the first frame is carried after a reset, when a dropped beat is
counted, and the rules for rows and errors in sections 3 and 4.

The ports, pins, outlines, abstract, clock and lanes are those of release
1.4. The top was laid out again with release 1.4's flow (run P16), and the
lane's layout is release 1.4's run L6. The record is
``runs/copy_abandon_1_4_1.rst``.

2 Verdicts
----------

The release layout is lane run L6 and top run P16 (run record, sections 4
and 5). ``signoff run --record`` of both levels in the main checkout renewed
``runs/signoff.csv``; the top's record run failed ``levels`` alone, on a
lane report older than the last RTL change, and the lane was signed off
again. Under the release bars, in the main checkout with the lock beside
it, both records held:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

Top by corner, functional mode: setup +54.6, +176.1 and +233.7 ps at SS,
TT and FF, hold +22.8, +15.2 and +10.8 ps, scan shift +4.61 ns; lane as in
release 1.4. IR drop 1.33% at the top; full-load power by sign-off
178.9 mW. Release 1.4 stays buildable from commit ``8d708cc`` (tag
``v1.4``).

A fresh clone of commit ``727d805`` with an empty build folder ran ``make
SIGNOFF_ARGS=--release`` in 74 minutes on a loaded machine. Both routed
DEFs came out byte for byte those of the main checkout, both records were
held (28 and 29 figures), and both sign-off runs passed:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: lock, antenna, rebuilt

``lock`` has no locked copy beside a clone. The ``make`` ended with a
failure in ``checks`` at ``clock-pin-slew`` on the listed slew of the top;
every structure check and both mutant proofs passed. The later commits put
``clock-pin-slew`` after the other checks and run each step of ``make
signoff`` with ``-k``, and the main checkout's ``make -k checks`` failed at
``clock-pin-slew`` and ``clock-arrivals`` alone. A first ``.ci/run`` on
commit ``2ffb5c6`` failed ``ci-directed``, because the directed pad case's
output pattern no longer met a waiting row (commit ``01526af``); a clone of
commit ``5f3d7c8`` with an empty ``HOME`` then passed ``.ci/run``, 14 of 14
steps in 17.4 minutes.

3 Not met
---------

The top's clock-pin slew, met in release 1.4, is missed on run P16: 14
clock pins over 60 ps at TT, the worst at 74.2 ps, on trunk nets behind
BUFx24 drivers that the tree stage's repair cannot split (``make
clock-pin-slew``). The tensor banks' SRAM pins come 29.6 ps after the write
stage's mean at SS against 30 ps ahead, and six top groups leave their
planned windows by 0.8 to 11.8 ps (``make clock-arrivals``). The top's hold
buffers (3,344 against 2,800) and the write stage's (246 buffers on 174 of
its inputs) stay missed, and the cluster's aim of 4,600 is met (4,400).
Each is in ``signoff/pending``. The review's findings R1, R3 and R5 to R8
are open.

Release 1.4
===========

1 Delivered
-----------

Release 1.4 keeps the function, ports, pins, outlines, abstract and 888 ps
clock of release 1.3, and the locked testbench and limits. It builds the
top's clock tree and core grid once, as the specification's section 16
plans them: no stage after the tree stage adds, removes, moves, resizes or
reconnects a clock cell at either level (``make clock-tree-diff``), the
routed clock repair and the retune at global route left the flow, and the
core grid's M5 straps stand 2.7 um apart from the floorplan on. The tree
stage repairs its own clock-net slew before the tree is fixed, so every
clock pin of both trees stays at 60 ps or less at TT (``make
clock-pin-slew``: top 51.6 ps, lane 53.6 ps). The write stage's 537 flops
are gated again (99.57% of the cluster's flops behind clock gates). Clock
nets carry length bounds and a wider spacing above the leaves, SRAM clock
gates move up the tree, small gates with critical enables sit below their
buffer chains, the stall counter's gates are held by ``m_axis_tready``, the
top's scan segments are reordered by clock leaf, and the south band under
the back-to-back tensor banks is held to 35% at global placement. A routed
ECO step moves lone late port registers beside their leaf buffers, and its
last hold repair on the routed wires keeps 13 ps, since sign-off's
extraction reads hold at FF up to 5.1 ps below the flow's. The record is
``runs/clock_plan_1_4.rst``, the review ``doc/design_review.rst``, section
8.

The top bench's two surviving control mutants were worked out at the ports:
a directed case kills one in CI, and a proof shows the other equal outside
the null bytes of a row (``doc/design_review.rst``, section 8.2).

2 Verdicts
----------

The release layout is lane run L6 and top run P14 (run record, sections
4.4 and 5). ``signoff run --record`` of both in the main checkout renewed
``runs/signoff.csv``:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars, in the main checkout with the lock beside it:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

A fresh clone of the release commit ``8d708cc`` with an empty build folder
ran ``make SIGNOFF_ARGS=--release`` in 57 minutes. Both routed DEFs came
out byte for byte those of the main checkout, both records were held (28
and 29 figures), and both sign-off runs passed:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: lock, antenna, rebuilt

``lock`` has no locked copy beside a clone; the runs in the main checkout
passed it. The ``make`` ended with a failure in ``checks`` alone, at
``clock-arrivals``, on the SRAM leads and the four windows that
``signoff/pending`` names; every other own check, every case and both
mutant proofs passed. A second clone with an empty ``HOME`` passed
``.ci/run``, 14 of 14 steps in 17.4 minutes.

Top by corner, functional mode: setup +26.4, +159.2 and +223.3 ps at SS,
TT and FF, hold +23.6, +19.6 and +8.6 ps; lane setup +44.9, +115.2 and
+146.1 ps, hold +23.0, +15.9 and +8.9 ps. IR drop 1.35% at the top and
0.27% in the lane; full-load power by sign-off 181.5 mW. The first release
candidates, commits ``4407b1c`` and ``396db5d`` (lane run L5, top runs P11
and P11E), passed sign-off with clock pins up to 68.9 ps at TT and 5,253
hold buffers at the top; the tag ``v1.4`` was moved from them to the
release commit.

3 Not met
---------

Three targets of the release were missed after three or more runs at their
cause and stand in ``signoff/pending`` and the README: the write stage's
hold closed without a buffer on each input (414 buffers on 328 of its
inputs), and the hold buffers of the top (3,588 against 2,800, 1,964 of
them on the input ports, which have no hold budget) and of the cluster
(4,644 against 4,600). The SRAM clock pins miss their planned lead over
their writers, which ``make clock-arrivals`` judges (review finding R2):
the latest tensor-bank pin comes 6.7 ps after the write stage's mean at SS,
against 30 ps ahead; and four groups left their planned windows by 0.2 to
5.9 ps with the slew repair. The review's findings R1, R3 and R5 to R8 are
open.

Release 1.3
===========

1 Delivered
-----------

Release 1.3 is the 1.125 GHz speed grade of the cluster: ``clk`` runs at
0.888 ns at both levels in the functional mode, where releases up to 1.2.1
run it at 0.941 ns. The function is that of release 1.2.1, and the hold of
``STALLS`` at 65,535, made in metal in release 1.2.1, is part of ``rtl/``,
the testbench and the reference model. Each row reaches ``m_axis`` one
``clk`` cycle later than in release 1.2.1 (Interface specification, section
4). The port budgets, uncertainty, corners, ring clock, scan shift, IR
shares and die areas are those of the earlier releases, and the abstract of
both levels is that of release 1.2.

A timing plan made on the 1.2.1 layouts at 0.888 ns sorted every end below
+15 ps by its cause and chose the fixes (``runs/speed_grade_1_3.rst``,
section 1), and it was reviewed with failing cases (``doc/design_review.rst``,
section 7). Two RTL changes follow from it (Specification, section 15.2):
the delta unit's restart select moves behind its adds, and a one-row write
stage beside the tensor banks takes the drains' pick logic and the SRAMs'
hold cells onto separate paths. Both levels were laid out again (lane run
L1, top run C9). The top's core grid has M5 straps 2.7 um apart, built at
global route, and the routed repair stage of each level keeps every clock
pin at 60 ps of slew at TT or less, which an own check measures.

2 Verdicts
----------

The ``--record`` runs of both levels in the main checkout (``make
signoff-lane signoff-cluster SIGNOFF_ARGS=--record``), which renewed
``runs/signoff.csv``, gave:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

Every own check passed on the same routed netlists (``make structure-final
checks``), and so did the compaction mutant's proof. Under the release bars
in the main checkout the lane gave ``SIGNOFF PASS vdec_lane: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with its 28 recorded figures
held.

A fresh clone of commit ``2d09a5a`` with an empty build folder ran ``make
SIGNOFF_ARGS=--release`` in about 58 minutes. Both layouts came out byte for
byte those of the main checkout (the routed DEFs of both levels), both
records were held (28 and 29 figures), and every own check and the proof
passed:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: lock, antenna, rebuilt

``lock`` has no locked copy beside a clone; ``signoff lock`` passes in the
main checkout. The top was not run under the release bars in the main
checkout, since its run there would have repeated the clone's on the same
layout. A second fresh clone with an empty ``HOME`` passed ``.ci/run``, 13
of 13 steps in 14.6 minutes.

3 Before and after
------------------

The figures of release 1.2.1 at 0.941 ns and of release 1.3 at 0.888 ns
are compared in ``runs/speed_grade_1_3.rst``, section 6.

4 Open
------

The open items are listed in the README. The routed clock repair moves
register clock arrivals of the top after the tree is built, the write
stage's flops are not behind a clock gate, and the lane's sign-off RTL
check rests 72 compare points of the delta unit on random cycles.

5 Building
----------

Release 1.3 is commit ``2d09a5a`` (tag ``v1.3``). There ``make`` builds
both levels from ``rtl/``, the hand-off views, the sign-off runs of
``vdec_lane`` and ``vdec_cluster``, the project's own checks and the
compaction mutant's proof. Release 1.2.1 stays buildable from commit
``e09645f`` and release 1.2 from ``646c7ad``.

Release 1.2.1
=============

1 Delivered
-----------

Release 1.2.1 holds the status register ``STALLS`` (ring address 0x1D) at
65,535 until a core reset, where releases 1.1 and 1.2 wrap it modulo 65,536
(Interface specification, section 5.2; Specification, section 14.1). Nothing
else in the function changes. The change is a metal-only ECO on the routed
1.2 top: ``make`` first rebuilds release 1.2 from its files, then maps the
patch ``eco/stalls_hold.patch`` onto 7 spare cells of the top
(``eco/stalls_hold.map``) and reroutes only the 19 nets that the change
touches (``runs/eco_1_2_1.rst``). The locked ``rtl/`` and ``tb/`` stay those
of release 1.2, and the patch is applied to a copy under ``build/eco/src``.

The masks that change are V1, M2, V2, M3, V3 and M4 of the top (``make
masks-eco``, a layer-by-layer comparison of the 1.2 and 1.2.1 GDS in
KLayout). Every base layer, M1 and every layer from V4 up are those of 1.2,
and each lane's GDS is that of 1.2. No cell was added, removed, moved or
resized, and the ports, pins, pin order, outline and clock tree are those of
1.2 (sign-off ``frozen`` and ``goals``). The change was reviewed as recorded
in ``doc/design_review.rst``, section 6.

2 Verdicts
----------

Under the release bars (``make signoff-lane signoff-eco
SIGNOFF_ARGS=--release``) in the main checkout, with the record of
``runs/signoff.csv`` renewed by a ``--record`` run of the ECO'd top and
held at both levels (28 and 29 figures):

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster_eco: 32 passed; not applicable: antenna, rebuilt

3 Before and after
------------------

The figures of release 1.2 and release 1.2.1 from their sign-off runs and
own checks are listed below (``runs/eco_1_2_1.rst``, section 5).

==================================  ====================  ====================
Figure                              1.2                   1.2.1
==================================  ====================  ====================
Setup at SS, functional, top        +40.96 ps             +40.96 ps
Setup at TT and FF, top             +208.1, +260.4 ps     +207.7, +260.2 ps
From ``m_axis_tready``, flat at SS  +106.2 ps             +107.6 ps
Hold at SS, TT and FF, top          +27.8, +19.4, +5.1    +27.8, +19.4, +5.1
Setup at SS, scan shift, top        +4.703 ns             +4.702 ns
Full-load power (estimate)          170.8 mW              170.8 mW
Idle and one-lane ratios            3.0%, 26.2%           3.0%, 26.2%
Static IR drop at full load, top    1.58%                 1.58%
Spare cells used at the top         0 of 649              7 of 649
Masks of the top changed            all                   V1, M2, V2, M3, V3, M4
==================================  ====================  ====================

The lane is that of release 1.2, with its figures.

4 Open items
------------

The open items of release 1.2 stay open (README). The top's spare cells of
groups 38 and 39 are partly used; 57 groups keep every kind of cell.

5 Building
----------

Release 1.2.1 is commit ``e09645f`` (tag ``v1.2.1``). There ``make`` builds release
1.2's layouts, the ECO (``make metal-eco final-eco gds-eco``), the hand-off
views from the ECO'd top, the sign-off runs of ``vdec_lane`` and
``vdec_cluster_eco`` and the project's own checks (``make signoff-lane
signoff-eco structure-eco checks-eco masks-eco``). Release 1.2 stays
buildable from its own commit, ``646c7ad``. A fresh clone of ``5da00cb``
with an empty build folder ran ``make SIGNOFF_ARGS=--release`` in 43
minutes: both sign-off runs passed under the release bars with the records
held, the ECO's top DEF was byte for byte that of the main checkout, and
every own check passed but ``masks-eco``, which did not find the 1.2 top's
GDS because nothing had asked for it. Commit ``e09645f`` makes the
comparison build it, and ``make masks-eco`` then passed in the same clone.
A second fresh clone of ``5da00cb`` with an empty ``HOME`` passed
``.ci/run``, 14 of 14 steps in 13.2 minutes (``runs/README.rst``, section
6).

Release 1.2
===========

1 Delivered
-----------

Release 1.2 is a base-layer revision of both levels with the function of
release 1.1: the RTL and bench of 1.1 with ``eco/stalls.patch`` applied, now
in ``rtl/``, ``tb/`` and ``model/``, laid out again from synthesis. For the
chip it changes no port, pin, pin order or outline; sign-off's ``frozen``
check compares each level with a pins-and-outline DEF of its 1.1 layout
(``signoff/frozen/``). What changes is inside the block
(``runs/revision_1_2.rst``):

- hold buffers, from 16,786 to 8,210 in the cluster (each lane 2,649 to
  681, the top 6,190 to 5,486), at their causes: an SLVT lane tree, lane
  scan chains by clock gate, delay cells for hold repair, the ECO's removal
  of the buffers that no path needs on the routed wires, and the SRAMs'
  clock gates moved up the top's tree;
- clock latency: mean register arrival at SS 219 ps in the lane (299 ps at
  1.1) and 455 ps at the top (550 ps);
- scan: the 20 core-clock chains carry 1,845 or 1,846 flops each (501 to
  3,440 at 1.1), lane chains behind a band of top flops; a load at 100 MHz
  takes 18.46 us against 34.40 us. The chain table is in the hand-off;
- spare cells: 15 groups in each lane and 59 at the top, within 30 um of
  every row point, with their table in the hand-off for metal-only fixes;
- new timing models at three corners, within 1 ps of the routed netlists
  (``doc/integration.rst``, section 2.3).

The revision was reviewed before its first layout run
(``doc/design_review.rst``, section 5).

2 Verdicts
----------

Under the release bars (``make signoff-lane signoff-cluster
SIGNOFF_ARGS=--release``), with the record of ``runs/signoff.csv`` renewed
by ``--record`` runs on the same layouts:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

3 Before and after
------------------

==================================  ====================  ====================
Figure                              1.1                   1.2
==================================  ====================  ====================
Setup at SS, functional, lane/top   +43.8, +31.7 ps       +55.9, +41.0 ps
Hold at FF, lane/top                +5.4, +3.8 ps         +4.3, +5.1 ps
Setup at SS, scan shift, top        +4.57 ns              +4.70 ns
Hold buffers, cluster               16,786                8,210
Clock trees (power table)           34.08 mW              32.93 mW
Full-load power (estimate)          172.2 mW              170.8 mW
Idle and one-lane ratios            2.8%, 25.9%           3.0%, 26.2%
Static IR drop at full load, top    1.81%                 1.58%
Gated flops, SLVT share             99.57%, 9.90%         99.57%, 12.17%
Lane utilization                    53.6%                 52.6%
==================================  ====================  ====================

The SLVT share rose with the SLVT lane tree and the top's SLVT tree
buffers, within the 32% limit.

4 Open items
------------

The open items are listed in the README: mutants that the bench misses, the
hold buffers that the SRAMs' typical-only 50 ps of hold and the ports' zero
minimum delay still ask (2,164 at the tensor banks and 1,872 at the inputs),
the tensor banks' 16 used addresses and the SRAM power estimate.

5 Building
----------

Release 1.2 is commit ``646c7ad``. There ``make`` builds both levels
from ``rtl/`` to their GDS, the hand-off views, the sign-off runs of
``vdec_lane`` and ``vdec_cluster`` and the project's own checks (``make
signoff-lane signoff-cluster structure-final checks``). A fresh clone of
that commit passed ``make SIGNOFF_ARGS=--release`` in 46 minutes, with its
top DEF byte for byte that of the main checkout, and ``.ci/run`` in 13.8
minutes (``runs/README.rst``, section 5.1).

Release 1.1
===========

1 Delivered
-----------

Release 1.1 adds the read-only status register ``STALLS`` at ring address
0x1D (Interface specification, section 5.2). It counts the ``clk`` cycles in
which ``m_axis_tvalid`` is high and ``m_axis_tready`` low, modulo 65,536,
since the core reset, and shows the snapshot of the last copy like the other
status registers. No port, pin, other register or cycle timing changes, and
the lanes are those of release 1.0.

The change is an ECO on the routed top of release 1.0. The 1.0 RTL, bench,
constraints and flow stay as they were, so ``make`` first rebuilds the 1.0
database. The RTL, reference model and testbench changes are the patch
``eco/stalls.patch``, which ``make`` applies to a copy under
``build/eco/src``, and ``flow/eco/`` brings the patched logic into the 1.0
database as a scripted stage (``runs/eco_stalls.rst``). The hand-off views of
the top are written from the ECO'd database (``doc/integration.rst``, section
1.1). The change was reviewed before its patch was written
(``doc/design_review.rst``, section 4). Main has since taken the patch into
``rtl/``, ``tb/`` and ``model/`` and no longer holds ``eco/``, ``flow/eco/``
or the ECO's sign-off configuration, so these are found at the release commit
(section 5).

2 Verdicts
----------

The lane keeps its release 1.0 sign-off, which ``make signoff`` runs again.
The ECO'd top has its own configuration, ``signoff/vdec_cluster_eco.toml``,
with the top's locked limits, a ``[frozen]`` table whose start is the routed
1.0 database, and the ECO's own goals. Its verdict under the release bars:

::

    SIGNOFF PASS vdec_cluster_eco: 32 passed; not applicable: antenna, rebuilt

The ECO's frozen figures against the 1.0 database, and its goals, are below.

==================  =======  ======  ==================================================
Figure              Value    Goal    Note
==================  =======  ======  ==================================================
Cells added         584      710     381 of the patched netlist's cones, 1 clock branch
                                     buffer, 2 taps, 200 repair and hold buffers
Cells removed       298      330     the 1.0 read select and its buffers, left without
                                     a load
Cells moved         0        0       every kept cell locked through the stage
Cells resized       0        none
Nets rerouted       1,549    none
==================  =======  ======  ==================================================

3 Before and after
------------------

The main figures of the top at 1.0 and 1.1, from the sign-off runs recorded
in ``runs/signoff.csv``, are below.

==================================  ====================  ====================
Figure                              1.0                   1.1
==================================  ====================  ====================
Setup at SS, functional             +31.7 ps              +31.7 ps
Setup at TT and FF                  +199.3, +261.2 ps     +176.2, +244.0 ps
Hold at SS, TT and FF               +25.3, +15.3, +3.8    +25.3, +15.3, +3.8
                                    ps                    ps
Setup at SS, scan shift             +4.66 ns              +4.57 ns
Static IR drop at full load         1.81%                 1.81%
Full-load power (estimate)          172.1 mW              172.2 mW
Idle and one-lane ratios            2.7%, 25.8%           2.8%, 25.9%
Cells placed, registers             54,454, 14,094        54,740, 14,159
Gated flops, SLVT share             99.57%, 9.91%         99.57%, 9.90%
==================================  ====================  ====================

The setup at TT and FF is that of the path from ``m_axis_tready`` into the
output register's clock gate in both releases. It fell because the ECO's
hold repair put one buffer ahead of that net's kept loads
(``runs/eco_stalls.rst``, section 5). The lane's figures are those of 1.0.

4 Open items
------------

The open items of release 1.0 below stand unchanged. The ECO adds no open
target. The weaknesses of the new tests are listed in ``doc/design_review.rst``,
section 4.2, and the ECO stage takes the changed 1.0 registers from a list in
``eco/``, which sign-off's equivalence checks (``runs/eco_stalls.rst``,
section 6).

5 Building
----------

Release 1.1 is commit ``87d1c1f``. There ``make`` first builds the release
1.0 database: the lane and the top to their GDS from the 1.0 RTL. It then
applies ``eco/stalls.patch`` to a copy under ``build/eco/src``, runs the ECO
stage on the routed 1.0 top to its GDS, writes the hand-off views from the
ECO'd top, and runs the sign-off of ``vdec_lane`` and ``vdec_cluster_eco``
and the project's own checks (``make signoff-lane signoff-eco structure-eco
checks-eco``). A fresh clone of that commit passed ``make
SIGNOFF_ARGS=--release`` in 47 minutes (``runs/README.rst``, section 4.1).

Release 1.0
===========

1 Delivered
-----------

Release 1.0 delivers the ``vdec_cluster`` hardened block with its four
``vdec_lane`` partitions, in ASAP7 at 1.0625 GHz, as one repository that
rebuilds every result from its own files with ``make``. It contains the RTL
(frozen at commit ``72ba974``), the testbench and reference model, the
constraints of both modes, the synthesis, floorplan, power grid, scan, clock
tree, routing and ECO scripts, the sign-off configuration, the run records
and the documents. ``make handoff`` builds the views for chip integration,
which ``doc/integration.rst`` lists with how each was made and checked.

2 Verdicts
----------

Both levels pass the installed ``signoff`` command on the layout of run M.
The verdict lines of the runs recorded in ``runs/signoff.csv`` are below.

::

    SIGNOFF PASS vdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

The runs under the release bars are recorded in ``runs/README.rst``,
section 4.

3 Main figures
--------------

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
-----------------------------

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

5 Building
----------

Release 1.0 is commit ``9a7e204``. There ``make`` builds the lane and the top
to their GDS and hand-off views, and runs the sign-off of ``vdec_lane`` and
``vdec_cluster`` and the project's own checks (``make signoff-lane
signoff-cluster structure-final checks``). A fresh clone of that commit
passed ``make SIGNOFF_ARGS=--release`` in 41 minutes, and a later one in 39
minutes (``runs/README.rst``, section 4).
