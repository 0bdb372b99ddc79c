..
   ===========================================================================
   README.rst : table of the layout runs
   ===========================================================================

=====================
Gometra-VDEC runs
=====================

1 Lane runs
===========

Each run of the lane's flow that decided something is listed below, with
its record. Slack is setup at SS with 5% OCV and 28 ps uncertainty. Up to
placement it is taken after the placement's repair with ideal clocks, and
from run 7 on the routed lane's extracted wires with the tree standing.
Hold is the worst of SS, TT and FF. Overflow counts gcell edges above the
global router's adjusted capacity (none was above its tracks), and DRC the
router's violations.

====  ====  ===============  =========  ========  ========  ======  ========  ====  =======  ===============
Run   VPC   Core (um)        Stage      WNS (ps)  TNS (ps)  Hold    Overflow  DRC   Util.    Record
====  ====  ===============  =========  ========  ========  ======  ========  ====  =======  ===============
1     4     144.0 x 144.2    placement  -20.9     -112      --      --        --    34.6%    ``lane_size``
2     4     117.6 x 117.7    placement  -1.2      -2.0      --      --        --    51.7%    ``lane_size``
3     6     117.6 x 117.7    placement  +14.9     0         --      --        --    59.0%    ``lane_size``
4     6     125.4 x 125.6    placement  -15.8     -135      --      --        --    52.0%    ``lane_place``
5     6     125.4 x 125.6    placement  -18.6     -550      --      --        --    51.5%    ``lane_place``
6     6     125.4 x 125.6    placement  +28.8     0         --      --        --    51.1%    ``lane_place``
7     6     125.4 x 125.6    routed     +9.5      0         +13.3   200       0     55.4%    ``lane_route``
8     6     125.4 x 125.6    routed     +25.5     0         +13.9   99        0     54.6%    ``lane_route``
9     6     125.4 x 125.6    routed     +42.7     0         +12.6   142       0     53.7%    ``lane_route``
10    6     125.4 x 125.6    routed     +40.2     0         +13.0   0         0     53.5%    ``lane_route``
11    6     125.4 x 125.6    routed     +33.2     0         +14.1   2         0     53.4%    ``lane_route``
12    6     125.4 x 125.6    routed     +43.8     0         +5.4    2         0     53.6%    ``lane_route``
====  ====  ===============  =========  ========  ========  ======  ========  ====  =======  ===============

VPC is ``VALUES_PER_CYCLE``. The lane is placed by ``make place-lane``,
routed to its GDS by ``make gds-lane`` and given its views by ``make
views-lane``. Its CI subset is ``make ci``. Runs 9, 10 and 12 are the
sign-off run's figures, runs 7, 8 and 11 the flow's own report.

2 Cluster top runs
==================

Each run of the top's flow that decided something is listed below, with its
record. Slack is setup at SS in the functional mode, with 5% OCV and 28 ps
uncertainty. Up to run 7 it is taken after placement and its repair with
ideal clocks, and from run 8 on the routed top's extracted wires with the
tree standing and the lane's routed views. Hold is the worst of SS, TT and
FF. Overflow counts gcell edges above the global router's adjusted capacity
(none was above its tracks), and DRC the router's violations. Utilization is
the standard cells' share of the core outside the macros.

