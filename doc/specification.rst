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
top logic that feeds and drains them, about 133,000 cells at synthesis and 33
SRAMs in ASAP7, clocked at 1.125 GHz from release 1.3 (section 15).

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
Top    ``vdec_cluster``  top              29,433   1 x ``fakeregfile_128x64``, 8 x ``fakeram_256x128``  M2 to M7
=====  ================  ===============  =======  ===================================================  ========

The lane's count is the planning estimate, which its synthesis meets within
4% (25,935 cells from ``make synth-lane``, the netlist that the lane's
sign-off run read). The top's count is its own logic as synthesized, which
replaces the planning estimate of 14,000 cells (section 5). M8 and M9 carry
power only.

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
Fixed-width values skip the terminator search. The list sequencer marks each
four- or eight-byte word at its last byte, so the words take the same slots
through the boundary finder and the compaction network as varints do, and the
decoder takes a slot's bytes as they stand, because a 16-byte beat holds
whole words. No carry crosses a beat for them.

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
Row writer              picks a complete row from the engines, round robin, and
                        hands it to the tensor banks' write stage
Tensor banks            a write stage of one row, 8 x ``fakeram_256x128``, a
                        queue of 32 complete rows, and the rows' metadata
Output assembler        reads one 512-bit row per cycle and drives ``m_axis``
Ring node               ring frames, configuration and status registers in
                        ``ring_clk``, four-phase copy into ``clk``
Configuration copy      ``clk`` side of the copy, status snapshot, input enable
Reset synchronizers     two flops each for ``rst_n`` and ``ring_rst_n``
======================  ===========================================================

The descriptor queue is a 1R1W register file, because segments of one beat
need one write and one read in every cycle.

The tensor banks form two groups of four, A (banks 0 to 3) and B (banks 4 to
7). Rows leave in the order in which they are written. Row q of that order is
stored in group q mod 2 at address (q / 2) mod 256, with value pair j in bank
4g + j, so one row is one word in each bank of a group. In even cycles the row
writer may write group A and the output assembler reads group B, and in odd
cycles the reverse. No bank is written and read in one cycle. From release
1.3 a picked row is first registered in a write stage beside the banks
(section 15), which takes a row whenever it is empty or writes its own in
that cycle, and the banks are written from the stage. At full load a
complete row is ready every cycle, consecutive rows alternate groups, and one
row is written and one read per cycle. After a stall the writer and the reader
lose at most one cycle each to return in step with the parity.

A row's tensor, lane, value count, first-row flag and last flag do not fit
in the 128-bit words, which the values fill. They are kept in 24 flops a row
beside the banks, which sets the queue's depth (section 3.4). Row numbers are
counted at the output for each lane and restart at a first row. A group is
read again only after the output register has taken the row read before, and
the output register loads from the banks' read data. This rests on the macro
model, in which the read data changes only on a read.

3.4 Depth of the tensor banks
-----------------------------

The tensor banks hold a queue of 32 rows, although their addresses could hold
512. This is a design decision. A row's values fill one word in each of four
banks, so its 24 bits of metadata are kept in flops, and the number of flops
sets the depth. At 32 rows the metadata takes 768 registers and a 32-way read
select, which are most of the tensor banks' cells (section 5). A queue of 512
rows would need 12,288 registers, nearly as many as the whole top has now,
and would add little, because the four lane rings already hold 4,096 values,
which is 512 rows. Row q is therefore stored at address (q / 2) mod 16, and
16 of the 256 addresses of each bank are used.

The depth decides how long ``m_axis_tready`` can stay low before the drains
and then the input stop. The stages that fill, in order, are listed below for
full load (section 4), counted from the first cycle with ``m_axis_tready`` low.

==========================  ==============================================  ==============
Stage                       Room                                            Full after
==========================  ==============================================  ==============
Tensor banks                32 rows, about 2 in use when the output stops,  about 31 cycles
                            and the write stage's row
Drain engines               each its second row slot and its pair FIFO      about 41 cycles
                            of eight pairs, after which no grant returns
Lane rings                  1,024 values each, filled at two values a       about 550 cycles
                            cycle
