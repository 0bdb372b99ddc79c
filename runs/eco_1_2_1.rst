..
   ===========================================================================
   eco_1_2_1.rst : run record of the release 1.2.1 metal-only ECO
   ===========================================================================

=====================================
Release 1.2.1 metal-only ECO
=====================================

1 Change and start
==================

Release 1.2.1 holds ``STALLS`` at 65,535 until a core reset (Specification,
section 14.1). The change is made on the routed 1.2 top, which ``make``
rebuilds from the 1.2 files (top run G1 of ``revision_1_2``), in metal and
via layers only, with the spare cells that release 1.2 placed for such a
fix. The lanes keep their 1.2 GDS. The patched RTL, bench and model are
``eco/stalls_hold.patch``, the mapping onto the spare cells is
``eco/stalls_hold.map``, and the stage is ``flow/eco/metal_eco.tcl``, run by
``make metal-eco``. The stage connects the mapped pins, opens the router's
incremental session (``tools/eco_route.tcl``) and routes only the nets whose
pins changed, on M2 to M4. It stops with an error when a cell was added,
removed, moved or resized, when a used spare cell still reads its tie net or
an unused one reads anything else, when a changed net lacks its driver or a
load, or when the route leaves overflow or a violation. ``make final-eco
gds-eco`` then runs the flow's own final report and GDS merge on the result.

Before the first stage run, the bound on rerouted nets was set by one rule:
the nets whose pins the mapping changes, and 4 more for neighbouring wires
that the router moves to reach the new pins. The first mapping gave 15; the
final mapping changes the pins of 15 nets and so has the bound 19. The
change was reviewed as described in ``doc/design_review.rst``, section 6.

2 Runs
======

Each run below is a stage run on a copy of the 1.2 database, judged by the
flow's final report at SS (its extraction reads the 1.2 top 8 ps lower than
sign-off at the gate enables) or, for the routing trials, by the layers that
changed. The ends that decide are the count's clock gates
(``clockgate$_405`` to ``$_408``), whose worst path starts at
``m_axis_tready`` with +98.1 ps in the 1.2 layout, and the stall counter's
own flops.

====  ================================================  ==========  ==========================================  ==========================
Run   Mapping                                           Layers      Result                                      Outcome
====  ================================================  ==========  ==========================================  ==========================
T1    enable of the low gates made by a spare AOI21     any         stubs of the enable net ``net26569`` and    rejected: M5 to M7 change
      fed from the port path's net                                  the reset net run on M5 to M7
T2    same                                              M2 to M3    the enable net rerouted whole on M2, M3     rejected: M5 to M7 change
                                                        on the
                                                        nets
T3    same, capacity of M5 to M7 taken away             M2 to M4    stubs still on M5 to M7                     rejected
T4    same, detailed route capped at M4                 M2 to M4    225,120 violations, every net above M4      rejected
                                                                    taken as wrong
T5    same, signal layers of the whole design M2 to M4  M2 to M4    the enable net rerouted whole               rejected: M5 to M7 change
J1    low gates from (enable OR2) & !lf | (high         M2 to M4    masks M1 to M4 only; the port path to the   rejected: -69 ps on the
      byte's AO21), two spare stages after the OR2                  low gates +30.1 ps (1.2: +98.1)             port path
J2    low gates from NAND2(OR2, !full | rst) and the    M2 to M4    port path +28.8 ps                          rejected: -69 ps
      inverter beside the gates
K1    full carried to the side input of the port        M2 to M4    port path unchanged; stubs of ``net2093``   rejected with K3
      path's NOR2 ``_34547_``; a spare NOR2 keeps the               and ``net26560`` change V4, M5, V5, M6
      output register's stall
K3    K1 with full from the high byte's carry chain     M2 to M4    -76.5 ps at ``clockgate$_405`` (full        rejected: R1 of the
                                                                    travels about 500 um out and back)          review
K5a   K3 with full from the QN of bits 12 to 15         M2 to M4    -38.1 ps at ``clockgate$_408``              rejected
K5b   same                                              M2 to M5    -41.6 ps                                    rejected
K5c   same                                              M2 to M6    -42.5 ps                                    rejected
M1    gates kept; the hold in the low byte's carry in   M2 to M4    port path +98.9 ps; ``stalls[7]`` D         rejected: +13.6 ps
      (final RTL form), the high byte's AO21 A2                     +13.6 ps (full's NOR2 drove 3 loads)
