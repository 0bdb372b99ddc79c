..
   ===========================================================================
   integration.rst : notes for the chip integrator
   ===========================================================================

================================
Gometra-VDEC integration notes
================================

1 Block
=======

The cluster is delivered as one hardened block, ``vdec_cluster``, with its
four lane partitions inside. The chip places eight of them between the record
reader (north) and the tensor writer (south). Ports, formats and registers are
given in the Interface specification, and structure, clocking and floorplan in
the Gometra-VDEC cluster specification.

Release 1.1 is the top of release 1.0 (the layout of run M) with the
``STALLS`` register added by an ECO on its routed database, and the lanes of
release 1.0. Every figure below was measured on that layout (sign-off record
committed in ``runs/signoff.csv``). The lane and the ECO'd top were signed off
with ``make signoff-lane signoff-eco``, and the figures of sections 2, 4 and 6
were then taken with ``make structure-eco checks-eco``. Each script named here
reads the sign-off folders or the hand-off folder, so the figures can be taken
again on a later layout.

The ECO's targets named in this document (``make signoff-eco``, ``gds-eco``,
``structure-eco``, ``checks-eco`` and ``check-abstract-eco``), its
configuration ``signoff/vdec_cluster_eco.toml`` and its sign-off folder
``build/signoff/vdec_cluster_eco``, which the commands below read, are those
of commit ``87d1c1f``. On the main branch ``make handoff`` takes the top's own
layout (flow variant ``base``, GDS by ``make gds-cluster``), the top's
sign-off runs by ``make signoff-cluster``, and the same scripts run by ``make
structure-final`` and ``make checks`` on ``build/signoff/vdec_cluster``. The
top of the main branch is not signed off until it has been laid out again.

1.1 Changes in release 1.1
--------------------------

For the chip, release 1.1 adds the read-only register ``STALLS`` at ring
address 0x1D (Interface specification, section 5.2), which reads 0 in
release 1.0. Nothing else changes at the ports: the ports, their order,
their pins and the outline are those of 1.0, which sign-off's ``frozen``
check of the ECO confirms against the routed 1.0 database. The abstract of
release 1.1 is byte for byte the abstract that release 1.0's database gives
(``make check-abstract-eco``, which writes the 1.0 abstract again and compares
the two, and fails on a copy with one pin shape moved). The lanes and their
views are unchanged.

The GDS, the top's netlist and SPEF, and the timing models are written anew
from the ECO'd database, and each model was compared with the routed netlist
again (section 2.3). The worst setup and hold through the models moved by
1.3 ps at most, and ``m_axis_tvalid``, whose register the counter reads, lost
8 ps of slack at its port. The new path from ``m_axis_tready`` into the clock
gate of the stall counter is now the top's worst input path (section 4.4). The
constraint files are those of 1.0, written again with the ECO's clock tree.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` copies or writes the views below into ``build/handoff/``.
None of them is committed. The rule is in ``flow/cluster/cluster.mk``, and the
abstract, the timing models and the constraints are written by
``flow/cluster/write_views.tcl``, each in a session of its own.

=================================  ===========================================  ==========================================
File                               Made by                                      Checked by
=================================  ===========================================  ==========================================
``vdec_cluster.gds``               ``make gds-eco``, the lanes' GDS merged      sign-off ``drc`` and ``lvs`` of
                                   in, copied                                   ``vdec_cluster_eco`` on this file
``vdec_cluster.lef``               ``write_views.tcl``, view ``lef``            ``scripts/model_timing.py``, one pin for
                                                                                each of the 1,370 port bits of the netlist
``vdec_cluster_*.lib``             ``write_views.tcl``, views ``ss``, ``tt``    ``scripts/model_timing.py`` against the
                                   and ``ff``, one file each                    routed netlist, section 2.3
``vdec_cluster.v``                 routed netlist of the top, copied            sign-off ``equiv`` and ``rtl`` on the same
                                                                                database
``vdec_cluster.spef``              the router's final extraction, copied        compared with sign-off's extraction,
                                                                                section 2.2
``vdec_lane.v``                    routed netlist of the lane, copied           sign-off ``equiv`` and ``rtl`` of
                                                                                ``vdec_lane``
``vdec_lane.spef``                 the router's final extraction, copied        compared with sign-off's extraction,
                                                                                section 2.2
``vdec_cluster.*.sdc``             ``write_views.tcl``, view ``sdc``, for       not compared with sign-off's constraints
                                   ``func`` and ``scan_shift``, with the
                                   clock tree standing
