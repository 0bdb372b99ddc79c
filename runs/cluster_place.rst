..
   ===========================================================================
   cluster_place.rst : run record, cluster top floorplan and placement
   ===========================================================================

===================================================
Run record: cluster top floorplan and placement
===================================================

1 Result
========

The cluster top (RTL of commit ``286814c``) was synthesized at SS with the
lanes as black boxes, floorplanned around four hard lanes, given scan flops
and five location-ordered chains of its own, and placed and repaired at the
placement's wire estimate. The lanes came as the abstract of the lane's
floorplan and a timing view written from the placed lane (commit
``be7461c``), so every figure that crosses a lane pin is an estimate. Slack
is setup at SS with 5% OCV, 10% on the SRAMs and 28 ps uncertainty, with
ideal clocks.

The figures of the last run are listed below.

==================================  ================================================
Figure                              Value
==================================  ================================================
Die                                 758.916 x 160.110 um, 0.1215 mm2
Lane (from its LEF)                 127.548 x 127.710 um
Standard cells, placed              36,145 and 6,458 taps (7,929 um2, 19% of the
                                    free core)
Registers, clock gates              14,086, 2,260 (29,237 cells at synthesis)
Scan chains, own                    4 x 3,404 on ``clk``, 1 x 469 on ``ring_clk``
Setup WNS, TNS, functional mode     -170.5 ps, -1,343 ps (18 ends)
  of which lane scan ports          16 ends, up to -170.5 ps
  of which functional paths         2 ends, -7.3 ps, TNS -9.5 ps