M2    M1 with the high byte's term made apart from      M2 to M4    port path +98.9 ps; ``stalls[7]`` D         signed off
      full (``eco/stalls_hold.map``)                                +89.9 ps; worst of the top +29.8 ps, as
                                                                    at 1.2
====  ================================================  ==========  ==========================================  ==========================

The T runs show how the router treats nets that gain pins: it keeps their
wires and adds a stub, on whatever layers reach the new pin, and a signal
layer range that the old wires break makes it reroute the whole net. Any
mapping that adds a pin to a net with wires on M5 or above therefore
changes those masks. The J runs keep to M1 to M4 but put two spare stages
(RVT, x1) on the port path from ``m_axis_tready`` to the low byte's gates,
which cost 69 ps of its 98 ps. The K runs leave that path untouched by
moving the hold to the side input of the NOR2 beside the output register,
but the full flag then crosses the top twice, and the gates are clocked 102
ps before the counter's flops, so none closed. Run M2 keeps every cell of
the gates' enable paths and changes only the counter's own logic beside the
flops. It needs the RTL to state the hold as a carry in of !full to the low
byte, which reloads the low byte with its own value while held, so that the
mapped logic and the RTL agree in every state of the flops.

3 Mapping
=========

The final mapping uses 7 spare cells, listed below with their function.
The counter is at about (226 to 235, 157) um, spare group 38 at (222.2,
145.5) um and group 39 at (256.6, 145.0) um.

===============  =====================================  ==========================
Cell             Function                               Drives
===============  =====================================  ==========================
spare_38_nand2   !(bits 8 to 14 & bit 15)               ``eco_high_not_full``
spare_38_oai21   !(lf & bit 0), A1 and A2 on one net    ``eco_low_not_full``
spare_38_nor2    full = lf & bit 0 & high byte all ones ``eco_full``
spare_38_aoi21   !(full | !bit 0), A1 and A2 on one     ``eco_carry_0``: carry into
                 net                                    bit 1 and chain of bits 2-7
spare_38_inv0    !bit 0 | full                          ``eco_bit_0``: bit 0's load
spare_38_inv1    high byte all ones                     ``eco_high_full``
spare_39_aoi21   lf & !(bit 0 & high byte all ones)     ``eco_high_carry``: A2 of the
                                                        high byte's gate enable
===============  =====================================  ==========================

Six nets of the 1.2 top change pins (``_01162_``, ``_02656_``, ``_21687_``,
``_25484_``, ``_25492_``, ``_25698_``), with the tie nets of groups 38 and 39
and 7 new nets. The router moved the wires of 4 neighbours (``net15694``,
``net18539``, ``net23957``, ``net3349``). ``make rerouted-eco`` lists them
with their lengths. The longest new net is ``eco_high_full`` with 39.6 um, and
the longest changed net of the 1.2 top is ``_25484_`` (bit 0), 4.4 um before
and 51.6 um after. The stage's report (``6_eco.rpt``) reads:

::

    nets with changed pins: 15
    spare cells used: 7
    route: overflow 0.0 violations 0
    cells added, removed, moved or resized: 0

4 Masks and spares
==================

``make masks-eco`` compares the 1.2 and 1.2.1 GDS of the top layer by layer
(``scripts/gds_layer_diff.py``, KLayout). Each cell is compared on its own
shapes and placements, and the layers where these differ are then read flat
around each difference, so that a via landing on a cell's pin metal is not
taken for a change of that layer. The same comparison of each lane's GDS
with itself gives no difference, since the lanes are those of 1.2.

::

    20/0 M2 drawing: 83 shapes, 1.4578 um2
    21/0 V1 drawing: 47 shapes, 0.0152 um2
    25/0 V2 drawing: 133 shapes, 0.0431 um2
    30/0 M3 drawing: 112 shapes, 2.3485 um2
    35/0 V3 drawing: 94 shapes, 0.0406 um2
    40/0 M4 drawing: 47 shapes, 2.6142 um2
    gds_layer_diff: PASS: 6 layers differ, masks M2,M3,M4,V1,V2,V3

