..
   ===========================================================================
   copy_abandon_1_4_1.rst : release 1.4.1, copy handshake across a core reset
   ===========================================================================

==============================================
Release 1.4.1: copy handshake across a reset
==============================================

Release 1.4.1 mends the configuration copy between the ring and the core
for a core reset alone that cuts a copy. The ports, pins, outlines, clock
and lanes are those of release 1.4. The top was laid out again with release
1.4's flow (runs P15 and P16), and the lane's layout is release 1.4's run
L6, built again from the same files.

1 Fault
=======

A core reset of eight or more ``clk`` cycles that began after an apply and
ended within about 23 ns of it left the four-phase copy with no state on
the core side, while the ring side still took or answered the request made
before the reset. The core took that acknowledge as the answer to its
post-reset request. It then staged the configuration taken before the
reset, so a ``CTRL`` of 0 or a ``LIMIT`` of 4 written during the reset was
lost (the input opened, or the lanes judged by ``LIMIT`` 10), or it dropped
a request too short for the ring's synchronizer, so that the status
registers kept the cut copy's snapshot (``COPIES`` 3 or 4 and the old
counts, where 1 and zeros were due). A post-reset copy cut by a second
reset failed the same way. Returning ``COPY_TAKE`` to idle when the request
falls only moved the window, because an acknowledge raised while the ring
side still saw the old request could reach a core that had just raised its
new one.

2 Mend
======

The core now leaves its reset with ``copy_abandon`` raised and requests its
post-reset copy only after it has seen ``abandon_acknowledge``, the ring
side's echo of it, rise and fall (``vdec_config_copy``, states
``COPY_ABANDON`` and ``COPY_RESUME``). While the ring side sees
``copy_abandon`` it holds its copy idle with the acknowledge low, takes no
configuration and keeps an apply pending (``vdec_ring_node``). The abandon
passes the request's synchronizer, so the two arrive together. The core's
snapshot is not loaded at a reset edge. Every acknowledge that the core takes
after a reset therefore answers a request made since that reset, and the
ring side samples the status words only while they stand still. The
crossing reasons of the sign-off configuration and the Interface
specification, section 5.3, describe the handshake as it now is.

3 Bench
=======

The ``core_reset`` run of the top bench (``+test=core_reset +copy_reset``)
ends with a sweep of 262 points. A core reset begins 0 to 25 ns after the
``ring_clk`` edge that samples an apply, in steps of 0.5 ns, with ``CTRL``
0 written inside it at resets of 8 cycles and of 12, 16 or 20 cycles in
turn, and with ``LIMIT`` 4 written at resets of 8 cycles and of 10, 14, 17
or 20 cycles in turn. A second sweep cuts the post-reset copy of an earlier
reset of eight cycles, from 8 to 22 ns after its release, with ``CTRL`` 0
written. Every other point with a reset of 12 cycles or more also samples an
apply inside the reset. After each release the input must stay closed for
60 ring cycles, or the lanes must keep ``LIMIT`` 4, and ``COPIES`` must read
1 with every count 0. The results are below, from the simulator on the RTL.

==================================================  =============================  ===================
Handshake                                           Points failed                  Run
==================================================  =============================  ===================
Release 1.4 (commit ``bf76b75``)                    66 of 262                      ``core_reset``
Release 1.4.1                                       0 of 262                       ``core_reset``
==================================================  =============================  ===================

The first failure on release 1.4 is ``CTRL 0 written in a core reset of 20
cycles from 2.5 ns after the apply: COPIES 3, expected 1, VALUES_0 8,
expected 0``. As a run of its own the sweep failed at 65 points, of which
20 opened the input 3 to 7 ring cycles after the release, 23 left the
lanes at ``LIMIT`` 10, 12 kept the old status and 19 opened the input after
a cut post-reset copy (some points failed in two ways). The sign-off's limit
of twelve bench runs put the sweep into the ``core_reset`` run. With it the
twelve runs took 42 to 45 s in all on a loaded machine, against the
sign-off's target of 40 s, which is a note there and not a failure.

4 Layout
========

Top run P15 was release 1.4's flow on the first form of the mend, which
also returned ``COPY_TAKE`` to idle when the request fell. Sign-off's
coverage showed that arm unreached, since the request and the abandon
change at one ``clk`` edge and pass one synchronizer with the abandon
first, so it was taken out, and run P16 is the release layout. Runs P15
and P16 placed and routed in one pass with release 1.4's flow. Run P17 is
run P16 with a change to the tree stage's repair (section 5). The figures are
the flow's final report (setup at SS, hold the worst of SS, TT and FF) and
``make hold-classes-cluster`` at FF.

=====  ==========================  ========  =======  =======  ===========  ===========================
Run    Change                      Setup     Hold     Hold     Write stage  Global route (edges over
                                                      buffers                adjusted capacity)
=====  ==========================  ========  =======  =======  ===========  ===========================
P14    release 1.4                 +18.0     +13.1    3,588    414 on 328   --
P15    first form of the mend      +39.2     +13.2    3,846    115 on 112   609, all with free tracks
P16    release 1.4.1               +46.0     +13.1    3,344    246 on 174   1,452, all with free tracks
P17    P16, buffer nets split      +41.6     +13.1    --       --           not kept (section 5)
=====  ==========================  ========  =======  =======  ===========  ===========================

