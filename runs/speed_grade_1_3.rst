..
   ===========================================================================
   speed_grade_1_3.rst : release 1.3 at 0.888 ns, plan and runs
   ===========================================================================

===================================================
Release 1.3, the 1.125 GHz speed grade
===================================================

Release 1.3 lays out both levels again with ``clk`` at 0.888 ns in the
functional mode. The function, the abstract and the other limits are those
of release 1.2.1. This record gives the timing plan made on the routed
layouts of release 1.2.1, the RTL changes it led to, the layout runs of each
level and the sign-off.

1 Plan
======

1.1 Starting point
------------------

The routed lane of release 1.2 (run L2) and the routed top of release 1.2.1
(run G1 with the metal-only ECO) were built again from commit ``e09645f`` and
timed by ``signoff run --only slack`` with the limits and the SDC at 0.888 ns.
Every end below +15 ps at SS in the functional mode was then listed from the
same netlists, extraction and effective constraints, and sorted by launching
and capturing register group. Ports were judged by sign-off's port checks and
by ``scripts/flat_timing.py`` across the hierarchy.

The figures of release 1.2.1 at 0.888 ns are listed below (ps).

==========================  ============  ============  ============
Figure                      Lane          Top           Flat
==========================  ============  ============  ============
Setup SS, functional        +2.9          -12.0         -12.3
Setup TT, functional        +88.3         +154.7        --
Setup FF, functional        +133.1        +207.2        +207.6
Hold SS                     +28.0         +27.8         +27.8
Hold TT                     +17.1         +19.4         --
Hold FF                     +4.3          +5.1          +3.5
Ends below +15 ps           12            12            --
Ends below 0 ps             0             3             3
Ports, setup SS             +47.0         +125.0        +54.6
==========================  ============  ============  ============

1.2 Classes
-----------

Each class below is a group of ends below +15 ps with one cause, read from
its worst path. The fix is chosen at that cause.

=====  =====================================  =====  ========  ==================================  ====================================
Class  Ends                                   Count  Worst     Cause                               Fix
=====  =====================================  =====  ========  ==================================  ====================================
L1     lane, ``u_delta_unit.sum_keep_base``   4      +2.9 ps   logic depth and skew: the restart   RTL: the select moves behind the
       to ``out_values``                                       flag fans out through two OR2       adds, so the flag reaches only the
                                                               levels into all 64 adder bits,      last mux; synthesis at 0.888 ns
                                                               then 16 FAx1 cells in a row; the    widens the carry networks
                                                               flag's flop is clocked 42 ps after
                                                               the capture flops
L2     lane, ``u_varint_decode.values`` to    7      +6.7 ps   logic depth: the prefix sums of     synthesis at 0.888 ns, which sizes
       ``u_delta_unit.sums``                                   six 64-bit values, one adder tree   the tree's carry network to the
                                                               with one carry network              clock; no register, since one here
                                                                                                   would add a cycle to every value
L3     lane, ``u_bank_writer.end_head`` to a  1      +11.4 ps  skew: a clock-gate enable, checked  sizing and placement in the new run
       bank clock gate's enable                                at the gate's early clock
T1     top, drain slot flags to the tensor    12     -12.0 ps  hold cells on a setup path, wire    RTL: a write stage of 537 flops
       banks' write data                                       and skew: see below                 beside the banks, so that the
                                                                                                   drains' selects end on flops and
                                                                                                   the SRAMs' hold cells lie on a
                                                                                                   short path of their own
=====  =====================================  =====  ========  ==================================  ====================================

The worst path of class T1 at SS, as sign-off reports it, is cut down below
(ps). The drain's flag is launched at 449.7 ps through its engine's own clock
gate and seven buffer levels, the deepest subtree of the top. From there the
slot select, the round-robin pick and six repeaters for the 512-bit fan-out
take 540 ps, and two delay cells that hold repair put there for the SRAMs'
50 ps hold take 186.6 ps. The bank's clock arrives at 419 ps through its
ICGx5.