The six changed masks are V1, M2, V2, M3, V3 and M4. M1 and every layer from
V4 up are unchanged, and so are all base layers. ``make mask-cases`` shows
that the comparison fails a changed base layer, a moved cell and a changed
mask that is not allowed.

The spare table of the hand-off (``vdec_cluster.spares.rst``) marks the used
cells. Of the 59 groups, 57 keep their AOI21, 58 their NAND2, NOR2, OAI21
and both inverters, and all 59 their buffers, flop and clock gate. The
farthest row point from a free cell of each kind is 26.3 um for the buffers,
flop and clock gate, 34.2 um for the NAND2, NOR2, OAI21 and inverters, and
50.4 um for the AOI21, since groups 38 and 39 lie side by side.

.. image:: cluster_eco_1_2_1.png

The picture (``make picture-eco``) shows the used spare cells in red, the
other spare cells in green, the rerouted nets' wires in blue and the 1.2
cells in grey, around the stall counter.

5 Sign-off
==========

The ECO'd top was signed off with its own configuration
(``signoff/vdec_cluster_eco.toml``): the top's locked limits, a
``[frozen]`` table whose start is the routed 1.2 top (keep ports, pins, pin
order, outline, base layers and clock tree, and the layers V4 to M9), the
goals of section 1, and equivalence with the patched RTL synthesized again
(``make synth-eco``). ``make signoff-eco SIGNOFF_ARGS=--record`` renewed the
record in ``runs/signoff.csv``:

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       16 of 16 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS vdec_cluster_eco: 31 passed; not applicable: antenna, rebuilt, record

The run under the release bars is in section 6. The project's own checks on
the ECO'd netlists pass (``make structure-eco checks-eco masks-eco``): scan
shift through all 21 chains, the four-state reset check of the patched RTL
and of the netlists, gated flops 99.57%, SLVT 12.17%, the spare tables, SRAM
enables, power ratios, flat timing, the timing models against the routed
netlists, the lane-enable paths and the abstract.

The table below gives the figures of the 1.2 top (its sign-off, record and
own checks) and of the ECO'd top, both at the commit of this record.

====================================  ==============  ==============
Figure                                1.2             1.2.1
====================================  ==============  ==============
Setup at SS, functional               +40.96 ps       +40.96 ps
Setup at TT and FF, functional        +208.1, +260.4  +207.7, +260.2
Worst setup from ``m_axis_tready``,   +106.2 ps       +107.6 ps
flat timing at SS
Hold at SS, TT and FF                 +27.8, +19.4,   +27.8, +19.4,
                                      +5.1 ps         +5.1 ps
Setup at SS, scan shift               +4.703 ns       +4.702 ns
Flat timing, registers SS and FF      +40.7, +3.5 ps  +40.7, +3.5 ps
Lane-enable setup at SS, least        +183.4 ps       +183.4 ps
Full-load power (estimate)            170.8 mW        170.8 mW
Idle and one-lane ratios              3.0%, 26.2%     3.0%, 26.2%
Static IR drop, VDD and VSS           1.58%, 1.48%    1.58%, 1.48%
Cell area (record)                    9,446.1 um2     9,446.1 um2
Wire length (record)                  810,491 um      810,775 um
====================================  ==============  ==============

The worst setup at TT and FF is the path from ``m_axis_tready`` to
``clockgate$_408``, which moved by 0.4 ps and 0.2 ps with the wires around
it. The cell area is unchanged, since no cell was added, and the ECO added
284 um of wire. The figures not listed are those of 1.2.

6 Release
=========

Under the release bars, in the main checkout with the locked files beside
it (``make signoff-lane signoff-eco SIGNOFF_ARGS=--release``), with the
record compared and held at both levels (28 and 29 figures):

::

    SIGNOFF PASS vdec_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vdec_cluster_eco: 32 passed; not applicable: antenna, rebuilt

In the release run the design's own bench caught 26 of the 30 mutants drawn
over all modules (86.7%, one more set aside and redrawn as a RAM's idle
pins) and 18 of the 20 in control logic. The survivors are the reset value
of ``sum_delta``, two clock gates held open (which the probe bench catches)
and the equivalent mutant of lane 2's compaction (``doc/design_review.rst``,
section 6.2).

