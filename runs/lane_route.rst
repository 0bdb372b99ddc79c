..
   ===========================================================================
   lane_route.rst : run record, lane clock tree, routing and sign-off
   ===========================================================================

==================================================
Run record: lane clock tree, routing and sign-off
==================================================

1 Result
========

The placed lane was given its clock tree, repaired for setup at SS and for
hold at SS and FF, routed on M2 to M6 and finished with filler cells. It
routes without a router violation and meets 941 ps at every corner on
extracted wires. Each stage saves its database and runs again only when the
content of its inputs changes (``make cts-lane`` to ``make gds-lane``, and
``make views-lane``).

The figures of the last run (run 12) are listed below. Slack is from the
sign-off run, which times each corner in a session of its own.

==================================  ===============================
Figure                              Value
==================================  ===============================
Die, core                           127.548 x 127.710 um, 125.388 x 125.550 um
Utilization, routed                 53.6% (cells, taps and macros)
Cells, placed                       31,859 (5,812 registers)
Clock buffers, hold buffers         1,206, 2,649
Setup WNS, TNS at SS                +43.8 ps, 0 ps
Setup WNS at TT, FF                 +140.1 ps, +186.5 ps
Hold WHS at SS, TT, FF              +24.1 ps, +13.5 ps, +5.4 ps
Clock latency at SS, skew           299 ps mean, 21 ps
Port registers from the mean        12 ps
Global route overflow               none over the tracks, 2 edges over the adjusted capacity
Router violations, DRC, LVS         0, 0, clean
Antenna                             none found, and the kit has no rules
Power at full load                  26.2 mW
IR drop at full load                0.26% (VDD, 1.8 mV), 0.22% (VSS)
Wire                                221 mm, 350,891 vias
==================================  ===============================

The flow's own report at each corner (``6_lane_ss.rpt`` and its twins) was
within 1 ps of sign-off on hold and 6 ps short of it on setup at SS. The routed lane is shown in
``lane_routed.png``, drawn by ``make picture-lane-routed``.

2 Runs
======

The runs that decided the flow are compared below. Slack is from the flow's
report on extracted wires, the IR drop from sign-off at full load.

====  ======================================  ========  ========  =========  ============  ======  ========
Run   Change                                  WNS SS    WHS FF    SRAM clk   Hold buffers  Util.   IR drop
                                              (ps)      (ps)      slew (ps)
====  ======================================  ========  ========  =========  ============  ======  ========
7     SRAM clock pins off for the tree        +9.5      +13.3     412        6,540         55.4%   --
8     gates moved onto the SRAM pins          +25.5     +13.9     385        4,955         54.6%   --
9     gates made ICGx5                        +42.0     +13.2     65         2,799         53.7%   --
10    lane pins on the north edge             +33.5     +13.5     65         2,762         53.5%   0.54%
11    M5 straps at 1.8 um over the macros     +33.2     +14.1     --         2,679         53.4%   0.45%
12    M5 straps at 2.7 um over the core       +37.5     +5.2      66         2,649         53.6%   0.26%
====  ======================================  ========  ========  =========  ============  ======  ========

2.1 SRAM clocks
---------------

The tree is built from the root clock gate with a skew bound of 30 ps and
clock wires estimated from M5. The SRAM clock pins are taken off their nets
before the tree and put back after it, so that the SRAMs hang behind their
wrappers' clock gates on the register tree and get no macro tree of their
own. The constraints are then read again with the tree standing, so that the
port delays count from the mean clock arrival, and setup and hold are
repaired.

Each wrapper's clock gate had been placed by its enable logic, up to 70 um
from its SRAM. With the pin off, the tree builder left that net unbuffered,
and once it was put back the ICGx1 drove 25 fF over 70 um. The flow's report
of run 7 read, at bank 0:

::

    595.7  595.7   clock network delay (propagated)
    411.9    0.0  595.7 ^ u_bank_writer.g_bank[0].u_bank.u_macro/clk (fakeram_256x64)

The SRAMs were clocked 260 ps after the registers, and hold repair spent
6,500 buffers on their inputs. Since run 8 each of the eight SRAM clock gates
is moved onto its SRAM's clock pin and legalized beside it before the tree,
and since run 9 it is an ICGx5. The SRAM clock pins then see 63 to 66 ps of
slew at SS and 40 to 42 ps at TT, under the kit's 60 ps at typical. They are
clocked about 80 ps after the mean register arrival at SS, the delay of
their gate.