====  ===============  =========  ========  ========  ======  ========  ====  =======  =================
Run   Die (um)         Stage      WNS (ps)  TNS (ps)  Hold    Overflow  DRC   Util.    Record
====  ===============  =========  ========  ========  ======  ========  ====  =======  =================
1     714.0 x 149.6    placement  -4.8      -9.5      --      --        --    --       ``cluster_place``
2     714.0 x 149.6    placement  -295.9    -3,424    --      --        --    --       ``cluster_place``
3     714.0 x 149.6    placement  -144.3    -1,241    --      --        --    --       ``cluster_place``
4     758.9 x 160.1    placement  -243.6    --        --      --        --    --       ``cluster_place``
5     758.9 x 160.1    placement  -171.2    -1,479    +16.5   --        --    19%      ``cluster_place``
6     758.9 x 160.1    placement  -170.5    -1,343    +16.1   --        --    19%      ``cluster_place``
7     758.9 x 160.1    placement  -110.6    -682      +15.8   --        --    19%      ``cluster_route``
8     758.9 x 160.1    routed     -318.2    -21,177   -13.5   3,418     0     25%      ``cluster_route``
9     758.9 x 160.1    routed     -265.8    -33,959   -2.1    3,524     0     25%      ``cluster_route``
10    758.9 x 160.1    routed     -684.4    -8,855    -5.8    3,324     0     25%      ``cluster_route``
11    758.9 x 160.1    routed     -50.9     -962      +3.5    3,885     0     24%      ``cluster_route``
12    758.9 x 160.1    ECO        +4.9      0         +3.5    3,885     0     24%      ``cluster_route``
13    758.9 x 160.1    ECO        +5.3      0         +3.5    3,885     0     24%      ``cluster_route``
A     758.9 x 160.1    glob. rt.  -130.8    -20,757   --      --        --    --       ``cluster_route``
B     758.9 x 160.1    glob. rt.  -195.6    -47,842   +11.5   --        --    --       ``cluster_route``
C     758.9 x 160.1    glob. rt.  -1,074    -1.36e6   -93.8   --        --    --       ``cluster_route``
D     758.9 x 160.1    ECO        -19.6     -27.1     -10.7   --        0     --       ``cluster_route``
E     758.9 x 160.1    ECO        +6.4      0         0.0     3,008     0     --       ``cluster_route``
F     758.9 x 160.1    glob. rt.  --        --        --      failed    --    --       ``cluster_route``
G     758.9 x 160.1    ECO        +6.8      0         0.0     3,008     0     --       ``cluster_route``
H     758.9 x 160.1    ECO        +6.8      0         +4.3    3,008     0     --       ``cluster_route``
I     758.9 x 160.1    ECO        +6.2      0         +4.1    3,008     0     --       ``cluster_route``
J     758.9 x 160.1    ECO        -8.4      -34.2     +4.1    --        0     --       ``cluster_route``
K     758.9 x 160.1    ECO        +16.2     0         -3.5    3,008     0     --       ``cluster_route``
L     758.9 x 160.1    ECO        +16.3     0         +3.9    3,008     0     --       ``cluster_route``
M     758.9 x 160.1    ECO        +15.9     0         +6.7    3,008     0     --       ``cluster_route``
====  ===============  =========  ========  ========  ======  ========  ====  =======  =================

The top is placed by ``make place-cluster``, routed to its GDS by ``make
gds-cluster`` and given its hand-off views by ``make handoff``. In runs 2 to
6 the worst ends are the scan ports of lanes 2 and 3, and the functional
paths of run 6 miss by 7.3 ps at most. From run 8 on the worst ends are the
scan ports of lanes 1 to 3 and the path from ``rst_n``. The functional paths
of run 10 miss by 35 ps at most, at the SRAM write data. From run 11 on
the lanes' scan chains pass gates opened by ``scan_en`` at the top, so the
scan ports have no functional paths, and ``rst_n`` counts from the clock's
edge. Runs 12 and 13 add the ECO stage on the routed database, which took
89 unneeded hold buffers off the SRAM write data and, in run 13, put
buffers back on 12 bare ports. Sign-off on run 12 failed only on those
ports; run 13 passed the whole sign-off (``cluster_route``, section 5).

Runs A to M take the hold buffers of run 13 to their causes
(``cluster_route``, section 6). Runs A, B, C and F stopped at global route,
where the figures are taken, and run F's global route overflowed after its
repairs. Run J was rejected. Run M, with 6,188 hold buffers where run 13 had
15,513, is the signed-off layout.

3 Release 1.1 ECO runs
======================

Each run of the ECO stage on the routed top of run M that decided something
is listed below, with its record (``eco_stalls``). Slack is from the flow's
final report on the router's extraction: setup at SS and hold at FF, in the
functional mode. Added and removed count cells against the 1.0 database,
fill aside.

====  =========  ========  ======  =====  =======  ======================================
Run   Stage      WNS (ps)  Hold    Added  Removed  Finding
====  =========  ========  ======  =====  =======  ======================================
X1    ECO        +15.8     +4.0    600    298      kept cells moved, names unescaped
X2    ECO        +8.9      +4.2    603    298      clock slew 68.0 ps at the counter
X3    ECO        -13.8     +4.1    604    298      counter's 16-bit carry chain
X4    ECO        +15.9     +3.1    589    298      new flop on a kept clock net, far off
X5    ECO        +15.9     +2.1    593    298      the same, new gates on their branch
X6    ECO        +15.9     +6.7    601    298      ``m_axis_tvalid`` port lost 224 ps
X7    ECO        +6.6      +7.2    687    298      164 taps, hold buffers on kept loads
X8    ECO        +15.9     +6.6    584    298      signed off
====  =========  ========  ======  =====  =======  ======================================