Skid buffers                64 outstanding beats a lane, then each          about 615 cycles
                            gearbox and the distributor's head register
==========================  ==============================================  ==============

The output can therefore stall for about 41 cycles without effect on the
lanes, and ``s_axis_tready`` falls about 615 cycles after ``m_axis_tready``.
A lane also accepts no more than 32 open segments, the descriptor queue's
depth, and a segment stays open until its end record reaches the drain. With
segments shorter than 64 values this limit stops the input before the ring
is full, since the lane takes only about 28 more segments once its drain has
stopped. ``s_axis_tready`` then falls after about 500 cycles at 32 values a
segment and about 150 cycles at 8 values.

These figures are derived from the RTL and the rates of section 4. They are
estimates, and no port promises them. They are not measured, because no bench
run reports them. The bench's ``backpressure`` run ends with lists at full
load while the output stops for 700 of every 820 cycles, and it checks every
row, but it does not time the stages.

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

5 Size of the top
=================

The top's own logic was planned at about 14,000 cells. Synthesis gives
29,433 cells, of which 14,094 are registers and 2,260 clock gates, and the
planned size is corrected to this figure. Sign-off's size check counts
29,354 logic cells, because it leaves out 77 buffers and two tie cells. The
lanes are black boxes here, and the nine SRAMs are not counted.

The counts below are from the netlist of ``make synth-cluster`` at commit
``f7d34c3`` (RTL of ``72ba974``), which is the netlist that the top's sign-off
run read, divided among the units by ``python3 scripts/unit_counts.py
build/synth/vdec_cluster/vdec_cluster.v``. Registers and instantiated clock
gates keep their RTL path in the netlist and are counted by name, and an
inferred clock gate goes with the registers that it clocks. Other cells have
no names. A cell that reads the registers of one unit alone is counted
with that unit, and a cell that joins several units is counted with the unit
that reads most of its output. The banks store the row writer's row and
metadata without logic, so the cells that drive the banks' write data and the
metadata flops count for the row writer.

The cells of each unit are listed below.

====================  =========  ======  =========  ===========  ===========
Unit                  Instances  Cells   Registers  Clock gates  Other cells
====================  =========  ======  =========  ===========  ===========
Distributor           1          1,727   711        115          901
Gearboxes             4          5,369   2,320      384          2,665
Drain engines         4          14,330  8,800      1,456        4,074
Row writer            1          2,223   2          0            2,221
Tensor banks          1          2,017   791        136          1,090
Output assembler      1          1,612   618        104          890
Descriptor queue      1          540     121        16           403
Configuration copy    1          390     255        40           95
Ring node             1          1,168   467        9            692
Reset synchronizers   2          21      4          0            17
Top-level statements  1          36      5          0            31
Total                            29,433  14,094     2,260        13,079
====================  =========  ======  =========  ===========  ===========

The four gearboxes have 1,335 to 1,347 cells each, and the four drain
engines 3,576 to 3,586.

Every register count follows from the RTL's widths and depths, as listed
below for one instance of each unit.

====================  =========  ============================================================
Unit                  Registers  Derivation
====================  =========  ============================================================
Distributor           711        input register 617 (512 data, 64 keep, 2 destination, 38
                                 descriptor bits, 1 last), ready and head valid 2, and for
                                 each lane a drop flag, a 16-bit drop count and a 6-bit
                                 open-segment count (4 x 23)
Gearbox               580        three stored pieces 384, lane port register 172 (128 data,
                                 5 byte count, first, last, 37 descriptor bits), last-piece
                                 fields 8, sequence 5, credits 10, reset copy 1
Drain engine          2,200      pair FIFO 1,056 (8 x (128 + pad + 3-bit tag)), two row slots
                                 1,068 (2 x (512 + 16 tensor + first + 4 count + last)),
                                 pointers, counts and grants 27, descriptors 39, slot state 9,
                                 reset copy 1
Row writer            2          round-robin turn
Tensor banks          791        row metadata 768 (32 x 24), phase 1, three 6-bit row indices
                                 18, read-held flags 2, room and row flags 2