Setup and hold are in ps. The change of a few dozen cells moved the whole
placement, as release 1.4's runs showed for the lane's views: in run P15
586 hold buffers stood between the distributor's head register and lane
0's gearbox, and in run P16 none. Run P16's hold buffers by class at FF are
1,868 on the input ports, 1,060 on scan paths, 246 into the write stage, 87
from lane pins, 76 into the tensor banks, 5 from scan ports, one in the
core reset's synchronizer and one at a clock gate's enable. Its placement's
wire length is 715.8 mm (run P14: 716.3 mm), and detailed routing ended
with no violation.

5 Sign-off
==========

``signoff run --record`` of lane run L6 and of top run P16 in the main
checkout renewed ``runs/signoff.csv``. The lane's record moved only in its
bench figures: the post-reset copy now lands 27 ``clk`` cycles later, so
every measured window starts 24 ns later, the short-segment rate reads
29.0 instead of 29.9 bytes a cycle, and the lane's full-load power by its
own run 26.38 mW instead of 26.76 mW. The lane's timing is that of release
1.4 to the picosecond.

The record runs gave:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vdec_cluster (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record

The top's record run failed ``levels`` alone, because the lane's sign-off
report in its folder had been made before the last change to
``vdec_ring_node`` (which the lane's bench simulates); the lane was signed
off again in that folder, and both levels then passed under ``--release``
in the main checkout, with the locked files beside it and both records held
(28 and 29 figures). The top's release run wrote to a folder of its own
(``build/signoff_release``), so that ``make checks`` could read the record
run's extraction meanwhile:

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

The worst paths of the top's sign-off timing, functional mode:

::

    SS setup  +54.6 ps  g_lane[0].u_drain.next_valid -> u_desc_queue.fill[11]
    SS setup  +58.1 ps  s_axis_tdest[0] (input port) -> u_distributor.ready
    FF hold   +10.8 ps  g_lane[2].u_drain.slot_data[655] -> g_lane[1].u_drain.slot_data[119] (scan input)
    FF hold   +11.1 ps  g_lane[1].u_drain.slot_data[664] -> g_lane[3].u_drain.slot_data[665] (scan input)

Top by corner, functional mode (run P16): setup +54.6, +176.1 and +233.7 ps
at SS, TT and FF, hold +22.8, +15.2 and +10.8 ps; scan shift +4.61 ns at
SS. Lane (run L6): setup +44.9, +115.2 and +146.1 ps, hold +23.0, +15.9 and
+8.9 ps; scan shift +5.76 ns. Top cells at synthesis 30,788 (release 1.4:
30,734). IR drop 1.33% at the top. Full-load power by sign-off 178.9 mW
(release 1.4: 181.5 mW), with each lane at the 26.38 mW of its own run.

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

The project's own checks on the same routed netlists (``make
structure-final checks``) passed but for two, listed below: flat timing
+53.9 ps at SS and +8.8 ps at FF on the registers, +55.6 ps and +11.5 ps
on the ports; lane-enable timing at least +215.8 ps of setup at SS and
+124.1 ps of hold at FF; idle 2.9% of full load (cells) and one lane 27.0%;
no stray SRAM enable; 99.55% of the cluster's flops gated, 13.84% SLVT; 21
chains shift, core-clock chains of 1,872 or 1,873 flops and the ring chain
of 504; spare cells within 23.2 um (lane) and 26.3 um (top); no control
output unknown after reset; no clock cell changed after the tree stage at
either level; the own power table 170.7 mW at full load, with clock trees of
12.3 mW at the top and 5.9 mW in each lane.

``make clock-pin-slew`` fails on the top: 14 clock pins come over 60 ps at
TT, the worst at 74.2 ps on three buffers 70 to 90 um from their BUFx24
driver, which drives ten buffers over 212 um of wire, and the rest on trunk
nets of 100 to 280 um behind BUFx24 drivers and on one BUFx12f leaf of
clock gates (61.7 ps). Release 1.4 (run P14) had 51.6 ps at the worst pin.
The tree stage's repair can neither enlarge a BUFx24 nor split a net whose
loads are all buffers, and it read those nets at 61 to 80 ps at SS. Run P17
tried a split of such nets, with the second half of the loads on a BUFx24
beside the driver: it left 4 pins over 60 ps (worst 73.9 ps, a single
load 128 um from its BUFx24), and it was not kept. ``make clock-arrivals``
fails as in release 1.4, with other groups: the tensor banks' SRAM pins
come 29.6 ps after the write stage's mean at SS (planned 30 ps ahead;
release 1.4: 6.7 ps after), while the queue's now lead by 43.0 ps, and six
top groups leave their windows by 0.8 to 11.8 ps.

6 Not met and not run
=====================

The pending list (``signoff/pending``) and the README name what release
1.4.1 misses. Of release 1.4's own targets, the top's hold buffers (3,344
against 2,800, 1,868 on the input ports) and the write stage's (246 on 174
of its inputs) stay missed, and the cluster's aim of 4,600 is now met
(4,400). The clock-pin slew of the top, met in release 1.4, is missed
again (section 5), and the SRAM leads and clock windows are missed in other
places than in release 1.4. No run was made against these beyond run P17.

The sweep runs in RTL simulation with ideal clocks, so it cannot show a
synchronizer that resolves a cycle late or a status bit sampled while it
changes. Those rest on the crossing check and on the argument of section 2.
The write is always sampled at the first ring edge inside the reset, each
reset length other than 8 cycles is tried only at every third or fourth
offset, and a reset ends at a falling ``clk`` edge, so it is up to one cycle
longer than its count. In the second sweep the cut copy's snapshot already
reads ``COPIES`` 1 and zeros, so only the input check can catch it there.
The review's cases (``doc/design_review.rst``) were not run again on run
P16.