=================================  ===========================================  ==========================================

Each timing model was written in a session with only its own corner loaded,
from the functional constraints without the input driving cell and without
derates, so that the fast model carries fast clock-to-output delays and the
chip's own derates apply once. The models carry the cluster's clock insertion
delay and no source latency. The constraint files were written with the clock
tree built, so that each port delay names the register clock pin at the mean
clock arrival as its reference.

The hand-off GDS is byte for byte the GDS that the sign-off run of
``vdec_cluster_eco`` judged. Its DRC ran on 259 of the 1,292 windows of the die,
and its LVS traced metal and vias to the cells' and the lanes' pins without
device extraction, since the kit has no LVS deck.

The views of the lane are made by ``make views-lane`` with
``flow/lane/write_views.tcl`` and stay in ``build/lane/views/``. The top was
laid out and signed off with them, and a chip that reads the routed netlist of
the top in place of its timing model needs them too. They are listed below.

=========================  ==================================  ==============================================
File                       Contents                            Checked by
=========================  ==================================  ==============================================
``vdec_lane.lef``          partition abstract, 127.548 x       sign-off ``macros`` of ``vdec_cluster``, and
                           127.710 um                          ``scripts/model_timing.py`` (423 port bits)
``vdec_lane_*.lib``        timing model of the lane at SS,     ``scripts/model_timing.py --top vdec_lane``,
                           TT and FF, one file each            section 2.3
=========================  ==================================  ==============================================

2.2 Parasitics and corners
--------------------------

ASAP7 has one set of extraction rules, so one SPEF serves the slow, typical
and fast corners. Sign-off extracts each level once per corner, and its three
files are identical. The hand-off SPEF is the final extraction of the router
from the same rules, and the timing models were written from it. It carries
more wire capacitance than the extraction of sign-off, as the table below
shows, so timing through the models and the hand-off SPEF sees slightly slower
wires than sign-off did.

=========  ============  ===========  ============  ===========  ==========
Level      Hand-off      Nets         Sign-off      Nets         Difference
=========  ============  ===========  ============  ===========  ==========
Top        163.87 pF     57,302       149.64 pF     57,275       +9.5%
Lane       38.76 pF      33,217       35.50 pF      33,174       +9.2%
=========  ============  ===========  ============  ===========  ==========

The capacitances are the sums of the nets' totals, as printed by
``scripts/model_timing.py`` with ``--signoff-parasitics``.

2.3 Timing models against the routed netlists
---------------------------------------------

Each model was compared with its routed netlist by
``scripts/model_timing.py``, which times both in the same way and compares the
worst setup and hold slack through every data port. Both sessions take the
clock at the port, the port budgets of the specification from that edge
(424 ps in and 376 ps out on ``clk``, 2 ns each way on ``ring_clk``, 600 ps
each way on the lane), 5 fF loads and no derate or uncertainty. The netlist session
reads the hand-off netlist and SPEF of the level, and for the top the timing
view of the lane at the same corner. Scan ports and the asynchronous resets
are left out. The results are given below.

============  ======  =====  ===================  ===================  ================
Level         Corner  Ports  Worst setup, model   Worst hold, model    Largest diff.
============  ======  =====  ===================  ===================  ================
Top           SS      1,296  -283.9 ps            -388.2 ps            0.9 ps
Top           TT      1,296  -53.3 ps             -315.1 ps            0.9 ps
Top           FF      1,296  +73.7 ps             -273.5 ps            0.7 ps
Lane          SS      370    -162.2 ps            -192.3 ps            0.8 ps
Lane          TT      370    -8.0 ps              -136.8 ps            0.5 ps
Lane          FF      370    +80.3 ps             -105.9 ps            0.4 ps
============  ======  =====  ===================  ===================  ================

Every port agrees within 1 ps, and the check fails above 10 ps. It failed, as
it must, when the fast model was compared at SS (2,592 faults). The slacks are
negative because the budgets are counted here from the clock at the port,
whereas the constraints of the cluster count them from the mean clock arrival
at its port registers (section 4.4). They serve only to compare the two views.
The model has no arcs on the scan ports, whose timing it does not carry. The
comparison is run for each level and corner as below (here the top at SS).

.. code-block:: sh

   python3 scripts/model_timing.py --top vdec_cluster --corner SS \
       --signoff-parasitics build/signoff/vdec_cluster_eco/parasitics --out build/checks/eco/model_timing

2.4 Abstract
------------

