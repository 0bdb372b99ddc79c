..
   ===========================================================================
   specification.rst : design, floorplan and clocking of the cluster
   ===========================================================================

==================================
Gometra-VDEC cluster specification
==================================

1 Design
========

Gometra-VDEC decodes packed repeated fields of serialized training records
into 64-bit tensor values. It sits between the record reader, on its north
edge, and the tensor writer, on its south edge, and the chip carries eight
clusters. One cluster contains four copies of a hardened lane partition and the
top logic that feeds and drains them, about 114,000 cells and 33 SRAMs in
ASAP7, clocked at 1.0625 GHz.

The top takes one 64-byte beat per cycle on a 512-bit AXI4-Stream and hands
it, 16 bytes per cycle, to the lane named by ``s_axis_tdest``. A lane decodes
up to ``VALUES_PER_CYCLE`` varints per cycle (planned 4, accepted range 3 to
6) and stores the values in four single-port banks. The top drains the banks
into eight shared tensor banks and sends rows of eight values on a 512-bit
AXI4-Stream. Configuration and status travel on a daisy-chained register ring
in a clock domain of their own.

The ports, formats, registers and the rules that a testbench checks are given
in the Interface specification. This document gives the structure, the sizes
and how they were derived, the clocking, the floorplan and the targets.

2 Levels and sizes
==================

The design has two levels, listed below. The lane is hardened once and placed
four times, and the top instantiates it without a parameter override.

=====  ================  ===============  =======  ===================================================  ========
Level  Module            Instances        Cells    SRAM macros                                          Layers
=====  ================  ===============  =======  ===================================================  ========
Lane   ``vdec_lane``     ``u_lane0..3``   25,000   2 x ``fakeregfile_64x64``, 4 x ``fakeram_256x64``    M2 to M6
Top    ``vdec_cluster``  top              14,000   1 x ``fakeregfile_128x64``, 8 x ``fakeram_256x128``  M2 to M7
=====  ================  ===============  =======  ===================================================  ========

The cell counts are the planning estimates. Measured counts are kept in the
run records. M8 and M9 carry power only.

Each macro stands behind a wrapper (``vdec_sram_256x64``, ``vdec_sram_256x128``,
``vdec_regfile_64x64``, ``vdec_regfile_128x64``), and so do clock gates
(``vdec_clock_gate``) and synchronizers (``vdec_sync``, ``vdec_reset_sync``).
The kit's behavioural models of these macros cannot be used: the register
files' have the wrong ports, and the single-port ones OR each write into the
old word. The project's own models, with the pins of each macro's LEF, are in
``macros/``. Each wrapper gates its macro's clock with the access enable,
because the macros' Liberty charges 1.345 pJ on every clock edge whatever the
enable is.

3 Function
==========

3.1 Lane
--------

A lane is a pipeline that flows from its north edge to its south edge. Every
lane port is registered inside the lane next to its pin. Its units are listed
below in pipeline order.

====================  ==========================================================  ======
Unit                  Function                                                    Stages
====================  ==========================================================  ======
Skid buffer           two ``fakeregfile_64x64`` side by side, 64 beats, credits   2
List sequencer        descriptor at segment start, byte count, field kind         1
Boundary finder       terminator mask and prefix count, carry of up to 9 bytes    1
Compaction network    gathers up to ``VALUES_PER_CYCLE`` varints of 10 bytes      2
Varint and zigzag     joins 7-bit groups into 64 bits, undoes zigzag              1
Delta unit            prefix sum, then the running base loop                      2
Bank writer           eight-value FIFO, four ``fakeram_256x64`` as a ring         1
====================  ==========================================================  ======

Two loops cannot be pipelined: the running base of a delta list (one 64-bit
add and a restart select per cycle) and the byte offset of the boundary
finder. Each ends in one register with only its own add or select ahead of it.
Fixed-width values bypass the boundary finder and the compaction network and
are only realigned, because a 16-byte beat holds whole four- or eight-byte
words.

