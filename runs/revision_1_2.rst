..
   ===========================================================================
   revision_1_2.rst : run record, release 1.2 base-layer revision
   ===========================================================================

===================================================
Run record: release 1.2, base-layer revision
===================================================

Release 1.2 lays out the lane and the top again with the function of
release 1.1. It changes no port, pin or outline. It takes away the weak
points that the 1.0 and 1.1 records list: the hold buffers, the clock
latency to which the top is balanced, the unequal scan chains and the lack
of spare cells.

1 Plan
======

1.1 Starting point
------------------

Release 1.1 holds 16,786 hold buffers in the cluster: 2,649 in each lane
and 6,190 in the top. ``make hold-classes-lane`` and ``make
hold-classes-cluster`` on the 1.1 layouts (lane run 12, top run M with the
1.1 ECO) give the tables in section 2. The mean clock arrival at the
registers is 328 ps at SS in the lane and 550 ps in the top by these
reports, with the derates. Sign-off's ``clocks`` figures are 299 ps and
520 ps. The lane's tree has 1,206 buffers of RVT, the top's 2,853 of SLVT.
Both have about six flops per clock gate: 994 gates in the lane and 2,250
in the top.

The worst clock path of the lane at SS passes the port, the root gate, four
RVT buffers of 46 to 57 ps each, a leaf gate and one BUFx2 after it:
327 ps in all.

1.2 Changes at the causes
-------------------------

Each change is listed with the class it is aimed at.

C1. Lane tree of SLVT buffers
    The tree builder is given SLVT buffers only, as the top's tree has.
    The clock gates stay RVT at both levels. A faster tree shortens the
    lanes' insertion, to which the top's registers are balanced, and the
    lanes and the top then scale alike from SS to FF. Aimed at the top's
    lane-output class (46 ps of scaling at FF), its input-port class (the
    derates on a shorter tree) and its scan and SRAM classes (same reason).

C2. Lane scan chains by clock gate
    The lane's chains take each clock gate's flops in one run, as the top's
    do since 1.0 run D. Aimed at the lane's scan class (895 buffers).

C3. Hold repair with delay cells
    The SRAMs need 50 ps of hold at every corner, and an input port path
    needs about 50 ps at FF, which takes three to four BUFx2 (12.8 ps each
    at FF). The kit's delay cells HB1xp67 to HB4xp67 give 11.6 to 33.8 ps
    at FF for 0.058 to 0.102 um2. The hold repairs at both levels may use
    them; every other repair keeps the present cell list. A delay cell
    added by hold repair counts as a hold buffer in every table here.

C4. Lane hold buffers that no path needs
    The lane's 1,158 buffers before its SRAMs and register files keep
    about 50 ps of hold slack at FF on the routed wires. The lane gets the
    top's ECO step: on the routed lane, each one-load hold buffer whose
    worst hold path keeps 8 ps at SS and at FF without its delay is taken
    off, the changed nets are routed again, and hold is repaired again
    where an end falls below 8 ps.

C5. Top balanced to the new lanes
    The top's tree is built against the new lanes' timing views, so its
    registers follow the shorter lane insertion.

1.3 Scan chains
---------------

