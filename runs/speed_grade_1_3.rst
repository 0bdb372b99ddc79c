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