A lane decodes one list at a time, and a segment without the restart flag
continues the lane's previous list. The record reader must therefore never
interleave two lists on one lane, because one running base and one carry
exist per lane.

3.2 Lane banks and drain
------------------------

The four banks hold a ring of 1,024 values, slot s in bank s mod 4. When both
the writer and the drain have work, the writer owns banks 0 and 1 in even
cycles and banks 2 and 3 in odd cycles, and the drain owns the other pair.
Because the drain reads slots 2m and 2m + 1 together, and consecutive pairs
alternate between the two bank pairs, the drain reads one pair every cycle in
step with the parity. The writer, which writes consecutive slots, also moves
two values a cycle. The writer may use all four banks while no pair waits.

The writer holds up to eight values, so beats of one to four values are
absorbed, and so is any ``VALUES_PER_CYCLE`` above 4, since at most four
values are written per cycle. A full FIFO is the only conflict that stalls the
lane. It stops the stages through their clock gates, not through a mux in the
base loop.

Every segment starts on an even slot. A segment with an odd number of values
leaves one pad slot, which the drain port marks and the top discards. The
lane's segment-end FIFO gives each segment's value count to the drain after
the segment's last pair.

3.3 Top
-------

The top logic lies in a centre region between ``u_lane1`` and ``u_lane2``,
except the ring node at the west end. Its units are listed below.

======================  ===========================================================
Unit                    Function
======================  ===========================================================
Distributor             input register and skid, descriptor extraction, four
                        512-bit to 128-bit gearboxes with credit counters,
                        ``lane_clk_en`` lookahead, post-reset drop until restart
Descriptor queue        ``fakeregfile_128x64`` (1R1W), four queues of 32
Drain                   four engines, each takes one pair per cycle from its lane
                        and assembles rows of eight values
Tensor banks            8 x ``fakeram_256x128``, a queue of complete rows
Output assembler        reads one 512-bit row per cycle and drives ``m_axis``
Ring node               ring frames, configuration and status registers in
                        ``ring_clk``, four-phase copy into ``clk``
======================  ===========================================================

The descriptor queue is a 1R1W register file, because segments of one beat
need one write and one read in every cycle.

The tensor banks form two groups of four, A (banks 0 to 3) and B (banks 4 to
7). Rows leave in the order in which they are written. Row q of that order is
stored in group q mod 2 at address (q / 2) mod 256, with value pair j in bank
4g + j, so one row is one word in each bank of a group. In even cycles the row
writer may write group A and the output assembler reads group B, and in odd
cycles the reverse. No bank is written and read in one cycle. At full load a
complete row is ready every cycle, consecutive rows alternate groups, and one
row is written and one read per cycle. After a stall the writer and the reader
lose at most one cycle each to return in step with the parity.

A row's tensor, lane, value count, first-row flag and last flag do not fit
in the 128-bit words, which the values fill. They are kept in 24 flops a row
beside the banks, so the queue is 32 rows deep (address (q / 2) mod 16), and
the output can stall for 32 rows before the drains stop. Row numbers are
counted at the output for each lane and restart at a first row. A group is
read again only after the output register has taken the row read before, and
the output register loads from the banks' read data. This rests on the macro
model, in which the read data changes only on a read.

4 Throughput
============

At full load every lane decodes eight-byte varints. A lane then takes one
16-byte beat and two values per cycle, and the four lanes take one 64-byte beat
per cycle, which is the input's width. The output carries eight values per
cycle, also its width. Both ends are therefore exactly full, and no unit may
lose a cycle in the steady state.

The sustained rates of the units are given below.

============================  ======================  ================================
Unit                          Rate per cycle          Limit
============================  ======================  ================================
Input                         64 bytes                bus width
Lane input                    16 bytes                one skid-buffer entry
Lane decode                   4 values                ``VALUES_PER_CYCLE``
Lane writer                   2 values (4 alone)      bank ownership by parity
Lane drain                    2 values                one pair
Tensor banks                  1 row in, 1 row out     group ownership by parity
Output                        8 values                bus width
============================  ======================  ================================

