..
   ===========================================================================
   eco_stalls.rst : run record, release 1.1 ECO of the cluster top
   ===========================================================================

===================================================
Run record: release 1.1 ECO of the cluster top
===================================================

1 Result
========

Release 1.1 adds the ``STALLS`` register (Interface specification, section
5.2) to the routed 1.0 top by a scripted ECO stage. ``make`` rebuilds the 1.0
database from the frozen RTL and scripts, applies ``eco/stalls.patch`` to a
copy of the RTL, model and bench under ``build/eco/src``, synthesizes the
patched RTL with the 1.0 script, and runs ``flow/eco/functional_eco.tcl`` on
the routed 1.0 database (``make functional-eco``, then ``final-eco`` and
``gds-eco``). The stage ends as the filled database of a flow variant of its
own, ``eco``, from which the flow's own steps write the final database,
extraction and GDS.

``flow/eco/cone_patch.py`` lists the cells to bring in. New registers are
found by name, and the 1.0 registers whose logic the patch changes are named
in ``eco/stalls.registers`` (the ring response's data bits 15 to 0). The
fan-in cones of both, down to kept registers, ports and macro pins, are
copied from the patched netlist with their new clock gates: 381 cells (65
registers, 7 clock gates, 309 logic cells). Synthesis restructured logic that
the change does not touch in 6,011 registers' cones, so cones are not taken
by structural difference. Those registers stay as placed, and sign-off's
equivalence of the ECO netlist with the patched RTL shows that nothing else
was needed.

The stage of run X8 added 584 cells and removed 298, moved none and resized
none, and routed 1,549 nets again (sign-off's ``frozen`` figures). The added
cells are the 381 of the cones, one buffer that gives the new clock gates a
branch of their own, two taps on kept nets and 200 repair and hold buffers
of the changed nets. The removed cells are the 1.0 read select of the ring
response and its buffers, which nothing read any more. The picture
``cluster_eco.png`` shows the added cells in red among the kept ones, with
the wires of that part of the die: the new read select lies along the north
band above lanes 0 and 1, where the ring node's status registers are, the
counter and the snapshot bits sit with the configuration copy near x = 280 um
in the north band, and the two taps lie in the south band by the
``m_axis_tvalid`` register and the ``m_axis_tready`` input buffer, about
200 um of wire from the counter.

2 Stage
=======

Every cell of the 1.0 database is locked for the whole stage. The new cells
start at the centre of the placed cells that they share nets with, and fill
is taken out only within two rows and 8 um of them before they are
legalised. New registers that join kept ones on a clock net go three
quarters of the way to the nearest of them, and take its clock net. The new
clock gates of the counter and the snapshot bits share one new buffer, like
the tree's, on the clock net of the nearest kept gate, and are sized by
their load. Each clock's new registers are stitched into one chain of that
clock, after the nearest kept register whose output feeds the next
register's scan input. Logic of the 1.0 read select that is left without a
load is removed, from the changed pins back. Only new cells and changed nets
may then be repaired, and the changed nets are routed again.

3 Runs
======

Each run of the stage that decided something is listed below. Setup is at
SS and hold at FF, from the flow's final report on the router's extraction.

=====  ===============================================  ==========  ========  ==================================================
Run    Change                                           Setup SS    Hold FF   Finding
=====  ===============================================  ==========  ========  ==================================================
X1     first whole stage, kept cells locked only        +15.8       +4.0      sign-off: 12 kept cells moved up to 0.22 um, 298
       while the new ones are legalised                                       removed cells unlisted; 144 nets without
                                                                              parasitics, since new register names had bare
                                                                              brackets
X2     kept cells locked for the whole stage, bracket   +8.9        +4.2      sign-off ``clocks``: 68.0 ps clock slew at TT (60
       names escaped                                                          at most) on 11 counter flops behind ICGx1 gates
X3     new gates sized by load (ICGx3)                  -13.8       +4.1      counter's 16-bit carry chain, 15 AND2 levels;
                                                                              repair with logic rebuild reached -13.0
X4     RTL: low byte's carry registered one stall       +15.9       +3.1      new ends +72 ps; kept scan path ``copies[15]`` to
       ahead                                                                  ``copy_status[207]``: capture clock 10.8 ps later
X5     new gates on a clock branch of their own         +15.9       +2.1      hold unchanged: ``copy_status[208]`` had joined
                                                                              the kept leaf net of bits 203 to 207 from 9 um away
X6     new registers placed by their clock siblings     +15.9       +6.7      new ends +123 ps setup, +16.7 ps hold; whole
                                                                              sign-off failed on a net named like its buffer,
                                                                              then on the frozen table (``low_full`` unlisted);
                                                                              ``m_axis_tvalid`` lost 224 ps at its port
X7     taps on every kept net with far new loads        +6.6        +7.2      164 taps; two hold buffers put ahead of the kept
                                                                              loads of ``m_axis_tready``
X8     taps on core-clock nets only, hold mended only   +15.9       +6.6      2 taps; ``m_axis_tvalid`` keeps 298.9 ps at its
       where it misses, names apart, frozen table                             port (307.1 at 1.0); signed off (section 4)
       from the cone list, bench run ``stalls`` listed
=====  ===============================================  ==========  ========  ==================================================

The 1.0 top reads +15.9 ps and +6.7 ps in the same report, so in runs X6 and
X8 the ECO leaves the worst paths of the top where they were. In runs X4 and X5
the capture clock of ``copy_status[207]`` came 10.8 ps later than at 1.0: its
leaf net drives bits 203 to 208, and bit 208, new, had been placed at the
centre of its data pins, 9 um from the others, so the net gained a long
stub. In run X6 the new bit sits by its siblings, the clock comes 4.7 ps
later than at 1.0, and that path keeps 9.9 ps of hold at FF (14.7 ps at
1.0).

In run X6 the repair of the changed nets put the kept loads of the
``m_axis_tvalid`` register behind a chain of three buffers that it built
towards the counter's gate, and the port's slack at SS fell from
307.1 ps to 83.2 ps. The timing models showed it first (``make checks-eco``,
``check-views``). From run X7 on, a kept net whose new loads lie more than
20 um from its driver gets a buffer beside the driver that feeds only them.
Taken on every such net, that was 164 buffers, most of them on ring-clock
nets of the read select. In run X7 the hold repair also put two buffers
ahead of the kept loads of ``m_axis_tready``, whose net had changed, because
it mends every end below its 8 ps margin, and the functional setup fell to
+6.6 ps. Run X8 takes taps on core-clock nets only (2) and mends hold only at
ends that miss.

4 Sign-off
==========

The ECO has its own sign-off configuration, ``signoff/vdec_cluster_eco.toml``.
It includes the top's locked limits unchanged, names the patched copy's RTL
and bench (``designs/vdec_cluster_eco.json``), and includes the frozen table
that ``flow/eco/frozen_table.py`` writes from the stage's report
(``signoff/vdec_cluster_eco.frozen.toml``). That table starts from the routed
1.0 DEF and keeps ports, pins, pin order, outline, placement and the clock
tree, with every added register and every removed cell listed by name. The
ECO's goals bound the added cells at 710, the removed at 330 and the moved at
none (section 1 of this record gives their reason). The bounds rest on the
synthesized netlists alone (381 cells of the patched cones and 170 of the
replaced 1.0 read select, times the 1.85 placed cells a synthesized cell of
the 1.0 top), but they were written into the configuration after the first
trial runs of the stage, not before them.

The first whole run (run X6) failed ``rtl``, ``structure`` and ``crossings``
at once, since the new clock branch's buffer and its net had one name, which
the netlist reader refuses. After the rename it failed only ``frozen``
(``u_config_copy.low_full`` was not listed) and ``record``, which has no row
before a run with ``--record``. On run X8 the run with ``--record`` passed,
and the run under the release bars passed too:

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 298 changes
            note: clock_tree: frozen.except allows 73 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       29 of 29 items passed
    SIGNOFF PASS vdec_cluster_eco: 32 passed; not applicable: antenna, rebuilt

The project's own checks on the ECO's netlists (``make structure-eco
checks-eco``) all pass: 21 chains shift end to end (the 32 new core registers
in chain 16, now 3,440 flops, and the 32 new ring registers in chain 20, now
501), no control output is unknown after reset in the patched RTL or the
netlists, 99.57% of the cluster's flops are gated (the top's 98.92%), SLVT is
9.90% of the cells, idle power is 2.8% and one lane 25.9% of full load (cells
alone 26.1%), no SRAM enable is asserted in idle, flat timing passes with port
paths judged, both timing models agree with their netlists within 0.9 ps, the
lane-enable paths meet timing, and the abstract equals that of 1.0.

5 Before and after
==================

The figures of the top before and after the ECO are below, from the sign-off
runs (``runs/signoff.csv``) and the project's own checks.

==================================  ====================  ====================
Figure                              1.0 (run M)           1.1 (run X8)
==================================  ====================  ====================
Cells, synthesized                  29,433                29,410
Cells, placed                       54,454                54,740
Registers                           14,094                14,159
Setup, func, SS / TT / FF           +31.7 / +199.3 /      +31.7 / +176.2 /
                                    +261.2 ps             +244.0 ps
Hold, func, SS / TT / FF            +25.3 / +15.3 /       +25.3 / +15.3 /
                                    +3.8 ps               +3.8 ps
Setup, scan_shift, SS               +4.66 ns              +4.57 ns
Clock arrival (SS), skew            520 ps, 137 ps        522 ps, 137 ps
Static IR drop                      1.81%                 1.81%
Power, full load                    172.1 mW              172.2 mW
Wire length                         808,207 um            825,295 um
Flat timing, registers, SS / FF     +30.6 / +2.5 ps       +30.6 / +1.9 ps
Flat timing, ports, SS / FF         +78.8 / +5.1 ps       +43.4 / +5.1 ps
Gated flops, SLVT share             99.57%, 9.91%         99.57%, 9.90%
Idle and one-lane power ratios      2.7%, 25.8%           2.8%, 25.9%
==================================  ====================  ====================

The worst setup at SS is the same path as at 1.0. At TT and FF the worst
setup path is also that of 1.0, from ``m_axis_tready`` into the enable of the
output register's clock gate, but it lost 23 ps at TT and 17 ps at FF. The
tap put on the ``m_axis_tready`` net changed and rerouted that net, a kept
hold end behind it fell below zero in the router's timing, and the hold
repair put one buffer (22 ps at TT) ahead of the net's kept loads. Sign-off
reads the same hold as at 1.0 at every corner.
The worst port path of flat timing at SS is now the new one from
``m_axis_tready`` into the counter's clock gate, which is checked at the
gate's early clock (+43.4 ps, against +78.8 ps for ``s_axis_tvalid`` at
1.0). Flat register hold at FF fell from +2.5 ps to +1.9 ps, inside the lanes'
margin for flat timing, and the wire length grew by 17 mm, most of it in the
new read select's wires along the north band.

6 What was not checked
======================

The stage takes the changed 1.0 registers from ``eco/stalls.registers``,
not from a comparison of the two netlists, so a register that the patch
changed but the list leaves out would keep its 1.0 logic. Sign-off's
``equiv`` check of the ECO netlist against the netlist synthesized from the
patched RTL, and its ``rtl`` check against the patched RTL, both passed, so
no such register exists in this change. The router's own timing of the
stage (sections 3 and 5) and sign-off's are not the same analysis, and only
sign-off's figures are claimed in the README. The fill cells around the new
ones were taken out and put back, and sign-off's ``frozen`` check does not
judge fill.