Output assembler      618        data 512, user 32, keep 8, valid and last 2, four 16-bit row
                                 counters 64
Descriptor queue      121        write stage 28, 5-bit pointers and 6-bit counts of four
                                 lanes 88, arbiter turn 2, read stage 3
Configuration copy    255        status snapshot 208, synchronizers 16 (2 x 8), state and
                                 flags 6, limit 4, copy counter 16, staged configuration 5
Ring node             467        status synchronizer 416 (2 x 208), output frame 33,
                                 configuration registers 5, copy state and wait 6, request
                                 synchronizer 2, configuration for the copy 5
Reset synchronizers   4          two flops for each of ``rst_n`` and ``ring_rst_n``
Top-level statements  5          ``max_bytes`` 4, ``input_enable`` 1
====================  =========  ============================================================

The other cells of each unit are explained below.

====================  ===========  ==========================================================
Unit                  Other cells  Function
====================  ===========  ==========================================================
Distributor           901          inverters (596) on the register outputs, most of them on
                                   the input register that feeds the four gearboxes, and the
                                   dispatch, byte count and counters
Gearboxes             2,665        in each gearbox two cells a bit that select the 128 lane
                                   data bits from the head or a stored piece, the credit
                                   adder, and inverters on the port register
Drain engines         4,074        the eight-way read of the FIFO head (129 bits and a tag),
                                   the swap that aligns a pair, and the slot control
Row writer            2,221        the pick of one of the eight row slots (two in each drain
                                   engine) for the 536 bits of row and metadata, about four
                                   cells a bit
Tensor banks          1,090        the select between the two groups' read data (512 bits),
                                   the 32-way metadata read and the bank addresses
Output assembler      890          inverters (664) on the register outputs, 56 buffers that
                                   copy each keep flop to its eight byte bits, and the row
                                   counters
Descriptor queue      403          pointer and count adders and the read arbiter, since the
                                   descriptors themselves lie in the register file
Configuration copy    95           the copy handshake and the copy counter
Ring node             692          a reset gate for each of the 416 synchronizer flops, and
                                   the frame decode and status read
Reset synchronizers   17           inverters and gates that spread the synchronous resets
Top-level statements  31           the limit clamp, and 21 buffers that drive ``scan_out``
                                   low
====================  ===========  ==========================================================

The top is about twice the plan because its storage is in flops. The
registers alone exceed the planned 14,000 cells. Most of them hold data on its
way from the input to the output: the drain engines' pair FIFOs and row slots
(8,496 bits), the gearboxes' pieces and port registers (2,224), the input and
output registers (617 and 554) and the rows' metadata (768). Each register
also brings logic with it. Synthesis puts a clock gate ahead of about six
registers that share an enable (2,260 gates), and the flop in use
(``DFFHQNx1``) has only an inverted output, so 2,342 inverters restore
register outputs. The rest is mostly wide selects, of which the row writer's
pick is the largest.

6 Clocks, modes and corners
===========================

The clocks and modes are listed below.

==============  ============  ============  =========  ===============================
Mode            Clock         Port          Period     Use
==============  ============  ============  =========  ===============================
``func``        ``clk``       ``clk``       888 ps     lanes and most of the top
``func``        ``ring_clk``  ``ring_clk``  4.0 ns     ring node, asynchronous to clk
``scan_shift``  both          same ports    10.0 ns    ``scan_en`` = 1
==============  ============  ============  =========  ===============================

Release 1.3 is the 1.125 GHz speed grade (section 15). Up to release 1.2.1
``clk`` ran at 941 ps (1.0625 GHz).

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Setup is
closed at SS (0.63 V, 100 C) and hold at SS, TT and FF, all with 5% OCV on
cells and nets and 10% on the SRAMs, whose Liberty is typical only.

Every crossing between ``clk`` and ``ring_clk`` goes through ``vdec_sync`` or
is a word held stable by the four-phase copy. Each is bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``. ``rst_n`` and ``ring_rst_n`` are asynchronous. Each is
sampled by two flops in its own domain and then used as a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset.