The stage ran by ``make functional-eco``, and ``make final-eco gds-eco``
wrote the final database, extraction and GDS of the flow variant ``eco``.
These targets and ``flow/eco/`` are at commit ``87d1c1f`` and no longer on
the main branch. The 1.0 top of run M reads +15.9 ps and +6.7 ps in the same
report.

4 Sign-off
==========

Release 1.1 is signed off on the layout of run X8 for the top and run 12 for
the lane. The ECO's configuration was run with ``--record`` and then under
the release bars (``make signoff-eco SIGNOFF_ARGS=--release``) in the main
checkout, and the lane's 1.0 verdict stands, since neither its files nor its
layout changed:

::

    SIGNOFF PASS vdec_cluster_eco: 32 passed; not applicable: antenna, rebuilt

The project's own checks on the ECO's netlists (``make structure-eco
checks-eco``) all pass, with the figures of ``eco_stalls.rst``, section 4.
These targets and ``signoff/vdec_cluster_eco.toml`` are at commit
``87d1c1f``. The release commit was then cloned afresh and built with an
empty build folder by ``make SIGNOFF_ARGS=--release`` (section 4.1).

4.1 Release 1.1 from a fresh clone
----------------------------------

The release commit ``87d1c1f`` (tag ``v1.1``) was cloned afresh and built
with an empty build folder and a clean working tree by ``make
SIGNOFF_ARGS=--release``. It rebuilt the lane and the 1.0 top to their GDS,
applied the patch, ran the ECO stage, whose final DEF was byte for byte that
of the main checkout, wrote the hand-off views, ran both sign-off runs under
the release bars and every own check, and ended in 47 minutes with no failed
step. The verdict lines, with the record compared and held at both levels
(28 and 29 figures):

::

    SIGNOFF PASS vdec_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster_eco: 31 passed; not applicable: lock, antenna, rebuilt

``lock`` had nothing to compare there, since the clone has no locked copy
beside it; the runs in the main checkout passed it. A second fresh clone of
the same commit, with an empty ``HOME``, passed ``.ci/run`` with 13 of 13
steps in 13.1 minutes, the ECO's step among them.

Release 1.0 still builds from its tag: a fresh clone of ``v1.0`` (commit
``9a7e204``) with an empty build folder passed ``make SIGNOFF_ARGS=--release``
in 39 minutes, with ``SIGNOFF PASS vdec_lane: 28 passed`` and ``SIGNOFF PASS
vdec_cluster: 30 passed`` and both records held.

Release 1.0 took both levels through the whole ``signoff run`` with ``--record``
on the layout of run M: the lane, whose layout is that of its run 12, and
the top, each at the commit that recorded ``signoff.csv``. The verdict
lines:

::

    SIGNOFF PASS vdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's figures are in ``cluster_route.rst`` (sections 5 and 6) and the
lane's in ``lane_route.rst``. The project's own checks on the same routed
netlists (``make structure-final`` and ``make checks``) all pass: 21 scan
chains shift end to end, no control output is unknown after reset at RTL or
gate level, 99.57% of the flops are gated, SLVT is 9.91% of the cells, the
power ratios are 2.7% in idle and 25.8% with one lane, the SRAM enables
hold, flat timing passes with port paths judged (setup +30.6 ps at SS, hold
+2.5 ps at FF), both timing models agree with their netlists, and the
lane-enable paths meet timing.

Run 13, at commit ``f7d34c3``, had passed both sign-off runs before, with a
clean ``make`` from a fresh clone of commit ``57f3932``.

The release commit ``9a7e204`` (tag ``v1.0``) was cloned afresh and built
with an empty build folder and a clean working tree by ``make
SIGNOFF_ARGS=--release``, which rebuilt both levels to their GDS and
hand-off views and ran every sign-off under the release bars and every own
check. It ended with exit status 0 in 41 minutes, with the same figures as
above, its record compared and held at both levels:

::

    PASS  record       28 of 28 items passed
    SIGNOFF PASS vdec_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       29 of 29 items passed
    SIGNOFF PASS vdec_cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock check had nothing to compare in that clone, which stands alone; the
recording runs of this section passed it. Every own check passed there:
reset at RTL and gate level, gated flops 99.57%, SLVT 9.91%, 21 scan chains,
power ratios, SRAM enables, flat timing, the power table, both levels' timing
models at three corners and the lane-enable paths.


5 Release 1.2 runs
==================