2.2 Pins
--------

Run 10 took up a change of the lane's floorplan, which moved the
configuration, status, busy and scan pins from the west edge to the north
edge beside ``seg_``. The stamps rebuilt the lane from its floorplan. Global
routing then ended without overflow, and setup at SS lost 8 ps.

2.3 Grid
--------

The first sign-off run with the bench's workload (run 10) failed ``ir`` at
25.98 mW:

::

    fail drop/VDD: 0.54271 % (at most 0.4), 3.8 mV at u_skid_buffer.u_low.u_macro (51.594, 112.512)
    fail drop/VSS: 0.50729 % (at most 0.4), 3.55 mV at u_skid_buffer.u_low.u_macro (51.594, 112.512)

The register files are 8.36 um wide, so the SRAM grid's M5 straps at 5.4 um
joined each one's M4 supply pins to M6 in two places. At 1.8 um (run 11) the
worst drop moved to a clock leaf buffer between banks 2 and 3, at 0.41%
(VDD) and 0.45% (VSS). The core's M5 straps at 2.7 um (run 12) shorten the
way along the thin M1 and M2 rails to a via stack. Hold at FF came out at
+5.2 ps in run 12, on a scan input into its first flop.

3 Routing
=========

Global routing ends with 2 gcell edges above the capacity that the
platform's 25% layer adjustment leaves, each with free tracks. The tightest
spot, at (34.2, 110.6) um beside the high register file, is at 104% of what
the detailed router can fill. Detailed routing took about 10 s and ended
with no violation.

4 Worst paths
=============

The worst setup end at SS runs from the skid buffer's descriptor read
pointer through the descriptor select into a rank count of the list
sequencer. Its capture flop is clocked 53 ps before its launch flop.

::

    Startpoint: u_skid_buffer.desc_read_pointer[4]$_DFFE_PP_
    Endpoint:   u_list_sequencer.ranks[13]$_DFFE_PP_
       327.4  327.4   clock network delay (propagated)
        53.9  381.3 ^ u_skid_buffer.desc_read_pointer[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        47.2  477.7 ^ _27418_/Y (OR2x2_ASAP7_75t_SL)
        ...   (16 more cells, select and rank adder)
        32.6 1141.6 ^ _45947_/Y (XOR2x1_ASAP7_75t_L)
       274.7 1215.7   clock network delay (propagated)
             1179.1   data required time
               37.5   slack (MET)

The next ends are the delta unit's prefix sums (``u_delta_unit.sums[3]``,
+39 ps and over), the long RTL path that the placement record describes.
The worst hold end at FF is ``scan_in[3]`` into the SI of its chain's first
flop, at +5.2 ps, behind an input buffer and one hold buffer.

5 Views
=======

``make views-lane`` writes the abstract and the timing views of the routed
lane into ``build/lane/views``, for the top's flow.

========================  ===============================================
File                      Content
========================  ===============================================
``vdec_lane.lef``         abstract, signal pins on M4 and M5, supplies on M6
``vdec_lane_ss.lib``      timing at SS
``vdec_lane_tt.lib``      timing at TT
``vdec_lane_ff.lib``      timing at FF
========================  ===============================================

Each timing view is written in a session with its corner alone, from the
routed lane's parasitics and the budget file without its driving cell and
derates. The top's derates apply to the lane as to any cell.

6 Sign-off
==========

The last full sign-off run passed every check, with the lines below.

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS vdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are kept in ``signoff.csv``. The first run also failed
``structure`` on 43 unread inputs, the descriptor bits 63 to 21, which hold
the tensor fields that only the top reads. They are listed in the lane's
configuration. The sign-off run of run 10 failed ``gatesim`` on the bench, which
judged an output row in the first cycle, before reset, on the synthesized
netlist as well. The bench has since been changed, and run 12 passed it.

7 Not checked
=============

The DRC deck checks 36 of the die's 169 windows a run. Two more draws
(seeds 2 and 3) were clean on run 9, and none was made on run 12. The SRAMs
have typical Liberty only, so their paths, power and drop are estimates.