7 Clock gating and power
========================

7.1 Clock gates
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
the top into the gate is flop to flop. The two free-running flops sit ahead
of the root gate and are listed as offset port registers.

Finer gates sit on each pipeline stage and each top unit, enabled by its valid
or load signal. Each SRAM wrapper gates its macro clock with the access
enable, so no SRAM is clocked while idle.

7.2 Power targets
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
also on standard-cell power alone. The figures belong to the 1.0625 GHz
clock of the releases up to 1.2.1, so from release 1.4 on they are scaled
with the clock's frequency (by 1.059 at 1.125 GHz). Figures that rest on these SRAM figures are
estimates.

7.3 IR drop budget
------------------

The static IR drop limit is 3% per rail at 1.25 times full-load power, which
is 2.4% at full-load power. The drops of the two levels add, so the limit is
shared as 2.0% for the top and 0.4% for the lane. Sign-off's power takes the
macros' clock energy from their Liberty, which at full access is above the
requirements' SRAM figures, so its drop is the more severe estimate.

8 Floorplan
===========

8.1 Outline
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

8.2 Lane size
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
The routed lane of release 1.2 fills 52.6% of its core with its spare cells
(lane run L2, sign-off ``placement``), against 53.6% at release 1.1 (lane
run 12). Release 1.2.1 keeps the lane of release 1.2.

8.3 Macros and pins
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

9 Clock tree and power grid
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

10 Port budgets
===============

10.1 Top
--------

The top's ports carry the budgets of the requirements: 424 ps for inputs and
376 ps for outputs of the core clock, 2 ns each way on the ring, all counted
from the mean clock arrival at the port registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF, a neighbouring
block's flop behind about 50 um of wire. In ``scan_shift`` each port has 4 ns
(40% of the shift period) each way.

10.2 Lane
---------

Every lane port is registered next to its pin, and the top drives and
captures every lane port from its own registers. Each boundary path is
therefore one flop-to-flop cycle of 888 ps less 28 ps of setup uncertainty,
860 ps, shared between the levels as below (913 ps at the 941 ps of releases
up to 1.2.1).

=====================================  ==========  ===========================================
Share                                  Time        Derivation
=====================================  ==========  ===========================================
Top register clock-to-output           80 ps       SS, with derate
Repeated wire across the band          175 ps      up to 350 um at about 50 ps per 100 um
Skew between top and lane registers    30 ps       top tree balanced to the lane's insertion
Top's share, estimate                  about 300   sum with derate
Budget given to the top                600 ps      twice the estimate, each way
Lane's part                            260 ps      port buffer, short wire, setup
=====================================  ==========  ===========================================

The lane's ports therefore carry an input and output delay of 600 ps in
``func`` and 4 ns in ``scan_shift``, with the same driver and load as the top's
ports. The two free-running flops that capture ``lane_clk_en`` and ``rst_n``
were planned to be clocked 150 to 200 ps ahead of the gated tree. The tree
builder balanced them with it instead: in the routed lane the enable capture
is clocked 320.5 ps after the lane's clock pin at SS, within the gated
registers' 256 to 352 ps (``scripts/lane_enable_timing.py`` on the lane's
sign-off run). They stay listed as offset port registers, which allows
either.

11 Scan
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

12 Targets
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

13 RTL freeze
=============

The RTL of release 1.0 was frozen at commit ``72ba974``, with
``VALUES_PER_CYCLE`` of 6. Both outlines of section 8 are fixed with it. The
stall counter of section 14, its hold of release 1.2.1 (section 14.1) and
the two timing changes of release 1.3 (section 15.2) are the only changes to
the RTL since then. A later RTL change needs a reason from a report, a review
or a failing test.

14 Stall counter
================

The read-only status register ``STALLS`` at ring address 0x1D (Interface
specification, section 5.2) counts the ``clk`` cycles in which a row waits on
``m_axis`` with ``m_axis_tready`` low, so that the chip can measure how long
the tensor writer holds the cluster back. Its snapshot and crossing follow
the other status registers, and the lanes have no part in it.