Setup, scan shift mode              no violation
Hold, functional mode               +16.1 ps (ideal clocks)
Static drop estimate, VDD and VSS   1.26% and 0.67% (top's share 2.0%)
Electrical (slew, cap, fanout)      no violation
==================================  ================================================

The placed top is shown in ``cluster_placed.png``, with the grid from M5 up
hidden.

2 Floorplan
===========

Every size is worked out from the lane's and the SRAMs' LEF by
``flow/cluster/geometry.tcl``, so the outline follows the lane. The die is
the west strip, four lane widths, two lane channels, the centre and an east
margin wide, and one lane plus both bands and the core margins high. The
regions are listed below, west to east.

=====================  ===================  ==========================================
Region                 x (um)               Contents
=====================  ===================  ==========================================
West strip             0 to 19.98           ring node, reset synchronizers, ring and
                                            scan pins
``u_lane0``, R0        19.98 to 147.53
channel                6.048                closed to cells, side pins of ``u_lane1``
``u_lane1``, R0        153.58 to 281.12
centre                 281.12 to 491.72     banks, logic columns, queue, 210.6 wide
``u_lane2``, MY        491.72 to 619.27
channel                6.048                closed to cells
``u_lane3``, MY        625.32 to 752.87
east margin            6.048                closed to cells, side pins of ``u_lane3``
=====================  ===================  ==========================================

The lanes stand on the row at y = 16.2 um, so the south band (core edge to
lane edge) and the north band each hold 15.12 um of rows. The centre's
macros are placed as listed below, each with a 1.08 um halo.

===================================  ===========  =================  ======
Macro                                Master       Lower left (um)    Orient
===================================  ===========  =================  ======
``g_group[0].g_bank[0]``             256x128      283.28, 16.20      MY
``g_group[0].g_bank[1]``             256x128      317.30, 16.20      R0
``g_group[0].g_bank[2]``             256x128      335.12, 16.20      MY
``g_group[0].g_bank[3]``             256x128      369.14, 16.20      R0
``g_group[1].g_bank[0]``             256x128      386.96, 16.20      MY
``g_group[1].g_bank[1]``             256x128      420.98, 16.20      R0
``g_group[1].g_bank[2]``             256x128      438.80, 16.20      MY
``g_group[1].g_bank[3]``             256x128      472.82, 16.20      R0
``u_desc_queue.u_regfile``           128x64       382.27, 102.33     R0
===================================  ===========  =================  ======

Each facing pair has a 17.3 um logic column between its pin edges, 15.1 um
of rows once the halos are cut, and the pairs stand back to back 1.1 um
apart. The gaps between lane 1 and bank 0 (2.16 um) and between bank 7 and
lane 2 (2.18 um) face no pins. Rows narrower than 14 um are dropped, because
rows that short beside a macro get no tap. The input stream, ``clk`` and
``rst_n`` (648 pins) lie on M5 on the north edge over the centre, the output
stream (611) on M5 on the south edge over the centre, and the ring and scan
ports (111) on M4 on the west edge. Signal routing is M2 to M7.

3 Power grid and bumps
======================

The grid's layers are listed below.

=====  ================================  ==============================================
Layer  Straps                            Joins
=====  ================================  ==============================================
M1/M2  rails on every row                M5 in the standard-cell regions
M5     0.12 um every 5.4 um, over each   rails; over each SRAM, its M4 supply pins
       SRAM every 2.7 um
M6     0.288 um every 5.4 um             M5 (vias at a 78 nm cut pitch to M7)
M7     0.544 um, a pair every 10 um      M6 straps, and the lanes' M6 supply pins
M8     1.5 um every 5 um per rail        M7 and M9 (vias at a 114 nm cut pitch)
M9     1.5 um every 5 um per rail        the bump pads
=====  ================================  ==============================================

Bumps lie on a 50 um pitch centred on the die: 15 columns from x = 29.46 um
and 3 rows from y = 30.06 um, 45 sites, VDD and VSS alternating in both
directions (23 VDD, 22 VSS). The M8 and M9 straps are offset a quarter
pitch from every bump centre, VDD below or west and VSS above or east, so
each 16 um pad has three straps of each rail under it whichever rail it is.
``flow/cluster/write_pads.tcl`` reads the M9 straps of each pad's rail under
the pad and writes four feed points on each, 4 um apart, to
``signoff/vdec_cluster.bumps.toml`` (276 VDD and 264 VSS points).

``make drop-cluster`` estimates the static drop of the placed top from the
same points, with the cells at the default activity (26 mW at SS), 25 mW for
each lane and the extraction rules' resistance for M8 and M9. VDD drops
1.26% and VSS 0.67%, against the top's share of 2.0%. The worst VDD point is
the descriptor queue's supply pin: with M5 straps every 5.4 um over the
SRAMs it was 1.50%, and straps every 2.7 um brought it to 1.26%. Sign-off's
own analysis, with the workload's activity, the lanes' own power and the
kit's resistances, decides.

4 Worst paths
=============

The worst ends are the scan ports of lanes 2 and 3. Mirroring puts the
lane's west-edge pins (scan, ``cfg_``, ``stat_``) on the east side of those
lanes, up to 750 um from the scan ports on the west edge, and in the
functional mode a scan output is timed like any other clk output:

::

    Startpoint: u_lane3 (clk)          Endpoint: scan_out[15] (output port)
     197.5  197.5 v u_lane3/scan_out[3] (vdec_lane)
      29.6  227.2 v rebuffer8240/Y (BUFx6f_ASAP7_75t_SL)
       ...  (13 more BUFx6f, one every 50 um)
      25.5  707.5 v scan_out[15] (out)
    -376.0  537.0   output external delay
                   -170.5   slack (VIOLATED)

The worst functional path is the shared ``LIMIT`` register to lane 3's
``cfg_max_bytes``, which sits on the far side of the mirrored lane:

::

    Startpoint: max_bytes[2]$_DFF_P_   Endpoint: u_lane3/cfg_max_bytes[2]
      78.4   78.4 ^ max_bytes[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       ...  (19 buffers)
      19.9  820.9 v u_lane3/cfg_max_bytes[2] (vdec_lane)
     -99.4  813.6   library setup time
                     -7.3   slack (VIOLATED)

With the placement's wire values replaced by M6's, as the router would take
for long wires, the same placement reads -84.5 ps and -254 ps without a
new repair, so part of the scan ports' miss is the estimate's.

5 Runs
======

Six placements decided the flow's settings. The table below gives setup at
SS in the functional mode (``scan_en`` held at 0) and, for the first runs,
in the budget file that the flow reads.

====  ============================================  ===========  =========  ==============
Run   Change                                        WNS (ps)     TNS (ps)   Worst ends
====  ============================================  ===========  =========  ==============
1     first placement, lanes without timing         -4.8         -9.5       gearbox
2     timing view of the placed lane                -295.9       -3,424     lane scan ports
3     ``scan_en`` held at 0 for placement           -144.3       -1,241     lane scan ports
4     new RTL and lane outline (127.5 um lanes)     -243.6       --         lane scan ports
5     derates and barred cells on every load        -171.2       -1,479     lane scan ports
6     M5 straps every 2.7 um over the SRAMs         -170.5       -1,343     lane scan ports
====  ============================================  ===========  =========  ==============

Runs 1 to 3 used the RTL of commit ``a3b4466`` (17,403 registers) and a lane
of 116.3 x 117.2 um, with a die of 714.0 x 149.6 um. Run 1 timed no path into
or out of a lane. In the budget file its worst ends were the 17,403 SE pins,
at -138 ps, because ``scan_en`` has the 424 ps input budget of the stream
ports there. Both
sign-off modes hold ``scan_en`` at a constant, so since run 3 the flow holds
it at 0 for global placement and the repair after it, and the electrical
repair alone buffers its fanout. The repair then reached the functional
paths. Run 5 found that the flow's stage hand-over drops the derates, and
that its post-placement repair took thin xp cells, as the lane's runs had.
Both are applied again on every load. Run 6 changed only the grid over the
SRAMs.

6 Checks
========

``make check-cluster-floorplan`` passed on runs 5 and 6 (channels 6.048, 2.160,
2.180 and 6.048 um, lanes R0, R0, MY, MY in one row, nine SRAMs R0 or MY,
pins on their edges, M2 to M7), and ``make check-cluster-floorplan-cases``
saw it fail on a copy with lane 1 moved 20 um east and on one with a bank
turned R90.

The sign-off's early run on run 6's DEF gave the lines below. There is no
design description of the top yet, so the run took one written for it under
``build/``.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  12 of 12 items passed
    FAIL  sdc          15 of 21 items passed
      fail driver/func, load/func: no [[timing.port]] gives its driver (load_ff)
      fail input_delay, output_delay, driver, load/scan_shift: no [[timing.port]]
    SIGNOFF FAIL vdec_cluster (not signed off): 4 passed; failed: sdc

The ``sdc`` items fail for want of ``[[timing.port]]`` entries with the
driver (``BUFx4_ASAP7_75t_R``), the load (5 fF) and the 4 ns scan shift
budgets, which the locked limits do not carry yet.

7 Not checked
=============

Hold and clock skew are not judged before the clock tree. The grid's drop
is only estimated, and the V6 and V8 cut pitches are not yet checked by
DRC. Routing, congestion and DRC are not
reached. Paths through the lanes rest on a view of the placed lane, which
counts its clock port's driving cell into every arc. Timing at placement
uses the estimated wires and one corner (SS).