The abstract is 758.916 x 160.110 um. It blocks M1 to M9 over the whole die,
so no layer is left to the chip for routing across the cluster. M8 and M9
carry the power grid of the cluster only (no signal wire is routed on them),
and signals cross the edges on M4 and M5 alone. The pins are listed below.

======================================  ======  ============  =====
Pins                                    Layer   Edge          Count
======================================  ======  ============  =====
Input stream, ``clk`` and ``rst_n``     M5      north         648
Output stream                           M5      south         611
Ring, scan and ``ring_clk``             M4      west          111
``VDD``                                 M8, M9  all four      366
``VSS``                                 M8, M9  all four      364
======================================  ======  ============  =====

The supply pins are 40 nm stubs where the M8 and M9 straps meet the die edge.
The cluster is fed from the 45 bumps listed in
``signoff/vdec_cluster.bumps.toml``, which are 16 um pads on M9 on a 50 um
pitch, and the IR analysis of sign-off fed the grid at points on those pads.
The abstract of the lane has its signal pins on M5 (257 north, 166 south) and
its supply straps on M6, and blocks M1 to M6.

3 Clocks and resets
===================

``clk`` (941 ps) and ``ring_clk`` (4 ns) are asynchronous to each other. The
cluster has no clock divider or generated clock. Both resets are asynchronous
inputs, sampled by two flops in their own domains, and must be held low for at
least eight cycles of their clock with that clock running. Either reset can be
applied alone (Interface specification, section 6).

4 Lane-enable timing
====================

4.1 Operation
-------------

The registers of each lane run on a clock gated by the root clock gate at the
clock pin of the lane. The gate is opened by ``lane_clk_en``, which the
gearbox of that lane in the distributor drives from a register
(``u_distributor.g_lane[k].u_gearbox.lane_clk_en``). Inside the lane a
free-running flop (``enable_capture``) captures it on every edge, and the gate
passes an edge when that flop, the captured reset, the busy term of the lane
or the registered ``lane_busy`` is high (``rtl/vdec_lane.sv``, root clock
gate).

When a beat arrives for a stopped lane, the gearbox holds it for one cycle
(``staged``) and sets ``lane_clk_en`` on that edge. On the next edge the beat
leaves on ``seg_valid`` and ``enable_capture`` goes high, and the edge after
that is the first clock edge of the lane, which captures the beat. The lane
therefore wakes on the very edge that takes its first beat, and the beat
spends one extra cycle in the gearbox. A lane that is already running takes a
beat one cycle after it reaches the gearbox (``rtl/vdec_gearbox.sv``).

The gearbox holds ``lane_clk_en`` while any beat it sent has not come back in
``seg_freed``. Inside the lane the busy term falls combinationally when the
last beat, value, pair and record have left, and ``lane_busy`` follows it one
edge later. The gate therefore passes exactly one more edge after the lane
empties, on which the output registers settle, and the clock then stops until
the next beat. With the input idle every lane clock stops and no SRAM is
clocked.

The wake-up adds one cycle of latency to the first beat of a burst and costs
no throughput, and the full-load run of the testbench takes 64 bytes per
cycle. When four lanes wake in one cycle the current step is that of four lane
clock trees starting together. They normally wake one cycle apart, as beats
arrive in turn.

4.2 Enable paths
----------------

The path from each enable register to the pin of its lane is timed as an
ordinary ``clk`` path, with the timing view of the lane giving the setup and
hold at the pin. The figures are below. Distance is the Manhattan distance
from the register to the lane pin, and the routed length is the sum of the
routed wires of the setup path's nets.

====  ===================  ===================  ==========  ==========  ========  =======  ========  =======
Lane  Register (um)        Lane pin (um)        Distance    Routed      Setup SS  Hold SS  Setup FF  Hold FF
====  ===================  ===================  ==========  ==========  ========  =======  ========  =======
0     227.3, 145.7         83.7, 143.9          145.4 um    468.2 um    +165.0    +575.8   +477.8    +340.4
1     278.7, 145.9         217.3, 143.9         63.5 um     112.5 um    +417.4    +355.5   +627.1    +205.3
2     459.9, 140.3         555.6, 143.9         99.3 um     162.0 um    +376.1    +357.7   +601.1    +205.6
3     553.2, 145.7         689.2, 143.9         137.8 um    462.0 um    +272.2    +453.4   +526.7    +276.1
====  ===================  ===================  ==========  ==========  ========  =======  ========  =======