The unit counts of section 5 are those of the 1.0 RTL. The counter adds the
registers below to the top.

====================  =========  ============================================================
Unit                  Registers  Function
====================  =========  ============================================================
Configuration copy    33         stall count 16, carry flag of its low byte 1, snapshot 16
Ring node             32         status synchronizer (2 x 16)
====================  =========  ============================================================

The count's carry out of its low byte is registered one stall ahead (the
flag is set when the low byte reaches 0xFE on a stall), so that each byte's
increment is an 8-bit carry chain. A 16-bit chain in one cycle missed setup
at SS by 13.8 ps on the routed top (run X3 of ``runs/eco_stalls.rst``). The
flag holds exactly when the low byte is 0xFF, so the count is the same in
every cycle. The ring node's read select includes address 0x1D.

Release 1.1 introduced ``STALLS`` by an ECO on the routed top of release 1.0,
with no change to a port, another register or the cycle timing, and its
cells, layout and sign-off are recorded in ``runs/eco_stalls.rst``.

14.1 Hold at 65,535
-------------------

From release 1.2.1 the count holds at 65,535 until a core reset, where
releases 1.1 and 1.2 wrap it modulo 65,536. Release 1.2.1 made the change by
a metal-only ECO on the routed top of release 1.2, mapped onto the top's
spare cells (``runs/eco_1_2_1.rst``). From release 1.3 the hold is part of
``rtl/vdec_config_copy.sv``, the testbench and the reference model, with the
same logic. It adds no register, and the count's clock gates and the path
from ``m_axis_tready`` keep their 1.2 form.

The count is full when ``low_full``, bit 0 of the count and all eight bits of
the high byte are high. On a stall the low byte adds 1 unless the count is
full, ``low_full`` is loaded with whether the new low byte is 0xFF, and the
high byte takes the carry only while ``low_full`` is set and the count is not
full. The loads on a stall are listed below.

==============  =========================================  ========================
Register        Count not full                             Count full
==============  =========================================  ========================
Low byte        low byte + 1                               its own value
``low_full``    new low byte equal to 0xFF                 its own value (1)
High byte       high byte + 1 when ``low_full`` is set     not loaded
==============  =========================================  ========================

A full count therefore loads the low byte and ``low_full`` with the values
they hold and does not load the high byte, so no register of the count
changes while it is held, however long the output stalls.

``low_full`` stands for the low byte being 0xFF, so the term needs no compare
of the low byte. Both are clear at reset, the low byte changes only on a
stall, and each stall loads ``low_full`` with whether the new low byte is
0xFF. From reset on the flag is therefore high exactly when the low byte is
0xFF. Bit 0 of the count follows from the flag for the same reason and adds
nothing in operation. It is in the term so that a full count keeps its low
byte in every state of the flops, including states that no reset leads to,
because the 1.2.1 mapping onto the spare cells gave bit 0 the load
!bit0 | full, and the RTL keeps that logic.
In such a state ``low_full`` is loaded with whether the low byte is 0xFF and
can change, which no reachable state shows.

15 Speed grade of 1.125 GHz
===========================

Release 1.3 runs ``clk`` at 888 ps in the functional mode at both levels,
with the function, ports, pins and outlines of release 1.2.1. The port
budgets stay in picoseconds (input 424 ps, output 376 ps, ring 2 ns),
because the neighbours' own delays do not shrink with the clock. The
block's share of an input path therefore falls from 517 to 464 ps, and of an
output path from 565 to 512 ps.

15.1 Timing plan
----------------

At 888 ps the routed layouts of release 1.2.1 leave the lane with +2.9 ps
and the top with -12.0 ps at SS. Twelve ends of each level lie below
+15 ps. The lane's are the delta unit's output adds behind the restart
select, its prefix sums and one bank clock-gate enable. The top's are the
drains' slot flags into the tensor banks' write data, which carry the SRAMs'
hold cells. The classes, their causes and the chosen fixes are recorded in
``runs/speed_grade_1_3.rst``, section 1.

15.2 RTL changes
----------------

Two changes follow from the plan. Neither changes a value or an order at a
port.