The 21 scan port pairs stay: chains 0 to 15 through the lanes (lane k
chain j on port 4k + j), 16 to 19 of top flops on clk, 20 on ring_clk. Each
lane chain holds 1,453 flops. The top holds 13,657 flops on clk, and its
longest clk chain at 1.1 holds 3,440 (chain 16, which took the stall
counter's registers).
In 1.2 each lane chain j of lane k carries a segment of top clk flops ahead
of the lane: ``scan_in[4k+j]`` -> top flops -> AND with ``scan_en`` -> lane
``scan_in[j]``. The segment is a band of the top's flops in the same order
as the top's own chains (by clock gate, in a serpentine). The segment
length is the mean of the 20 clk chains less the lane chain's length, so
that all 20 core-clock chains are within a flop of each other: 1,845 flops,
with 392 top flops ahead of each lane chain. Chain 20 (ring_clk) is unchanged. A chain or segment does not end on
a synchronizer's first stage. The AND gates keep the functional mode free
of paths from a scan port into a lane, as in 1.0.

1.4 Spare cells
---------------

Each level gets groups of spare cells, each group a two-input NAND and NOR,
two inverters, two buffers, an AOI21, an OAI21, a scan flop (SDFHx1) and a
clock gate (ICGx1) of the design's RVT kinds, with ``spare`` in their
names. The groups are put on a grid after the first global placement, at
legal sites off the macros, and held in place. No point of the level's
standard-cell area is more than 30 um from a group, which a generated table
and its check show. Inputs are tied by a tie cell of the group, outputs
are open, and the cells are marked so that repair, scan stitching and the
tree builder leave them alone. The flop's clock pin is tied low, so it is
not a sink of the tree.

1.5 Abstract
------------

Ports, pins, pin order and outline of each level stay those of 1.1.
Sign-off's ``[frozen]`` check compares them with a pins-and-outline DEF of
each 1.1 layout, written by a committed generator.

2 Classes before
================

``make hold-classes-lane`` on the 1.1 lane (run 12) and ``make
hold-classes-cluster`` on the 1.1 top (run M with the 1.1 ECO). Arrivals are
those of the worst hold path through each buffer, launch early and capture
late, in ps.

2.1 Lane
--------

============  ==============  =======  ===========  ===========  ==========  ==========
Start         End             Buffers  Launch, FF   Capture, FF  Launch, SS  Capture, SS
============  ==============  =======  ===========  ===========  ==========  ==========
register      scan input      895      185.6        175.3        356.2       328.6
register      lane SRAM       612      190.5        201.3        363.5       383.5
input port    register        556      148.3        177.0        275.8       329.6
register      register file   546      199.1        202.0        382.7       381.5
register      register        35       185.9        176.4        353.0       329.9
other                         5
============  ==============  =======  ===========  ===========  ==========  ==========

2,649 buffers. Mean register arrival 328.4 ps at SS and 174.6 ps at FF;
1,206 clock buffers. At FF the SRAM and register-file classes keep 49 to
50 ps of hold slack on average, the scan class 26.7 ps and the input ports
25.9 ps.

2.2 Top
-------

============  ============  =======  ===========  ===========  ==========  ==========
Start         End           Buffers  Launch, FF   Capture, FF  Launch, SS  Capture, SS
============  ============  =======  ===========  ===========  ==========  ==========
input port    register      2,476    309.8        350.8        479.3       540.5
register      tensor bank   1,505    349.5        381.0        565.8       594.2
lane output   register      876      312.9        359.8        548.2       559.9
register      scan input    781      351.7        388.1        568.2       590.3
register      output port   414      346.4        361.4        559.0       559.8
register      queue         117      340.6        381.9        542.6       602.4
other                       21
============  ============  =======  ===========  ===========  ==========  ==========

6,190 buffers. Mean register arrival 550.0 ps at SS and 353.6 ps at FF;
2,853 clock buffers.

3 Lane
======

3.1 Runs
--------

Each run starts from the stage that it changes. The flow's figures are its
final report at SS and FF on the router's extraction; run L2 was also run
through a whole sign-off.

====  ==============================================  ===========  ===========  ==========  ========================
Run   Change                                          Setup, SS    Hold, FF     Hold        Outcome
                                                      (ps)         (ps)         buffers
====  ==============================================  ===========  ===========  ==========  ========================
L1    C1 to C4 and the spare groups (16)              +39.4        +4.3         702         sign-off failed
                                                      (sign-off)   (sign-off)               ``frozen`` and
                                                                                            ``parasitics``
L2    L1, setup margin 25 ps, hold repair keeps it,   +46.4        +9.2         681         kept, signed off
      spare tie nets renamed, review fixes F3, F4     (+55.9       (+4.3
      (15 groups)                                     sign-off)    sign-off)
====  ==============================================  ===========  ===========  ==========  ========================

The SLVT tree of run L1 reaches the registers at 229 to 251 ps by the tree
builder's measure, against 320 to 338 ps at 1.1, with 1,099 buffers in
place of 1,206. The worst clock path at SS passes the port, the root gate,
three SLVT buffers of 37 to 42 ps, a leaf gate and one BUFx2: 235 ps in all.
Hold repair after the tree and at global route left 1,349 hold buffers, and
the ECO took off 650 that no path needed.

Sign-off of run L1 read setup +39.4 ps at SS, within 0.6 ps of the 38.8 ps
that the revision must keep, and failed on two names. Each spare group's
tie net was named like its tie cell (``spare_00_tie``), which the netlist
reader refuses and which left these nets without parasitics. Run L2 names
the nets ``spare_NN_low`` and raises the setup margin of the repairs after
the tree and at global route from 10 to 25 ps. Hold repair keeps that
margin, and the ECO's repairs keep 20 ps, so that a delay cell goes only
where setup at SS covers it (review finding F2).

Note that the commit message of ``368a0ec`` gives the flow's figures of
release 1.1 (+37.5 ps and +5.2 ps) for run L1, since that run did not
rewrite the final reports. The figures above are those of sign-off.

3.2 Classes after
-----------------

``make hold-classes-lane`` on run L2 gave the table below. The column of
delay cells counts the HB1xp67 to HB4xp67 among the buffers.

============  ==============  =======  ======  ===========  ===========  ==========  ==========
Start         End             Buffers  Delay   Launch, FF   Capture, FF  Launch, SS  Capture, SS
                                       cells
============  ==============  =======  ======  ===========  ===========  ==========  ==========
register      lane SRAM       259      257     160.3        170.6        287.4       305.9
register      register file   194      152     168.4        179.0        307.8       313.9
input port    register        185      185     117.9        141.3        200.4       242.4
register      scan input      40       40      152.3        141.9        273.3       244.5
other                         3        3
============  ==============  =======  ======  ===========  ===========  ==========  ==========

That is 681 hold buffers against 2,649 at 1.1, of which 637 are delay
cells. The scan class fell from 895 to 40 with the chains by clock gate,
and the SRAM and register-file classes from 1,158 to 453. The mean register
arrival is 240.7 ps at SS and 139.3 ps at FF (328.4 ps and 174.6 ps at 1.1).

3.3 Sign-off figures
--------------------

The whole sign-off of run L2 without the release bars
(``signoff run signoff/vdec_lane.toml``) passed every check but
``record``, whose figures are those of 1.1. With ``--record`` it gave
``SIGNOFF PASS vdec_lane: 29 passed`` and renewed the lane's rows of
``runs/signoff.csv``, and under the release bars (``make signoff-lane
SIGNOFF_ARGS=--release``)::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are compared with 1.1's below.

==================================  ==============  ==============
Sign-off figure                     Release 1.1     Run L2
==================================  ==============  ==============
Setup, func, SS / TT / FF (ps)      +43.8 / +140.1  +55.9 / +141.3
                                    / +186.5        / +186.1
Hold, func, SS / TT / FF (ps)       +24.1 / +13.5   +28.0 / +17.1
                                    / +5.4          / +4.3
Clock mean arrival, SS / FF (ps)    299 / 160       219 / 128
Clock skew (ps)                     21              20
Clock tree power (mW)               3.76            3.30
Lane power at full load (mW)        26.18           25.39
Placed cells                        31,859          30,384
Cell area (um2)                     5,084           4,929
Utilisation                         53.6%           52.6%
==================================  ==============  ==============

Hold at FF is 1.0 ps lower than at 1.1 and stays positive. The review
noted that the ECO's 8 ps leaves little room in flat timing, which
``make check-flat-timing`` judges with the top.

4 Top
=====

4.1 Runs
--------

Every top run reads the lane views of run L2 (run T1 those of L1) and the
RTL with ``STALLS``. Setup is the flow's final report at SS in the
functional mode and hold its worst at FF, both on the router's extraction.
The hold buffers are counted by ``make hold-classes-cluster``.

====  ==============================================  =========  =========  ==========  =========================
Run   Change                                          Setup, SS  Hold, FF   Hold        Outcome
                                                      (ps)       (ps)       buffers
====  ==============================================  =========  =========  ==========  =========================
T1    spares (87 groups), chains behind bands, all    -78.4      +7.8       5,212       three bank pins missed;
      four delay cells, setup margin 10 ps                                              slew after the last
                                                                                        hold repair
T2    setup margin 25 ps, hold repair keeps it        --         --         --          stopped: the tree
                                                                                        builder took LVT, -196.8
                                                                                        ps at global route
T3    SLVT buffers given to the tree builder          --         --         --          ECO's last route did not
                                                                                        close (5,724 faults)
T4    T3, ECO keeps buffers on paths with under 50    --         --         --          same (6,122 faults)
      ps of setup or over 20 um of nets
T5    HB1xp67 and HB2xp67 only, sizing alone on the   -16.4      +8.2       7,010       kept as T6
      rerouted wires (59 groups after F4)
T6    T5 placed again with the same settings          -16.4      +8.2       7,010       identical to T5
T7    all four delay cells, setup margin 10 ps        --         --         --          main detailed route did
                                                                                        not close (5,116 faults)
E1    T5's routed top, ECO without its two limits     -3.8       +7.9       6,484       kept, sign-off
E2    T5 placed again, ECO keeps buffers on paths     -12.6      +3.4       --          rejected
      with under 20 ps of setup
F1    pins from the 1.1 DEF (placed only), clock      +16.2      +8.3       5,973       sign-off: pins moved
      leaves and last hold round in the ECO                                             again (section 4.2)
F2    F1 with each SRAM's clock gate moved up the     +22.6      +6.6       4,448       pins moved as in F1;
      tree (4 threads)                                                                  shows the gate move
F3    F2 with the pins fixed, 8 threads               +30.0      +3.1       4,910       sign-off: input hold
                                                                                        1.8 ps short at FF
G1    F3's routed top, ECO reads the port budgets     +29.8      +7.9       5,486       kept, sign-off
      on the routed wires, 6 ps more input margin
====  ==============================================  =========  =========  ==========  =========================

The top's critical paths are the tensor banks' write data, about 850 ps of
logic from the drains' slot state at SS. Three causes were read from them:

- The drains' flops lie behind each drain's own clock gate, whose subtree
  is five levels deep. At the tree step they arrive with the rest (mean 455
  ps at SS); on the global route's wires, after the repair there inserted
  13,000 to 19,000 buffers on long wires, some drain leaves arrive up to
  700 ps, and the banks' clocks at 470 to 550 ps. An experiment on run T5's
  tree showed the same rise with every clock cell held by dont_touch, so it
  comes from the repair's changes around the leaves, not from the tree.
  The router's retuning of the tree on these wires was undone each time,
  since it made hold worse.
- The write-data pins need the SRAMs' 50 ps of hold at FF, and their hold
  cells sit on the setup-critical paths. With HB3xp67 and HB4xp67 free, such
  a cell took up to 104 ps at SS (run T3), which confirms review finding F2.
- The ECO on the routed top removes hold buffers and first times the joined
  nets without their wires. On T5 setup read -89.9 ps before the removal
  and -258 ps after it. Only the sizing on the rerouted wires, added in T5,
  brings it back, to -16.4 ps in T5 and -3.8 ps in E1.

Runs T3, T4 and T7 show the other limit: the top is near what its router
can close. The ECO's last route after repair_design with buffering did not
converge, so the repair on the rerouted wires sizes cells only.

4.2 Sign-off of run E1
----------------------

``signoff run signoff/vdec_cluster.toml --record`` on run E1 gave setup
+15.4 ps at SS and hold +3.9 ps at FF, 172.2 mW at full load, and::

    SIGNOFF FAIL vdec_cluster (not signed off): 29 passed; failed: frozen, clocks

``frozen`` found 1,338 pins moved and 1,233 out of order against the 1.1
layout. ``clocks`` found a clock slew of 120.4 ps at TT on six drain flops
behind the leaf named in section 4.1.

4.3 Runs F1 to G1: the causes removed
-------------------------------------

Runs F1 to G1 take away the causes that E1 showed.

Pins. The top's floorplan now places each of the 1,370 signal pins on the
layer, with the shape and at the place that the 1.1 pins-and-outline DEF
gives (``flow/cluster/floorplan.tcl``). In run F1 the pins were only placed,
and the flow's pin placer, which runs again at global placement, moved
1,229 of them (sign-off ``frozen`` of F1). From run F3 on they are fixed,
the placer finds no pin to place, and ``frozen`` passes.

Clock leaves. The drain leaf of E1 had 30 fF of wire behind a BUFx4: the
router had taken it 45 um round the crowded south band. The ECO now gives
any clock net with a register or macro pin over 68 ps of slew at SS a
driver two sizes up, a far sink slowed by its wire a buffer of its own, and
a new route, before its first route, so that its hold repair times the new
clock wires. In F1 the step still looked at clock gates too: it sized up 16
nets in the drains' gated trees, which made the drains' registers earlier
after the hold repair, and hold into a tensor bank ended 5.1 ps short at
FF. Since then it looks only at registers and macros, which is also what
sign-off bounds; in F3 and G1 no net needed it. Sign-off's ``clocks``
passed on F1 and F3. Clock gate pins reach 91 to 108 ps at TT in the runs
where no net was sized, within the gates' Liberty limit.

Hold on the last wires. In F1 a hold buffer ahead of a tensor bank took
56.8 ps on the wires before the ECO's last route and 38.0 ps after it,
which left that input 6.1 ps short at FF. The ECO now times hold after its
last route and, where an end is below 2 ps, repairs and routes again (F1:
-6.1 to +8.3 ps in one round). The last setup sizing leaves the hold
buffers' sizes alone.

SRAM clock gates up the tree. The hold classes of F1 showed the tensor
banks' clock pins 64 ps after the registers' mean at SS (540.8 against
476.8 ps) and 35 ps after the drains' registers at FF. The tree builder
balances each SRAM's clock gate with the registers, so the SRAM pin comes a
gate's delay later, and every write-data bit needed that much hold delay at
FF beyond the SRAM's own 50 ps: 2,772 buffers, with 101 ps of hold delay a
path at SS on the top's most setup-critical paths. After the tree is built,
``flow/cluster/cts_post.tcl`` moves each SRAM gate's clock pin up the tree
one buffer at a time, as long as it arrives no more than 10 ps ahead of what
puts the SRAM pin at the mean; the gates moved 48 to 90 ps. The bank class
fell to 1,180 buffers in F2 and to 2,164 in F3, whose pins differ from F2's
and so does its placement, and the top's setup at SS rose to +22.6 and
+30.0 ps in the flow.

Input hold. Sign-off of F3 passed every check it reached but ``slack``:
22 input-stream endpoints missed hold at FF by up to 1.8 ps, where the ECO
had read more than its 8 ps. The ECO picked the port budgets' reference
pin before it read its extraction, and sign-off's extraction has about 9%
less wire capacitance. Run G1 reads the budgets again on the routed wires
and repairs the data inputs' hold with 6 ps more margin (``PORT_HOLD_MARGIN``);
the input-port class rose from 1,297 to 1,872 buffers.

4.4 Hold classes of run G1
--------------------------

``make hold-classes-cluster`` on run G1 at FF:

============  ============  =======  ======  ===========  ===========  ==========  ======
Start         End           Buffers  Delay   Launch       Capture      Hold delay  Slack
                                     cells   (ps)         (ps)         (ps)        (ps)
============  ============  =======  ======  ===========  ===========  ==========  ======
register      tensor bank   2,164    953     293.5        303.6        35.5        24.3
input port    register      1,872    1,871   256.5        295.1        59.2        23.4
register      scan input    973      961     295.4        304.2        29.3        19.9
lane pin      register      419      162     285.0        295.2        33.3        29.0
register      desc. queue   42       24      298.9        293.0        31.6        22.4
register      register      15       15      294.6        305.8        20.8        33.1
input port    scan input    1        1       126.9        146.2        22.9        11.6
============  ============  =======  ======  ===========  ===========  ==========  ======

That is 5,486 hold buffers at the top, against 6,190 at 1.1 and 6,484 in
run E1; 2,920 clock buffers; mean register arrival 454.5 ps at SS and
290.6 ps at FF (550.0 and 353.6 ps at 1.1). With the lanes' 4 x 681 the
cluster holds 8,210 hold buffers, under the goal of 8,400 and against
16,786 at 1.1.

=============  =======  ============  ========
Class          1.1      1.2 (lane     Change
                        L2, top G1)
=============  =======  ============  ========
Lane, each     2,649    681           -74%
Top            6,190    5,486         -11%
Cluster        16,786   8,210         -51%
=============  =======  ============  ========

4.5 Sign-off of run G1
----------------------

``signoff run signoff/vdec_cluster.toml --record`` (``make signoff-cluster
SIGNOFF_ARGS=--record``) on run G1 ended::

    SIGNOFF PASS vdec_cluster: 31 passed; not applicable: antenna, rebuilt, record

and renewed the top's rows of ``runs/signoff.csv``. Under the release bars
(``make signoff-cluster SIGNOFF_ARGS=--release``), with the record compared
and held (29 of 29 figures), it ended::

    SIGNOFF PASS vdec_cluster: 32 passed; not applicable: antenna, rebuilt

Its main items:

==================================  ==========================================
Item                                Run G1
==================================  ==========================================
Setup, func, SS / TT / FF           +41.0 / +208.1 / +260.4 ps
Hold, func, SS / TT / FF            +27.8 / +19.4 / +5.1 ps
Setup, scan shift, SS               +4.70 ns
Clock slew at the registers, TT     31.2 ps at most (limit 60 ps), 0 of 14,159
Port registers from their mean      17.3 ps at SS (limit 47.05 ps)
Frozen ports, pins, pin order,      0 changes each
outline
Static IR drop, VDD / VSS           1.58% / 1.48% (limit 2.0%)
Power at full load                  170.8 mW
DRC, LVS                            0 violations, connectivity traced
==================================  ==========================================

The worst setup path at SS runs from a drain's slot state into a tensor
bank's write data, as in E1, now with +41.0 ps (excerpt of
``timing/func/SS/setup.rpt``)::

    Startpoint: g_lane[0].u_drain.slot_ready[0]$_DFF_P_
    Endpoint: u_tensor_banks.g_group[1].g_bank[0].u_bank.u_macro
      0.4497 ^ g_lane[0].u_drain.slot_ready[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      1.2587   data arrival time
      1.3600 ^ u_tensor_banks.g_group[1].g_bank[0].u_bank.u_macro/clk (fakeram_256x128)
     -0.0280   clock uncertainty
     -0.0500   library setup time
      0.0410   slack (MET)

The path carries two delay cells (48.9 and 137.7 ps at SS) where E1's
worst path carried five BUFx2 (175 ps), since at FF E1's SRAM pin took the
edge 72 ps after the drains' registers; here the SRAM pin is clocked 30.7
ps before the launching register at SS (419.0 against 449.7 ps). The same layout then passed ``make
structure-final`` (27 structure cases, 21 chains shifted, spare tables and
their bad case, four-state reset, gated flops and SLVT share) and ``make
checks``: power ratios (idle 3.0%, one lane 26.6% of standard cells), SRAM
enables, flat timing (registers +40.7 ps at SS and +3.5 ps at FF, ports
+106.2 ps and +7.4 ps), the timing models against their netlists (within
1.0 ps) and the lane-enable paths (+183.4 ps at least). Flat timing first
failed on the 119 spare flops, whose clock pins are held by their groups'
tie cells: they are now counted apart, and a stray tied flop still fails
its case.

5 Before and after
==================

The figures of release 1.1 come from its record (``runs/signoff.csv`` at
commit ``87d1c1f``) and its run records; those of 1.2 from the sign-off runs
of lane run L2 and top run G1 and ``make checks`` on them.

==================================  ======================  ======================
Figure                              Release 1.1             Release 1.2
==================================  ======================  ======================
Hold buffers, lane / top /          2,649 / 6,190 / 16,786  681 / 5,486 / 8,210
cluster
Mean register arrival, lane / top,  299 / 550 ps            219 / 455 ps
SS
Setup, func, SS: lane / top         +43.8 / +31.7 ps        +55.9 / +41.0 ps
Hold, func, FF: lane / top          +5.4 / +3.8 ps          +4.3 / +5.1 ps
Longest / shortest clk chain        3,440 / 1,453 flops     1,846 / 1,845 flops
Shift per load at 100 MHz           34.40 us                18.46 us
Spare groups, lane / top            none                    15 / 59 (165 and 649
                                                            cells, 20.1 and 79.1
                                                            um2)
Lane utilization                    53.6%                   52.6%
Clock trees, cluster (power table)  34.08 mW                32.93 mW
Standard cells at full load         122.35 mW               118.72 mW
Full load, sign-off                 172.2 mW                170.8 mW
Idle, cells / ratio                 3.37 mW / 2.8%          3.54 mW / 3.0%
One lane busy, total / ratio        42.03 mW / 25.9%        41.66 mW / 26.2%
Static IR drop, top                 1.81%                   1.58%
Ports, pins, pin order, outline     --                      unchanged (``frozen``)
==================================  ======================  ======================

6 Open
======

- The tensor banks' write data keeps 2,164 hold buffers at the top, since
  the SRAMs' typical-only views ask 50 ps of hold at every corner; the gate
  move brought the SRAM pins to the registers' mean, not ahead of it.
- The input ports keep 1,872 hold buffers, with the minimum input delays at
  0 and the 6 ps of extra ECO margin that sign-off's extraction asks.
- Clock gate pins in the drains' trees reach 91 to 108 ps of slew at TT on
  some layouts (F1 to F3), within the gates' Liberty limit; sign-off bounds
  the registers' pins only.
