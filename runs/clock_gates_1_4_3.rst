..
   ===========================================================================
   clock_gates_1_4_3.rst : release 1.4.3, late clock gates drive their registers
   ===========================================================================

=====================================================
Release 1.4.3: late clock gates drive their registers
=====================================================

Release 1.4.3 lays the top out again with a tree stage that takes the
buffer below a late clock gate away, so that the gate drives its registers
itself. The RTL, ports, pins, outlines, 888 ps clock and lane are those of
release 1.4.2, and the lane's layout is run L6, built again from the same
files with the same DEF. The top's release layout is run P35.

1 Fault
=======

In release 1.4.2 (top run P26) the configuration copy's status registers
came up to 302.4 ps after ``clk`` at FF, against a planned window that ends
at 295 ps: 7.4 ps out, where release 1.4's worst group was 5.9 ps out. The
latest of them hung on two clock gates (``clockgate$_222`` and
``clockgate$_232``, ICGx1) in the top channel, 160 um from the root, each
with a BUFx4 of its own below it that the tree builder had put there for
its six registers. At FF the path ran from the root through two repeaters
of the slew repair to a leaf at 259.3 ps, the gate added 21.6 ps, its
buffer 19.3 ps and the wire to registers up to 22 um away 2.2 ps.

The placement's wire estimate put these registers 25 to 30 ps after the
mean of the core's registers at SS, above the 20 ps from which the tree
stage moves a late gate up the tree. A move goes by whole buffer levels,
though, and the level above their leaf would have gained more than their
lateness less 5 ps, so the stage left their gates where they were (no
message of the move step names them). Release 1.4.2's runs P27 to P33,
which moved gates or whole subtrees further up, overloaded the trunk nets
above them or made other groups late, and a move up the tree also takes
the gate's enable setup slack.

2 Mend
======

After the late gates have moved up the tree, each clock gate whose
registers arrive more than 10 ps after the mean (``CLUSTER_COLLAPSE_LATE``
in ``flow/cluster/backend.mk``) and that reaches them through one buffer of
its own, which drives registers alone, loses that buffer: its registers
move onto the gate's output net, and the gate takes the size that the
buffer had (ICGx2 for BUFx2, ICGx3 for BUFx4, ICGx5 for BUFx8 and larger)
if it was smaller. The registers gain the buffer's delay, 15 to 20 ps at
FF, while the gate's clock pin, and with it the enable's timing, stays as
it was. The slew repair that follows reads the changed nets.

In run P35 the step took the buffer from 138 gates: 53 of the tensor
banks (most of them the write stage's), 30 of the distributor, 28 of drain
3, 25 of the configuration copy and 2 of the descriptor queue.

3 Runs
======

Runs P34 to P36 take the top from run P26's placement through the tree,
routing, the ECO and the final report, and differ only in the threshold.
Run P35's flow was committed, and the main checkout then made the same
layout again from those files as the release run, with the same DEF byte
for byte. The table gives the flow's setup at SS, the worst clock pin at
TT (``make clock-pin-slew``), the lead of the latest tensor-bank SRAM pin
over the write stage's mean at SS and the latest configuration-copy
register at FF (``make clock-arrivals``), the farthest that any top group
leaves its window, and the top's hold buffers (``make
hold-classes-cluster``).

=====  =========  =====  =======  ========  =========  ========  ====================  =======
Run    Threshold  Gates  Setup    Worst     SRAM lead  Config.   Farthest outside      Hold
       (ps)              (ps)     pin (ps)  (ps)       copy FF   (ps)                  buffers
=====  =========  =====  =======  ========  =========  ========  ====================  =======
P26    --         --     +45.2    57.4      +12.4      302.4     7.4 config copy FF    3,510
P34    15         85     +46.4    52.1      +11.5      297.7     3.9 ring node SS      3,384
P35    10         138    +51.6    51.4      +9.3       295.9     4.2 SRAM pins FF      3,176
P36    5          412    +24.9    56.7      +9.5       298.1     3.1 config copy FF    3,263
=====  =========  =====  =======  ========  =========  ========  ====================  =======

Run P26 is release 1.4.2's layout, for comparison. From 5 ps the step took
so many gates that the timing of the tree's loads changed widely and setup
at SS fell by 27 ps against P35. Run P35 is kept as the release layout: it
has the best setup, the fewest hold buffers and the configuration copy
closest to its window, and no group more than 4.2 ps outside its window.
Its remaining latest configuration-copy registers (``copy_status[64]`` and
``[65]``, 295.9 ps) hang on ``clockgate$_231``, an ICGx5 after the step,
whose six registers lie 50 um apart on either side of it.