Slacks are in ps, with the functional constraints, their derates and their
uncertainty. Lane 0's enable path lost 42 ps of setup at SS against 1.0
(+207.0 ps), because its enable register lies in the north band among the
ECO's new cells and its net was routed again around them; its clock pin also
sees the edge 3.2 ps later.

Inside the lane, the enable runs from the pin on the north edge through the
input buffer and two hold buffers to ``enable_capture``, placed 9.8 um away,
with 10.7 um of routed wire. That stretch takes 113.7 ps at SS and 49.0 ps at
FF. Timed with the constraints of the lane alone, it has +130.1 ps of setup
slack at SS and +24.4 ps of hold slack at FF.

4.3 Clock insertion
-------------------

The clock tree of the top balances the clock pin of each lane against the
insertion delay inside the lane, which the timing view of the lane gives as
its clock tree path from the earliest to the latest register. The arrivals are
listed below, counted from the edge at the ``clk`` pin of the cluster. The
internal figures are read from the tables of the view at the slew that the
top's tree gives at each lane pin.

====  ======  ============  ==========  =============  =============  ===============
Lane  Corner  Lane pin      Slew        Inside, first  Inside, last   Last register
====  ======  ============  ==========  =============  =============  ===============
0     SS      192.1 ps      31.1 ps     257.5 ps       351.4 ps       543.5 ps
1     SS      178.9 ps      36.2 ps     258.3 ps       352.1 ps       531.0 ps
2     SS      186.6 ps      36.0 ps     258.2 ps       352.1 ps       538.6 ps
3     SS      190.9 ps      33.5 ps     257.8 ps       351.7 ps       542.6 ps
0     FF      137.8 ps      17.9 ps     140.4 ps       189.2 ps       326.9 ps
1     FF      123.7 ps      20.0 ps     140.6 ps       189.4 ps       313.0 ps
2     FF      126.2 ps      19.8 ps     140.6 ps       189.3 ps       315.6 ps
3     FF      133.0 ps      18.4 ps     140.4 ps       189.2 ps       322.2 ps
====  ======  ============  ==========  =============  =============  ===============

Inside the lane, the clock pin of the root gate sees the edge 25.7 ps (SS) and
14.4 ps (FF) after the lane pin, and ``enable_capture`` 320.5 ps and 158.7 ps
after it, within the span of the gated registers. The top's own registers see
a mean arrival of 522 ps at SS and 339 ps at FF at their port registers
(sign-off ``clocks``).

The figures of sections 4.2 and 4.3 come from
``scripts/lane_enable_timing.py``, which runs
``flow/cluster/lane_enable_timing.tcl`` in the timing shell of the layout tool
on the routed layouts and extractions of both levels
(``build/signoff/*/layout/final.def`` and ``parasitics/``) of sign-off, with
the views of the lane from ``build/lane/views/``. It writes
``lane_enable_timing.rpt`` and the full path reports into its output folder,
and fails on a missing input, an unread figure or a negative slack. It failed,
as it must, with 700 ps of setup uncertainty added to the constraints (eight
negative slacks). It is run as below.

.. code-block:: sh

   python3 scripts/lane_enable_timing.py --top-layout build/signoff/vdec_cluster_eco/layout/final.def \
       --top-parasitics build/signoff/vdec_cluster_eco/parasitics --out build/checks/eco/lane_enable

4.4 Clock and reset at the chip
-------------------------------

The chip drives ``clk`` at 941 ps. The clock pin of the timing model
(``vdec_cluster_ss.lib``) accepts up to 319 ps of transition at SS, with a
minimum period of 855.7 ps and minimum pulse widths of 224 ps high and 249 ps
low at low slew. The models carry the cluster's own insertion delay as their
clock tree path, from 403 ps to 609 ps at SS and from 243 ps to 419 ps at FF
after the ``clk`` pin (rising edge, low slew), and no source latency.

The port budgets (424 ps for inputs, 376 ps for outputs, and 0 ps of hold each
way) count from the mean clock arrival at the 1,189 ``clk`` port registers of
the cluster, which the ``clocks`` check of sign-off measured at 522 ps (SS),
404 ps (TT) and 339 ps (FF) after the ``clk`` pin. The chip may add any
insertion delay ahead of ``clk``, since every register of the cluster, the
lanes' included, sees it alike. Skew between the clock at the registers of a
neighbouring block and that mean arrival comes out of the share of the chip in
each budget, because the share of the cluster has little margin left, on
hold in particular. Its worst input path has +44.3 ps of setup slack at SS
(``m_axis_tready`` into the enable of the stall counter's clock gate, new in
release 1.1, whose check comes at the gate's early clock) and its worst input
hold +4.5 ps at FF (``s_axis_tdata``), in
``build/signoff/vdec_cluster_eco/timing/func/*/sta.tsv``. At release 1.0 the
worst input path was ``s_axis_tvalid`` at +79.9 ps. A chip that times the
stream ports through the model gets this accounting directly. Within the
cluster, sign-off measured 137 ps of clock skew between registers, and at
most 35.1 ps between port registers.

``rst_n`` and ``ring_rst_n`` need no timing relation to their clocks beyond
the rule of section 3, because each is sampled by two flops and is bounded
only by one period of its own clock from the pin to the first of them. The
lanes' clocks are open throughout a core reset, so no lane needs an enable to
be reset.

5 Record reader obligations
===========================

The record reader must keep the framing rules of the Interface specification,
section 3. In particular it must never interleave two lists on one lane, and
after a core reset it must send again from its start every list that the reset
cut, because the cluster drops each lane's beats until a restart descriptor.

6 Power
=======

Power was measured on the routed netlists of both levels with the extractions
of sign-off at TT and the activity of three testbench runs, simulated on those
netlists by ``make check-activity``. The table below comes from
``make power-table`` (``scripts/power_table.py`` with
``scripts/power_table.tcl``), in mW. Clock tree, registers and logic are the timer's clock network,
sequential and combinational groups of the standard cells of each level, and
leakage is the part of their sum that is leakage. SRAM power is estimated from
the requirements' per-macro figures at full access rate (1.2 mW per 256x64,
2.0 mW per 256x128, 0.6 mW per register file) times each macro's enable duty
in the run's window. Figures marked * rest on those estimates.