====================  ===========================  ==========================================
Unit                  Path and slack at 888 ps     Change
====================  ===========================  ==========================================
Delta unit (lane)     restart flag to the output   The restart select follows the adds
                      adds, +2.9 ps                (``base + sums[k]`` or ``sums[k]``), where
                                                   it preceded them as a zero base. Same
                                                   function and cycles.
Tensor banks (top)    drain slot flags to the      A write stage of one row (512 data, 24
                      banks' write data, -12.0 ps  metadata and one valid flop) is registered
                                                   beside the banks. Each row reaches the
                                                   banks, and so ``m_axis``, one ``clk``
                                                   cycle later than in release 1.2.1.
====================  ===========================  ==========================================

The stage takes a row from the row writer when it is empty or writes its
own row in that cycle, so a row can enter in every cycle and the full-load
rate is kept. It writes under the same group phase and room rules as the
row writer did. Its data flops load only when a row enters. They keep their
enable multiplexers and hang on the register tree, because behind a clock
gate of their own their clock reached them 210 ps after the drains' at FF
on the first global route at 888 ps, and hold repair ran out of buffers on
their inputs (``runs/speed_grade_1_3.rst``, section 4). The 537 flops lower
the share of gated flops by about 1.4 points.


16 Clock tree and grid plan
===========================

Release 1.4 keeps the function, ports, pins, outlines and 888 ps clock of
release 1.3. The top's clock tree and core grid are built once, as planned
here, and no stage after the tree changes a clock cell. The arrivals that
release 1.3 reached by group, and the runs behind the plan, are recorded in
``runs/clock_plan_1_4.rst``. The figures below are those of release 1.4.3
(lane run L6, top run P35, ``runs/clock_gates_1_4_3.rst``), whose tree stage
repairs the slew of every clock net and lets a late clock gate drive its
registers without the buffer below it.

16.1 Tree structure
-------------------

``clk`` enters at the north centre of the 5:1 outline. The tree builder
forms the trunk from the pin along the long axis, with SLVT buffers of
BUFx2 to BUFx24, and no wire of the tree runs more than 80 um between two
of its cells, so the trunk is cut into taps about every 80 um. The levels
below the taps are clusters of sinks. The table lists where each kind of
sink sits in the tree.

==========================  ===================================================
Sink                        Place in the tree
==========================  ===================================================
Registers of the top        leaf buffers, or a clock gate at the last level
Clock gates (2,357)         last level, each ahead of its own registers; a
                            gate whose enable has less than 80 ps at SS after
                            the tree, whose registers lie within 30 um and
                            whose buffer chain has no branch drives them
                            itself, with the chain put ahead of it and the
                            gate sized to the chain's last buffer
Write stage (537 flops)     behind the 90 gates that synthesis infers for it,
                            at the last level, balanced by the tree builder
                            with the drains
SRAM clock gates (10)       ICGx5 beside each SRAM clock pin, off the tree
                            while it is built, then moved up the tree until
                            the SRAM pin comes 30 ps (tensor banks) or 40 ps
                            (queue) before the registers that write it; a
                            gate more than 25 um from its new driver gets a
                            BUFx8 of its own there, which is moved up the
                            tree in its turn, and a pin left more than 6 ps
                            early a delay buffer ahead of its gate
Lane clock pins (4)         balanced by the tree builder against each lane's
                            insertion delay from its timing view
``ring_clk``                a small tree of its own in the west strip
==========================  ===================================================

The stall counter's four clock gates are held to a region 40 um wide and
30 um high above the ``m_axis_tready`` pin, so that the ready input reaches
their enables over a short wire. Its registers are made anew by the scan
swap after the floorplan and are not held.

The lane's own tree is built as in release 1.3, with each SRAM clock gate
moved up the tree until its SRAM pin comes 30 ps before the lane
registers' mean.

At both levels the tree stage then repairs the clock nets' slew before the
tree is fixed (section 16.3). Most leaves of both trees drive clock gates,
whose clock pins take 1.5 to 2.2 fF against a register's 0.5 fF, so most
of the lane's leaves and the top's leaves of gates become BUFx24. Gates and
registers that hang on a trunk net (the lane's SRAM gates once moved up)
get a BUFx12f of their own beside the trunk buffer, on its input net. At
the top, 15 long nets at the largest driver take a repeater. After the
slew repair, a top clock gate whose registers arrive more than 20 ps after
the core registers' mean at SS is moved up the tree as far as its enable
keeps 10 ps of setup slack. A gate whose registers then still arrive more
than 10 ps after the mean, and that reaches them through one buffer of its
own, loses that buffer and drives them itself, sized up to the buffer's
strength (ICGx2 to ICGx5): the registers gain the buffer's delay, 15 to
20 ps at FF, and the gate's clock pin and enable keep their timing. A gate
whose registers come more than 30 ps before the mean gets a delay buffer.
The top's tree of release 1.4.3 holds 2,824 buffers, and 138 gates drive
their registers without their buffer.

The south band under each of the three back-to-back pairs of tensor banks
is held to 35% at global placement by partial blockages, which detailed
placement removes: it has no logic column above it and carries the wires
between the columns and to the ``m_axis`` pins.

16.2 Routing rule
-----------------

Clock nets are routed on M4 to M7. Every level above the leaves gets twice
the layer's spacing at its own width, and the leaf nets the layer's own
rule. Gates pushed below their buffer chains keep their nets' rules, so a
few nets of each kind carry the other rule. A net with buffers among its
loads that the slew repair finds over its limit, and each repeater's net,
take the wider rule. Every clock net carries a length bound of 1.3 times its expected
Steiner length plus 10 um, so that the router lays the clock nets before the
signal nets and does not take them round the crowded bands.

16.3 Targets of the tree builder
--------------------------------

The tree builder is given a skew limit of 30 ps and a slew aim of 40 ps at
the register pins at SS, which is about 35 ps at TT and leaves 25 ps up to
the 60 ps limit at TT for what routing adds. Capacitance is held by the
Liberty limits of the clock buffers and by the 80 um distance between the
tree's cells. The tree builder does not meet the slew aim on leaves of
clock gates: on release 1.4's first layouts they reached 60 to 69 ps at TT
on the routed wires. The tree stage's own repair therefore reads every
clock pin's slew at SS on the placement's wire estimate. A net over the
first limit (``CLOCK_SLEW_LIMIT``) gets a driver one size larger, or, at
the largest driver, a leaf net is split in two at the middle of its loads
and the gates and registers on a trunk net get a buffer of their own beside
the trunk buffer. A net that these leave over the second limit
(``CLOCK_SLEW_SPLIT_LIMIT``), whose loads are buffers or which a clock gate
drives, takes a repeater halfway to its far loads at a point that no macro
or channel blockage covers. A net whose far loads lie across a lane on
every route is left to the routed check, and any other net left over the
limit stops the stage. The lane repairs from 60 ps for both. The top makes
drivers larger from 50 ps and adds repeaters from 58 ps, since the estimate
is optimistic on the channels along the lanes, where a leaf that it read
at 56 ps came at 65 ps at TT on the routed wires. The worst clock pin of
release 1.4.3 comes at 51.4 ps at TT at the top and 53.6 ps in the lane.
SRAM and lane clock pins are left to the routed check (``make
clock-pin-slew``), since the estimate reads the SRAM pins about 1.5 times
their routed slew. No stage after the tree changes a clock cell: each buffer,
inverter and gate of both clocks is fixed and marked dont_touch once the
tree stage's own repair ends, and ``make clock-tree-diff`` compares the
tree stage's database with the final one.

16.4 Planned arrivals
---------------------

The skew below is wanted on purpose. Each SRAM clock pin comes ahead of the
registers that write it, so that its 50 ps of hold needs no delay cells.
The lanes' registers meet the top registers' mean through their pins'
balance against the lanes' insertion. The windows are the plan that
``make clock-arrivals`` checks (``flow/cluster/clock_plan.txt`` and
``flow/lane/clock_plan.txt``), in ps of late arrival on the routed levels.

==========================================  =============  =============
Group                                       SS (ps)        FF (ps)
==========================================  =============  =============
Top registers, each unit (``clk``)          380 to 460     240 to 295
Lane clock pins                             170 to 230     110 to 150
Tensor bank SRAM clock pins                 380 to 445     240 to 285
Descriptor queue SRAM clock pins            360 to 430     230 to 275
Ring node and its reset (``ring_clk``)      260 to 320     160 to 200
Lane registers, each unit                   225 to 275     125 to 165
Lane SRAM clock pins                        210 to 250     115 to 145
==========================================  =============  =============

The SRAM clock pins are also planned ahead of the registers that write
them, by the lead that the tree stage aims at less the 10 ps within which
it moves a gate by whole buffer levels: the latest tensor-bank pin at
least 30 ps before the write stage's mean at SS, the latest queue pin 30 ps
before the queue logic's mean, and the lane's latest SRAM pin 20 ps before
the mean of the lane's registers. The plan files give these as ``lead``
lines, which ``make clock-arrivals`` judges beside the windows, since a
window judges each group alone and cannot see a lead. The windows above
were set on release 1.4's first candidate and were kept. The table gives
what release 1.4.3 reaches where it misses the plan.

==========================================  ============================  =========
Group or lead                               Release 1.4.3                 Plan
==========================================  ============================  =========
Latest tensor-bank SRAM pin, SS             9.3 ps before the write       30 ps
                                            stage's mean                  before
Latest queue SRAM pin, SS                   41.2 ps before the queue's    30 ps
                                            mean                          before
Latest lane SRAM pin, SS                    17.7 ps before the lane's     20 ps
                                            mean                          before
Tensor bank SRAM pins, FF                   from 235.8 ps                 240 ps
Ring node, SS                               from 256.1 ps                 260 ps
Row writer, SS and FF                       377.7 and 239.3 ps            380, 240
Configuration copy, FF                      up to 295.9 ps                295 ps
Lane list sequencer, boundary finder and    up to 168.5 ps                165 ps
bank writer, FF
==========================================  ============================  =========

The tensor banks' SRAM pins cannot come 30 ps ahead of the write stage
without leaving their window at FF, where the earliest already comes
4.2 ps before it. The configuration copy's status registers lie up to
160 um from the root along the top channel, behind repeaters, and their
wires gain less than the cells from SS to FF.

The clock gates are not held
to a window, since each comes one gate's delay or more ahead of its own
registers by construction. Release 1.3's top leaves the ``clk`` windows
in twelve places (drain 1 up to 538.4 ps at SS, the write stage up to
303.9 ps at FF). The ``ring_clk`` window follows release 1.4's ring tree,
which the plan does not change, and release 1.3's ring comes 40 ps earlier.

16.5 Grid
---------

The core grid is built once, at the floorplan. Its M5 straps stand 2.7 um
apart, half the lane's pitch, so that no cell of the trunk lies more than
1.35 um of M1 and M2 rail from a strap. At 5.4 um, two trunk buffers
(BUFx24 and BUFx12f, 2.6 um apart on one rail) halfway between straps drew
VSS 2.24% down at full load in release 1.3's run C6.

16.6 Why the timing swung in release 1.3
----------------------------------------

Run C8 of release 1.3 built the same denser grid at the floorplan and lost
200 ps at global route. The placer reads the grid, so the placement and
with it the tree came out different, and the tree was balanced on the
placement's wire estimate. At global route the router took the clock nets
round the crowded bands: the clock's skew, 25 ps after the tree, read
195 ps on the global route's wires, and the retune of the tree at global
route then changed 409 clock cells and made it worse (258 ps), so that it
was undone. The timing of every class of path moved with the tree. In
release 1.4 the clock nets carry length bounds, which the routers take
first and keep to (two of 5,539 routed nets exceed theirs by 1 um or less),
and a wider spacing above the leaves, the tree is not retuned after the tree
stage, and its balance is judged at the tree stage on the placement, where
repair still follows. The tree builder still reports 52 ps of skew against
its 30 ps limit, which it counts as met with its reserve for routing.