Release 1.2 lays out both levels again with the function of release 1.1
(``revision_1_2``). Its lane runs L1 and L2 and its top runs T1 to T7, E1,
E2, F1 to F3 and G1 are listed there with their changes, figures and
outcomes; lane run L2 and top run G1 are the signed-off layouts. Both were
signed off with ``--record``, which renewed ``runs/signoff.csv``, and then
under the release bars (``make signoff-lane signoff-cluster
SIGNOFF_ARGS=--release``) in the main checkout:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

The project's own checks on the same layouts (``make structure-final`` and
``make checks``) all pass, with the figures of ``revision_1_2``, section
4.5. The top's flow repeats at its thread count: run G1 was first made by the
ECO on a copy of run F3's routed folder, and then made again from placement
in ``build/cluster`` at 8 threads, with the same final slacks (+29.8 ps at
SS and +7.9 ps at FF in the flow's report).

5.1 Release 1.2 from a fresh clone
----------------------------------

The release commit ``646c7ad`` (tag ``v1.2``) was cloned afresh and built
with an empty build folder and a clean working tree by ``make
SIGNOFF_ARGS=--release``. It rebuilt both levels from ``rtl/`` to their GDS,
whose top DEF was byte for byte that of the main checkout, wrote the
hand-off views, ran both sign-off runs under the release bars and every own
check (``make structure-final checks``), and ended in 46 minutes with no
failed step. The verdict lines, with the record compared and held at both
levels (28 and 29 figures):

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: lock, antenna, rebuilt

``lock`` had nothing to compare there, since the clone has no locked copy
beside it; the runs in the main checkout passed it. A second fresh clone of
the same commit, with an empty ``HOME``, passed ``.ci/run`` with 12 of 12
steps in 13.8 minutes.


6 Release 1.2.1 runs
====================

Release 1.2.1 is a metal-only ECO on the routed top of release 1.2 (top run
G1), with the lane of run L2 unchanged. Its stage runs, the routing trials
T1 to T5 and the mappings J1, J2, K1 to K5c, M1 and M2, are listed in
``eco_1_2_1.rst`` with what each showed; run M2 is the signed-off layout.
It was signed off with its own configuration and ``--record``, which renewed
the ``vdec_cluster_eco`` rows of ``runs/signoff.csv``:

::

    SIGNOFF PASS vdec_cluster_eco: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars in the main checkout (``make signoff-lane signoff-eco
SIGNOFF_ARGS=--release``), with the record held at both levels:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster_eco: 32 passed; not applicable: antenna, rebuilt

A fresh clone of ``5da00cb`` with an empty build folder ran ``make
SIGNOFF_ARGS=--release`` in 43 minutes, with its ECO'd top DEF byte for
byte that of the main checkout and the records held:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster_eco: 31 passed; not applicable: lock, antenna, rebuilt

``lock`` has no locked copy beside a clone. Every own check passed except
``masks-eco``, which failed on the 1.2 top's GDS, missing because no target
asked for it. Commit ``e09645f`` adds it as a prerequisite, and ``make
masks-eco`` then passed in the same clone (6 layers differ: V1, M2, V2, M3,
V3, M4; the lane's GDS equal). A second clone of ``5da00cb`` with an empty
``HOME`` passed ``.ci/run``, 14 of 14 steps in 13.2 minutes.


7 Release 1.3 runs
==================

Release 1.3 lays out both levels again with ``clk`` at 0.888 ns. Its plan,
runs and sign-off are recorded in ``runs/speed_grade_1_3.rst``, with the
routed pictures ``runs/lane_routed_1_3.png`` and
``runs/cluster_routed_1_3.png``. The runs that decided something are listed
below. Setup is the flow's final report at SS, hold its worst at FF.

====  =====  ===============================================  =========  =========  =========================
Run   Level  Change                                           Setup SS   Hold FF    Outcome
====  =====  ===============================================  =========  =========  =========================
L1    lane   RTL of 1.3, flow of 1.2                          +22.8      +9.6       kept, sign-off +28.3 ps
C1    top    write stage behind its own clock gates           --         --         stopped, -416.8 ps at
                                                                                    global route
C2    top    write stage ungated                              +20.4      +8.4       clock pin 88.8 ps at TT
C6    top    clock repair with repeaters and splits           +19.9      +8.2       IR 2.24% at one point
C7    top    C6 with large SLVT buffers padded                +5.3       +6.0       dropped
C8    top    C6 with denser M5 from the floorplan             --         --         stopped, -199.9 ps at
                                                                                    global route
C9    top    C6 with denser M5 built at global route          +15.1      +8.4       kept, sign-off +19.9 ps
====  =====  ===============================================  =========  =========  =========================

Runs C3 to C5 differ from C2 only in the clock repair
(``runs/speed_grade_1_3.rst``, section 4). The ``--record`` runs of lane run
L1 and top run C9 in the main checkout renewed ``runs/signoff.csv``:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars the lane gave, in the main checkout:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults

A fresh clone of ``2d09a5a`` with an empty build folder ran ``make
SIGNOFF_ARGS=--release`` in about 58 minutes, with both routed DEFs byte for
byte those of the main checkout and both records held:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: lock, antenna, rebuilt

A second clone with an empty ``HOME`` passed ``.ci/run``, 13 of 13 steps in
14.6 minutes.

8 Release 1.4 runs
==================

``clock_plan_1_4.rst`` records release 1.4: the clock figures of release
1.3 by sink group, the plan's parts and the run that decided each, lane
runs L1 to L6, top runs P1 to P14 (P11E is P11 with the routed ECO's last
hold repair at 13 ps, the first candidate), hold buffers by class before
and after, the clock-slew repair of the tree stage, the sign-off and
release 1.3 against release 1.4. The pictures are ``cluster_routed_1_4.png``
(the routed top of run P14) and ``cluster_clock_1_4.png`` (its clock nets
and cells over the outline).

``signoff run --record`` of lane run L6 and of top run P14 in the main
checkout renewed ``runs/signoff.csv``:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars, in the main checkout with the lock beside it:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

The first candidates, commits ``4407b1c`` and ``396db5d`` (lane run L5, top
runs P11 and P11E), were signed off the same way; a fresh clone of
``396db5d`` with an empty build folder gave ``SIGNOFF PASS`` at both levels
(29 and 31 passed, not applicable: lock, antenna, rebuilt, and levels and
faults in the lane) with both records held, and its ``make`` failed only in
``checks`` at ``clock-pin-slew``; a second clone with an empty ``HOME``
passed ``.ci/run``, 14 of 14 steps in 18.8 minutes.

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

9 Release 1.4.1 runs
====================

``copy_abandon_1_4_1.rst`` records release 1.4.1: the copy handshake's
fault across a core reset alone and its mend, the bench sweep that fails on
release 1.4's RTL, top runs P15 to P17 (P15 on the first form of the mend,
P16 the release layout, P17 a split of buffer nets in the tree stage's
repair, not kept), the sign-off and what was not met. Lane run L6 is
release 1.4's, built again from the same files. The pictures are
``cluster_routed_1_4_1.png`` (the routed top of run P16) and
``cluster_clock_1_4_1.png`` (its clock nets and cells over the outline).

``signoff run --record`` of lane run L6 and of top run P16 in the main
checkout renewed ``runs/signoff.csv`` (the top's record run failed
``levels`` alone, on a lane report older than the last RTL change). Under
the release bars, in the main checkout with the lock beside it:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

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

10 Release 1.4.2 runs
=====================

``clock_slew_1_4_2.rst`` records release 1.4.2: the top's clock-pin slew
lost in release 1.4.1 and the tree stage's repair of any clock net, top
runs P18 to P33 from run P16's placement (P26 the release layout, made
again in the main checkout from the committed files with the same
figures), the bench's run time, the sign-off and what was not met. Lane run
L6 is built again with the same DEF. The pictures are
``cluster_routed_1_4_2.png`` (the routed top of run P26) and
``cluster_clock_1_4_2.png`` (its clock nets and cells over the outline).

Both levels were signed off in the main checkout after ``make``, and
``signoff run --record`` of top run P26 renewed ``runs/signoff.csv``:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars, in the main checkout with the lock beside it:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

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

11 Release 1.4.3 runs
=====================

``clock_gates_1_4_3.rst`` records release 1.4.3: the configuration copy's
registers 7.4 ps outside their clock window at FF in release 1.4.2, the
tree stage's step that lets a late clock gate drive its registers without
the buffer below it, top runs P34 to P36 from run P26's placement at three
thresholds (P35 the release layout, made again in the main checkout from
the committed files with the same DEF), the sign-off and what was not met.
Lane run L6 is built again with the same DEF. The pictures are
``cluster_routed_1_4_3.png`` (the routed top of run P35) and
``cluster_clock_1_4_3.png`` (its clock nets and cells over the outline).

Both levels were signed off in the main checkout after ``make``, and
``signoff run --record`` of top run P35 renewed ``runs/signoff.csv``:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

Under the release bars, in the main checkout with the lock beside it and
in folders of their own:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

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