=========  ============  ==========  =========  =======  =======  =======  =======  =======
Run        Level         Clock tree  Registers  Logic    Cells    Leakage  SRAM *   Total *
=========  ============  ==========  =========  =======  =======  =======  =======  =======
Full load  top           9.413       9.536      22.268   41.218   0.154    16.150   57.368
Full load  lane 0        6.168       7.718      6.381    20.267   0.024    6.000    26.267
Full load  lane 1        6.168       7.721      6.392    20.280   0.024    6.000    26.280
Full load  lane 2        6.168       7.723      6.404    20.295   0.024    6.000    26.295
Full load  lane 3        6.168       7.724      6.397    20.288   0.024    6.000    26.288
Full load  cluster       34.083      40.422     47.843   122.349  0.250    40.150   162.499
Idle       top           1.489       0.351      1.339    3.179    0.218    0.000    3.179
Idle       each lane     0.022       0.007      0.019    0.047    0.024    0.000    0.047
Idle       cluster       1.577       0.377      1.415    3.369    0.312    0.000    3.369
One lane   top           3.628       2.586      5.391    11.605   0.189    4.037    15.642
One lane   lane 0        6.168       7.711      6.366    20.245   0.024    6.000    26.245
One lane   lanes 1 to 3  0.022       0.007      0.019    0.047    0.024    0.000    0.047
One lane   cluster       9.861       10.317     11.814   31.992   0.283    10.037   42.030
=========  ============  ==========  =========  =======  =======  =======  =======  =======

The windows are 843.1 ns of full load, 3,763.5 ns of idle and 301.1 ns with
lane 0 alone busy, and 99.8% of the netlists' pins took activity in each. The
rows for idle lanes give the figures of each lane alone. The script checks
that the levels add up to the group totals of the timer. The ratios against
the targets are below.

========================================  ======  ======  ==========
Ratio to full load                        Value   Target  Verdict
========================================  ======  ======  ==========
Idle, standard cells                      2.8%    15%     met
Idle, total *                             2.1%    none    not judged
One lane, total *                         25.9%   40%     met
One lane, standard cells                  26.1%   40%     met
========================================  ======  ======  ==========

The SRAM estimates leave out the macros' leakage and their clock power while
disabled, because the requirements give one figure per access. The macros' own
Liberty, which is typical only, gives 121.5 mW at full load and 4.3 mW in idle
for the 33 macros, and is in no total above. It is an estimate as well.
Sign-off's ``power`` check, which takes the macros from that Liberty and each
lane from its own run, gives 172.1 mW for the cluster at full load, an estimate
for the same reason.

The figures were taken by ``make checks-eco`` (a target of commit
``87d1c1f``) on the layout of release 1.1 (sign-off record committed in
``runs/signoff.csv``). After the next layout and its sign-off runs, ``make
checks`` makes the activity and the table again.