.. code-block:: text

   0.4497 ^ g_lane[0].u_drain.slot_ready[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5180 ^ g_lane[0].u_drain.slot_ready[0]$_DFF_P_/QN
   0.6004 ^ hold37927/Y (HB1xp67_ASAP7_75t_R)
   0.8635 v rebuffer6571/Y (BUFx6f_ASAP7_75t_SL)
   1.0001 v rebuffer6569/Y (BUFx6f_ASAP7_75t_SL)
   1.1199 ^ rebuffer5428/Y (BUFx3_ASAP7_75t_L)
   1.2576 ^ hold33558/Y (HB2xp67_ASAP7_75t_R)
   1.2587 ^ u_tensor_banks.g_group[1].g_bank[0].u_bank.u_macro/wd_in[94] (fakeram_256x128)
   1.3070 ^ u_tensor_banks.g_group[1].g_bank[0].u_bank.u_macro/clk
  -0.0120   slack (VIOLATED)

The worst path of class L1, cut down the same way, shows the flag's OR2
levels and the ripple of full adders (ps).

.. code-block:: text

   0.2415 ^ u_delta_unit.sum_keep_base$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
   0.3012 v u_delta_unit.sum_keep_base$_DFFE_PP_/QN
   0.3330 v _34876_/Y (OR2x2_ASAP7_75t_SL)
   0.3662 v _35877_/Y (OR2x2_ASAP7_75t_L)
   0.3944 ^ _35878_/CON (FAx1_ASAP7_75t_L)
   ... 15 more FAx1 and MAJx2 stages ...
   1.0339 ^ _35909_/Y (XOR2x2_ASAP7_75t_R)
   1.0339 ^ u_delta_unit.out_values[271]$_DFFE_PP_/D
   0.1997   capture clock at u_delta_unit.out_values[271] (plus one period)
  +0.0029   slack (MET)

1.3 Named paths
---------------

The paths that the requirements and the plan name are listed below at
0.888 ns on the 1.2.1 layouts (SS, functional).

=======================================================  ===========  ===================================
Path                                                     Slack        Source
=======================================================  ===========  ===================================
Lane running delta base loop (``sum_keep_base`` and      +25.6 ps     sign-off's netlist and extraction,
``base`` to ``base``)                                                 effective constraints
Lane cross-beat carry offset (``carry_length``)          +164.2 ps    same
Lane carry bytes (``carry_bytes``)                       +135.7 ps    same
Top drain to tensor-bank write data                      -12.0 ps     sign-off ``slack``
``m_axis_tready`` to the output's clock gate             +51.0 ps     block timing of the top at SS
Lane enables, top side (least of four lanes)             +130.4 ps    ``scripts/lane_enable_timing.py``
Lane enables, pin to capture flop inside the lane        +67.9 ps     same
=======================================================  ===========  ===================================

1.4 Router room
---------------

The top's router was near its limit in release 1.2 (runs T3, T4 and T7,
``runs/revision_1_2.rst``). The write stage adds 537 flops and no net
across the bands. The 512-bit bus from the row writer now ends on the stage
flops, which the placer puts between the drains and the banks, and the
stage drives the banks over short nets, so the repeaters that the long
write-data nets carried leave the crowded area beside the banks. The lane's
change stays inside the delta unit. Sizing of the lane's adders changes no
net count. The clock-slew repairs of section 1.5 upsize drivers and add
buffers on clock nets only.

1.5 Clock-pin slew
------------------

Release 1.3 bounds the slew at every clock pin of both trees at 60 ps at TT,
buffers and clock gates included (``make clock-pin-slew``). On the 1.2.1
layouts it fails at both levels: the lane has two clock-gate pins at 60.8
and 60.6 ps behind one BUFx24 leaf buffer with 35 loads, and the top has ten
pins over 60 ps, nine of them buffer inputs in the drains' gated trees (up
to 186.9 ps) and one a tensor bank's gate (60.7 ps). The cause is wire: a
clock net that the router takes round the crowded bands, or a leaf with too
many loads. The routed-database repair step of each level, which already
gave register pins of slow clock nets a stronger driver at the top, now
looks at every clock pin of both levels: a clock net with any pin above the
threshold at SS gets a driver two sizes up, and a far pin that the wire
alone slows gets a buffer of its own, before the stage's last hold repair.

2 RTL changes
=============

Two changes follow from the classes. Each is covered by hand-made mutants
(``tests/cases/mutants``) and by the review of ``doc/design_review.rst``,
section 7.

=====================  ========================================  ===========================================
Unit                   Path and slack at 0.888 ns (1.2.1)        Change
=====================  ========================================  ===========================================
Delta unit (lane)      class L1, ``sum_keep_base`` to            The restart select follows the adds, where
                       ``out_values``, +2.9 ps                   it preceded them as a zero base. Same
                                                                 function and cycles.
