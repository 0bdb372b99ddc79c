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

============  ============  =======  ===========  ===========  ==========  ==========
Start         End           Buffers  Launch, FF   Capture, FF  Launch, SS  Capture, SS
============  ============  =======  ===========  ===========  ==========  ==========
register      scan input    895      185.6        175.3        356.2       328.6
register      lane SRAM     612      190.5        201.3        363.5       383.5
input port    register      556      148.3        177.0        275.8       329.6
register      register file 546      199.1        202.0        382.7       381.5
register      register      35       185.9        176.4        353.0       329.9
other                       5
============  ============  =======  ===========  ===========  ==========  ==========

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

====  ==============================================  =========  =========  ==========  ========================
Run   Change                                          Setup, SS  Hold, FF   Hold        Outcome
                                                      (ps)       (ps)       buffers
====  ==============================================  =========  =========  ==========  ========================
L1    C1 to C4 and the spare groups (16)              +39.4      +4.3       702         sign-off failed
                                                      (sign-off) (sign-off)             ``frozen`` and
                                                                                        ``parasitics``
L2    L1, setup margin 25 ps, hold repair keeps it,   +46.4      +9.2       681         kept, signed off
      spare tie nets renamed, review fixes F3, F4     (+55.9     (+4.3
      (15 groups)                                     sign-off)  sign-off)
====  ==============================================  =========  =========  ==========  ========================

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

============  ============  =======  ======  ===========  ===========  ==========  ==========
Start         End           Buffers  Delay   Launch, FF   Capture, FF  Launch, SS  Capture, SS
                                     cells
============  ============  =======  ======  ===========  ===========  ==========  ==========
register      lane SRAM     259      257     160.3        170.6        287.4       305.9
register      register file 194      152     168.4        179.0        307.8       313.9
input port    register      185      185     117.9        141.3        200.4       242.4
register      scan input    40       40      152.3        141.9        273.3       244.5
other                       3        3
============  ============  =======  ======  ===========  ===========  ==========  ==========

That is 681 hold buffers against 2,649 at 1.1, of which 637 are delay
cells. The scan class fell from 895 to 40 with the chains by clock gate,
and the SRAM and register-file classes from 1,158 to 453. The mean register
arrival is 240.7 ps at SS and 139.3 ps at FF (328.4 ps and 174.6 ps at 1.1).

3.3 Sign-off figures
--------------------

The whole sign-off of run L2 without the release bars
(``signoff run signoff/vdec_lane.toml``) passed every check but
``record``, whose figures are those of 1.1. Its figures are compared with
1.1's below.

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
F3    F2 with the pins fixed, 8 threads               +30.0      +3.1       4,910       kept, sign-off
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
layout: the top's pins are placed again by the flow's pin placement, while
the lane's, placed by its floorplan script, are unchanged. ``clocks`` found
a clock slew of 120.4 ps at TT on six drain flops behind the leaf named in
section 4.1. ``make structure-final`` passed on these layouts: 21 chains
shift, spare tables (lane 15 groups, 23.2 um; top 59 groups, 26.3 um) and
their bad case, four-state reset, gated flops and SLVT share. ``make
checks`` (power ratios, flat timing, views, lane enable) was not run on
revision 1.2.

4.3 Open
--------

- The top's pins must be placed from the 1.1 pins DEF.
- The drain leaves' clock slew and the write-data setup (+15.4 ps against
  +26.7 ps) need the cause found in section 4.1 to be removed.
- The cluster's 9,208 hold buffers miss the goal of 8,400. Run T1 had 5,212
  at the top (7,936 in the cluster) but missed setup.
- Not done: ``make checks``, the hold classes of run E1 in a table here, the
  hand-off of revision 1.2, the release, its fresh-clone run and CI.