A lane sustains two values per cycle, so 64 bytes per cycle for the cluster
hold when each lane's own varints average eight bytes or more. With shorter
varints on one lane, that lane is limited to two values per cycle and holds
back the beats sent to it, whatever the other lanes' lengths. Each segment
starts a new beat, so a short segment or a partly filled last beat costs a
full cycle of input (nine eight-byte values take two beats, 36 bytes a cycle).

5 Clocks, modes and corners
===========================

The clocks and modes are listed below.

==============  ============  ============  =========  ===============================
Mode            Clock         Port          Period     Use
==============  ============  ============  =========  ===============================
``func``        ``clk``       ``clk``       941 ps     lanes and most of the top
``func``        ``ring_clk``  ``ring_clk``  4.0 ns     ring node, asynchronous to clk
``scan_shift``  both          same ports    10.0 ns    ``scan_en`` = 1
==============  ============  ============  =========  ===============================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Setup is
closed at SS (0.63 V, 100 C) and hold at SS, TT and FF, all with 5% OCV on
cells and nets and 10% on the SRAMs, whose Liberty is typical only.

Every crossing between ``clk`` and ``ring_clk`` goes through ``vdec_sync`` or
is a word held stable by the four-phase copy. Each is bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``. ``rst_n`` and ``ring_rst_n`` are asynchronous. Each is
sampled by two flops in its own domain and then used as a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset.

6 Clock gating and power
========================

6.1 Clock gates
---------------

Each lane has a root clock gate at its clock pin, which gates every flop of
the lane except two. Those two run on the free clock and capture
``lane_clk_en`` and ``rst_n``. The gate enable is the OR of the two captured
signals, of a busy term formed without a register from the stage valid bits
(the input register included), the held records and valid outputs, and of the
registered ``lane_busy``. The gate is therefore open through reset, while any
beat, value, pair or record is in the lane, and for one more edge after the
lane empties, on which its output registers settle.

The distributor raises ``lane_clk_en`` one cycle before a lane's first beat
and holds it while any beat sent to that lane is outstanding, so the path from
the top into the gate is flop to flop. The two free-running flops are clocked
ahead of the gated tree and are listed as offset port registers.

Finer gates sit on each pipeline stage and each top unit, enabled by its valid
or load signal. Each SRAM wrapper gates its macro clock with the access
enable, so no SRAM is clocked while idle.

6.2 Power targets
-----------------

Power is judged on the routed netlists with the testbench's activity at the
sign-off power corner. The workloads are listed below.

============  ====================================================  =====================
Workload      Activity                                              Target
============  ====================================================  =====================
Full load     all lanes decoding eight-byte zigzag-delta varints,   reference
              drain and output running
Idle          clocks running, no traffic                            standard-cell power at
                                                                    most 15% of full load
One lane      lane 0 at full load, lanes 1 to 3 idle                at most 40% of full load
============  ====================================================  =====================

The one-lane ratio is judged on total power, with SRAM power taken from the
requirements' figures (1.2 mW per 256x64, 2.0 mW per 256x128, 0.6 mW per
smaller macro at full access rate) scaled by each macro's access rate, and
also on standard-cell power alone. Figures that rest on these SRAM figures are
estimates.

6.3 IR drop budget
------------------

The static IR drop limit is 3% per rail at 1.25 times full-load power, which
is 2.4% at full-load power. The drops of the two levels add, so the limit is
shared as 2.0% for the top and 0.4% for the lane. Sign-off's power takes the
macros' clock energy from their Liberty, which at full access is above the
requirements' SRAM figures, so its drop is the more severe estimate.

7 Floorplan
===========

7.1 Outline
-----------