Tensor banks (top)     class T1, drain slot flags to the         A one-row write stage beside the banks (537
                       banks' write data, -12.0 ps               flops). Rows reach ``m_axis`` one cycle
                                                                 later. The stage's flops keep their enable
                                                                 multiplexers on the register tree (run C1).
=====================  ========================================  ===========================================

Synthesis at 0.888 ns gives the lane 27,097 cells (25,941 at 0.941 ns) and
the top 31,522 (29,423), both met by the synthesis estimate with 1 ps to
spare. Class L2 is left to synthesis, which widened the prefix adder's carry
network, and class L3 to sizing.

3 Lane
======

The lane was laid out once, run L1, with the flow of release 1.2 and the
routed clock repair of section 1.5, which found no clock net to change in
the lane. The figures below are those of its sign-off run.

==================================  ==============  ==============
Figure                              1.2.1 (L2)      1.3 (L1)
==================================  ==============  ==============
Period                              0.941 ns        0.888 ns
Setup SS, functional                +55.9 ps        +28.3 ps
Setup TT, functional                --              +110.1 ps
Setup FF, functional                --              +155.4 ps
Hold SS                             --              +27.7 ps
Hold TT                             --              +15.7 ps
Hold FF                             --              +9.1 ps
Cells                               25,929          30,922
Hold buffers                        681             430
Utilization (sign-off)              52.6%           52.98%
Worst clock pin at TT               60.75 ps        43.0 ps
IR drop                             --              0.27%
==================================  ==============  ==============

4 Top
=====

4.1 Runs
--------

Every top run reads the lane views of run L1. Setup is the flow's final
report at SS in the functional mode, hold its worst at FF, both on the
router's extraction, and the clock-pin slew is ``make clock-pin-slew`` at TT.

====  ==============================================  =========  =========  =========  ===========================
Run   Change                                          Setup SS   Hold FF    Clock pin  Outcome
                                                      (ps)       (ps)       TT (ps)
====  ==============================================  =========  =========  =========  ===========================
C1    write stage behind its own clock gates          --         --         --         stopped in detailed route:
                                                                                       -416.8 ps at global route
C2    write stage ungated                             +20.4      +8.4       88.8       slew: a far sink's buffer
                                                                                       at the end of its wire
C3    C2, the far sink's buffer half way              +22.2      +8.4       78.8       same pin
C4    C3, repeaters every 40 um                       +20.0      +8.4       65.5       a loaded BUFx24 leaf
C5    C4, largest drivers split                       +20.0      +8.4       65.5       as C4: the leaf's driver
                                                                                       was upsized, not split
C6    C5, every leaf over 40 ps of its own split      +19.9      +8.2       55.5       sign-off: IR 2.24% (VSS)
                                                                                       at one point, limit 2.0%
C7    C6, large SLVT buffers padded 30 sites          +5.3       +6.0       82.1       tree changed, -127.5 ps
                                                                                       at global route
C8    C6, M5 straps 2.7 um apart from the floorplan   --         --         --         stopped in the repair
                                                                                       stage: placement and tree
                                                                                       changed, -199.9 ps at
                                                                                       global route, -150.2 ps
                                                                                       after repair
C9    C6, the grid built again at global route with   +15.1      +8.4       49.5       kept, sign-off
      M5 straps 2.7 um apart; clock nets repaired
      once more on the routed wires
====  ==============================================  =========  =========  =========  ===========================

In run C1 the write stage's 536 data and metadata flops sat behind clock
gates of their own. At global route their clock reached them 210 ps after
the drains' clock at FF (460.7 ps against 250.9 ps), so that hold repair
needed buffers on every input of the stage, stopped at its buffer limit
(1,940 inserted), and took back the setup repair, which had reached
+6.6 ps, because it cost hold slack. The run was stopped in detailed route.
The stage's flops now keep their enable multiplexers and hang on the
register tree, as synthesis is told by ``SYNTH_UNGATED``. In run C2 the
drains reach the stage with +76.2 to +118.2 ps at SS.

Runs C2 to C6 change only the routed clock repair. Its first form gave a far
sink a buffer of its own next to the sink, which left the long wire on the
buffer's input. Repeaters along the wire cured two of the three such nets,
and the last, a BUFx24 leaf with nine sinks whose own slew was 51 ps at SS,
needed its far half moved behind a BUFx12f.

Run C6 met timing and the clock-pin slew but failed sign-off's ``ir`` check
at one point, 2.24% on VSS and 2.01% on VDD at (367.5, 71.8) um, where every
other point stayed under 1.8%. The largest draws there were two trunk
buffers of the drains' clock trees, a BUFx24 and a BUFx12f 2.6 um apart on
one rail, with eight repair buffers beside them, halfway between M5 straps
that stand 5.4 um apart. The rails of M1 and M2 carry that current to the
straps. Padding the largest SLVT buffers (run C7) changed the tree and
lost 15 ps of setup, and M5 straps 2.7 um apart from the floorplan on (run
C8) changed the placement, which reads the grid, and with it the tree:
-199.9 ps at global route. Run C9 keeps the floorplan, placement and tree
of run C6 and builds the grid again at global route with the M5 straps
2.7 um apart (``flow/cluster/grt_pre.tcl``). M5 carried 14% of the top's
signal demand, and the overflow at global route was 3,096 tracks before
repair, against 2,902 in run C6. The same run repairs the clock nets once
more on their routed wires, since a repeater placed on the placement's
estimate ended a detour in run C7 (82.1 ps at TT).

5 Sign-off
==========

``signoff run --record`` of lane run L1 and top run C9 in the main
checkout renewed ``runs/signoff.csv``:

::

    SIGNOFF PASS vdec_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

The worst setup paths at SS are ports at both levels: ``m_axis_tready``
into the stall counter's clock gate at the top (+19.9 ps) and ``scan_in[0]``
into the bank writer's FIFO in the lane (+28.3 ps). The classes of the plan
are all above +15 ps on the same netlists and extraction, as listed below
against the 1.2.1 layouts at 0.888 ns.

=====  ==========================================  ============  ============
Class  Path                                        1.2.1         1.3
=====  ==========================================  ============  ============
L1     ``sum_keep_base`` to ``out_values``         +2.9 ps       +50.8 ps
L1     running base loop, to ``base``              +25.6 ps      +67.6 ps
L2     ``values`` to ``sums``                      +6.7 ps       +36.4 ps
L3     ``end_head`` to a bank clock gate           +11.4 ps      +60.5 ps
--     cross-beat carry offset (``carry_length``)  +164.2 ps     +248.2 ps
T1     drains to the stage (1.3) or to the banks'  -12.0 ps      +34.2 ps
       write data (1.2.1)
T1     stage to the banks' write data              --            +130.8 ps
=====  ==========================================  ============  ============

Flat timing across the hierarchy (``make checks``) gives +33.4 ps register
to register and +19.6 ps at the ports at SS, and +7.2 ps and +14.0 ps of
hold at FF. Every own check passed on the routed netlists (``make
structure-final checks``).

6 Release 1.2.1 against release 1.3
===================================

The figures of release 1.2.1 at 0.941 ns and of release 1.3 at 0.888 ns are
listed below, from each release's sign-off runs and own checks.

==================================  =====================  =====================
Figure                              1.2.1 (0.941 ns)       1.3 (0.888 ns)
==================================  =====================  =====================
Setup SS, top / lane                +41.0 / +55.9 ps       +19.9 / +28.3 ps
Setup TT, top / lane                +207.7 / -- ps         +130.3 / +110.1 ps
Setup FF, top / lane                +260.2 / -- ps         +189.3 / +155.4 ps
Hold SS, top / lane                 +27.8 / -- ps          +30.9 / +27.7 ps
Hold TT, top / lane                 +19.4 / -- ps          +19.7 / +15.7 ps
Hold FF, top / lane                 +5.1 / +4.3 ps         +7.3 / +9.1 ps
Scan shift setup, top               +4.70 ns               +4.61 ns
Full-load power, sign-off           170.8 mW               183.2 mW
Full-load power, own check          158.9 mW (1.2)         171.1 mW
IR drop, top / lane                 1.58% / 0.26%          1.35% / 0.27%
Idle / one lane of full load        3.0% / 26.2%           3.6% / 27.6%
Hold buffers, cluster               8,210                  5,204
Cells at synthesis, lane / top      25,941 / 29,423        27,091 / 31,509
Lane utilization, routed            52.6%                  52.98%
SLVT share, cluster                 12.17%                 14.44%
Gated flops, cluster                99.57%                 98.16%
Core-clock chains                   1,845 or 1,846 flops   1,872 or 1,873 flops
Spare reach, lane / top             23.2 / 26.3 um         23.2 / 26.3 um
Worst clock pin at TT, lane / top   60.8 / 186.9 ps        43.0 / 49.5 ps
==================================  =====================  =====================

This table first gave 170.8 mW as release 1.2.1's own-check power, which
is sign-off's figure. The own power table gives 158.9 mW on release 1.2
(the integration notes of release 1.3, section 6), whose cells are 1.2.1's
but for the ECO's seven reconnected spare cells, and that figure now stands
in the row. Both columns take the SRAMs from the requirements' figures
unscaled, as the power check did up to release 1.3. The 1.2.1 clock-pin
figures were measured by ``make clock-pin-slew`` on the
1.2.1 layouts built again from commit ``e09645f``; the lane's setup and hold
at TT and FF of release 1.2.1 were not recorded and are not given.