The groups outside their windows in run P35 are the tensor banks' SRAM pins
from 235.8 ps at FF against 240, the ring node from 256.1 ps at SS against
260, the row writer's two registers at 377.7 ps at SS and 239.3 ps at FF
against 380 and 240, and the configuration copy up to 295.9 ps at FF
against 295. The write stage, 464.0 ps at SS and 296.5 ps at FF in run
P26, now ends at 455.4 and 290.0 ps, inside its window.

4 Sign-off and own checks
=========================

Both levels were signed off in the main checkout after ``make``, and then
``signoff run --record`` of top run P35 renewed ``runs/signoff.csv`` (the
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

    SS setup  +61.9 ps  s_axis_tvalid (input port) -> u_distributor.ready
    SS setup  +66.8 ps  g_lane[3].u_drain.current_valid -> u_desc_queue.fill[23]
    FF hold   +10.3 ps  g_lane[3].u_drain.slot_data[169] -> u_tensor_banks.stage_data[169]
    FF hold   +10.5 ps  g_lane[3].u_drain.slot_data[432] -> u_tensor_banks.stage_data[306]

The table compares the top's figures with those of release 1.4.2.

=========================================  ============  ============
Figure (top, sign-off or own check)        1.4.2 (P26)   1.4.3 (P35)
=========================================  ============  ============
Setup SS / TT / FF (ps)                    +56.6 /       +61.9 /
                                           +173.2 /      +174.9 /
                                           +228.1        +228.8
Hold SS / TT / FF (ps)                     +33.1 /       +16.2 /
                                           +20.6 /       +16.3 /
                                           +10.1         +10.3
Scan shift setup, SS (ns)                  +4.57         +4.65
Worst clock pin at TT (ps)                 57.4          51.4
Latest tensor-bank SRAM pin against the    12.4 ahead    9.3 ahead
write stage's mean at SS (ps)
Latest configuration-copy register, FF     302.4         295.9
Farthest group outside its window (ps)     7.4           4.2
Hold buffers (top)                         3,510         3,176
Write stage's hold buffers                 377 on 211    214 on 150
Clock buffers (top)                        2,962         2,824
IR drop                                    1.33%         1.33%
Full-load power by sign-off (mW)           179.8         179.2
Own power table, cluster (mW)              171.7         171.1
SLVT share of the cluster                  14.38%        13.84%
=========================================  ============  ============

The top's hold buffers at FF serve the input ports (1,803), scan inputs
(1,063), the write stage (214 on 150 of its 537 inputs), lane pins (76),
the tensor banks (14), the scan ports (5) and one clock gate's enable. The
cluster's hold buffers are 4 x 264 + 3,176 = 4,232. Hold at SS fell from
+33.1 to +16.2 ps, still above the +5 ps that release 1.4 aims at FF.

The project's own checks on the same routed netlists (``make
structure-final checks``) passed but for ``clock-arrivals``: every clock pin
at 60 ps or less at TT (top 51.4 ps at ``clkbuf_2_0__f__16607_/A``, lane
53.6 ps); flat timing +59.6 ps at SS and +8.8 ps at FF on the registers,
+59.6 ps and +11.4 ps on the ports; lane-enable timing at least +303.9 ps
of setup at SS and +137.6 ps of hold at FF; idle 3.1% of full load and one
lane 27.1%; no stray SRAM enable; 99.55% of the cluster's flops gated,
13.84% SLVT; 21 chains shift; spare cells within 23.2 um (lane) and 26.3 um
(top); no control output unknown after reset; no clock cell changed after
the tree stage at either level; the own power table 171.1 mW at full load,
with clock trees of 12.6 mW at the top and 5.9 mW in each lane.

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

5 Not met and not run
=====================

The pending list (``signoff/pending``) and the README name what release
1.4.3 misses. The top's hold buffers (3,176 against 2,800) and the write
stage's (214 on 150 of its inputs) stay missed, though the top's is the
lowest of any release from 1.3 on and the write stage's the lowest since
release 1.4. The tensor banks' SRAM pins lead the write stage by
9.3 ps against a plan of 30 ps, and four top groups leave their windows by
4.2 ps or less. ``make clock-arrivals`` therefore still fails at both
levels. The figures of the trial runs come from the flow's reports and the
own checks on each trial's routed database, not from sign-off. The review's
cases (``doc/design_review.rst``) were not run again on run P35.