The outline is about 5:1, with the long edges north and south. The regions
are listed below, from west to east.

==================  ====================  ==========================================
Region              x (um)                Contents
==================  ====================  ==========================================
West strip          0 to 19.98            ring node, reset synchronizers, ring and
                                          scan pins
``u_lane0``         19.98 to 147.53       lane 0, R0
Channel             6.05 wide             closed to cells
``u_lane1``         153.58 to 281.12      lane 1, R0
Centre              281.12 to 491.72      descriptor queue at the north, tensor
                                          banks in facing pairs with logic columns
                                          between them, output logic at the south
``u_lane2``         491.72 to 619.27      lane 2, MY
Channel             6.05 wide             closed to cells
``u_lane3``         625.32 to 752.87      lane 3, MY
East margin         6.05 wide             closed to cells
North band          15.12 um high         distributor to lane ``seg_`` pins
South band          15.12 um high         drain buses
==================  ====================  ==========================================

The outline is fixed at RTL freeze as 758.916 x 160.110 um (121,510 um2, an
aspect ratio of 4.74). Its width is the west strip, four lane widths, the
centre, two lane channels and the east margin. Its height is one lane, the two
bands and the core margins. Every size is worked out from the lane's and the
SRAMs' LEF by the floorplan script, so the outline follows the lane. The
widest channel between partitions is 6.05 um.

Lanes 2 and 3 are mirrored so that every lane's ``seg_`` and ``drain_`` pins
face the centre, and no lane is more than about 350 um from the distributor
and the drain. The channels between partitions are at most 10 um wide.

The lanes use M2 to M6 and M7 runs vertically, so the top can route east to
west only in the bands and the centre. The bands are sized from the wire
count: about 400 bits each side in the north band (128-bit beat, descriptor,
controls) and about 300 in the south band (128-bit pair, record, grants).

7.2 Lane size
-------------

The lane is sized for 54% utilization of the routed lane, not of the
synthesized netlist. Scan flops, repair growth, hold buffers on the SRAM
inputs, taps and the clock tree add about 10 to 20% to the synthesized cell
area. The macros take 3,277 um2 (two register files of 8.36 x 28.0 um and four
banks of 16.72 x 42.0 um). The first estimate of the core was 13,200 um2,
about 115 x 115 um, for a lane of about 25,000 cells at four values a cycle.

With ``VALUES_PER_CYCLE`` of 6 the lane synthesizes to 7,345 um2 of standard
cells. With 15% of growth and the macros, 54% utilization gives a core of
about 15,750 um2. The outline is fixed at RTL freeze as a die of 127.548 x
127.710 um (16,289 um2) around a core of 125.388 x 125.550 um (15,742 um2).
The routed lane fills 53.6% of its core (run 12 of the lane).

7.3 Macros and pins
-------------------

SRAM pins lie on the left edge of each macro on M4, so SRAMs are placed R0 or
MY only, either flush with a core edge or facing a logic channel with room for
hold buffers. In a lane, the two skid-buffer register files sit at the north
edge, next to the ``seg_`` pins, and the four banks sit at the south edge in
facing pairs, next to the ``drain_`` pins. In the centre region, the
descriptor queue sits at the north and the tensor banks in facing pairs.

The top's pins follow the data flow: the input stream, ``clk`` and ``rst_n``
at the north centre, the output stream at the south centre, and the ring and
scan ports on the west edge.

8 Clock tree and power grid
===========================

``clk`` enters at the north centre. The top builds one tree to the four lane
clock pins and its own gates, and balances the lane pins against the lanes'
internal insertion delay from the lane's timing view. The SRAMs' clock pins
hang on the register tree, not on a separate macro tree. ``ring_clk`` has a
small local tree in the west strip.

The lane grid uses M1 and M2 rails, M5 and M6 straps, and exposes M6 supply
pins. The top adds M7 straps over all regions, then M8 and M9 as a mesh fed
from bumps. Bumps lie on a 50 um pitch over the whole outline, VDD and VSS
alternating, so each rail has half the bump sites. Each bump feeds wide M9 and
M8 straps across its pad, and the pads are the sources of the IR analysis on
M9.

9 Port budgets
==============

9.1 Top
-------

The top's ports carry the budgets of the requirements: 424 ps for inputs and
376 ps for outputs of the core clock, 2 ns each way on the ring, all counted
from the mean clock arrival at the port registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF, a neighbouring
block's flop behind about 50 um of wire. In ``scan_shift`` each port has 4 ns
(40% of the shift period) each way.

9.2 Lane
--------

Every lane port is registered next to its pin, and the top drives and
captures every lane port from its own registers. Each boundary path is
therefore one flop-to-flop cycle of 941 ps less 28 ps of setup uncertainty,
913 ps, shared between the levels as below.

=====================================  ==========  ===========================================
Share                                  Time        Derivation
=====================================  ==========  ===========================================
Top register clock-to-output           80 ps       SS, with derate
Repeated wire across the band          175 ps      up to 350 um at about 50 ps per 100 um
Skew between top and lane registers    30 ps       top tree balanced to the lane's insertion
Top's share, estimate                  about 300   sum with derate
Budget given to the top                600 ps      twice the estimate, each way
Lane's part                            313 ps      port buffer, short wire, setup
=====================================  ==========  ===========================================

The lane's ports therefore carry an input and output delay of 600 ps in
``func`` and 4 ns in ``scan_shift``, with the same driver and load as the top's
ports. The two free-running flops that capture ``lane_clk_en`` and ``rst_n``
are clocked 150 to 200 ps ahead of the gated tree. Their paths still keep
about 110 to 160 ps of the lane's part, and they are listed as offset port
registers.

10 Scan
=======

Every flop is a scan flop after the floorplan step. Chains are kept per clock
domain and stitched by location after a first global placement. The lane has
four chains, the top four ``clk`` chains of its own and one ``ring_clk``
chain, 21 in all. ASAP7's scan flop has only an inverted output, so chains
invert, and no chain ends on a synchronizer's first stage. ``scan_en`` is
buffered as a tree. Pattern coverage is not a target.

The scan ports lie in the west strip, 250 to 650 um from the scan pins of
lanes 1 to 3. Each lane chain therefore enters and leaves the lane through
an AND gate with ``scan_en`` at the top, added when the chains are
stitched. In the functional mode the lane sees the constant 0 that the RTL
gives its ``scan_in`` and the port ``scan_out`` reads 0, so no functional
path runs from a scan port into a lane or out of one, and the shift mode
times these paths at its own period.

11 Targets
==========

Each target and the way it is measured are listed below.

====================================================  ==============================================
Target                                                Measured by
====================================================  ==============================================
Setup and hold closed, both modes, all corners        sign-off at each level, and flat timing across
                                                      the hierarchy
Throughput of 64 input bytes per cycle                testbench figure ``input_bytes_per_cycle`` of
                                                      the full-load run
IR drop, 2.0% top and 0.4% lane                       sign-off
Idle standard-cell power at most 15% of full load     project power script on the routed netlists
One lane busy at most 40% of full load                project power script
At least 90% of flops behind clock gates              project script on the final netlists
No SRAM enable in idle, only the busy lane's and      project script on gate-level activity
the top's with one lane
Lane utilization 54%, channels at most 10 um          project script on the routed lane and the top
                                                      floorplan
SLVT at most 32% of cells                             project script on the final netlists
Scan chains shift end to end                          shift simulation of every chain
No control output unknown after reset                 four-state simulation
====================================================  ==============================================

12 RTL freeze
=============

The RTL is frozen at commit ``72ba974``, with ``VALUES_PER_CYCLE`` of 6. Both
outlines of section 7 are fixed with it. A later RTL change needs a reason from
a report, a review or a failing test, and is made as a patch in ``eco/``.
