..
   ===========================================================================
   design_review.rst : plan review findings and their cover
   ===========================================================================

=========================
Gometra-VDEC plan review
=========================

1 Method
========

The plan was reviewed before design work by reviews that had no part in it and
were given only the requirements and the plan. One worked ordinary operation,
one limits, errors and mode changes, and one the budgets. Each worked concrete
cases by hand from the plan, the ASAP7 LEF and Liberty files and the sign-off
command's help. A second review of the plan later added the cases S1 to S4.
The plan was fixed as stated below, and each finding is covered by the test or
run named in its row.

2 Findings
==========

The findings, their severity, the fix and the cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Writer and drain sharing lane banks per decoded group: beats of 1 and 3 values give the drain 1.5 values per cycle, about 51 bytes per cycle for the cluster, and one-byte varints starve the drain.
     - Eight-value writer FIFO. Bank pairs are owned by cycle parity when both sides have work, and the writer takes all four banks otherwise.
     - bench ``workload`` (rate), ``mixed`` (lengths averaging eight bytes), ``framing`` (one-byte varints progress)
   * - R2
     - serious
     - A drain mask sent a cycle ahead arrives late across registered ports and locks writer and drain into 4 values per 3 cycles.
     - Arbitration inside the lane. Drain grants are counts, not announcements.
     - bench ``workload``, ``input_bytes_per_cycle`` at least 64
   * - R3
     - serious
     - A single-port descriptor queue allows one access per cycle, so one-beat segments run at 32 bytes per cycle.
     - ``fakeregfile_128x64`` (1R1W) as the queue.
     - bench ``framing`` (one-beat segments on all lanes at full rate)
   * - R4
     - serious
     - The lane root gate is shut through reset, so a core reset leaves stale lane state.
     - A free-running flop captures ``rst_n`` and holds the gate open.
     - bench ``core_reset``, four-state reset simulation
   * - R5
     - serious
     - The gate closes on a captured beat and a lone beat hangs its list.
     - Busy is formed without a register from the stage valids, and ``lane_clk_en`` is held while credits are out.
     - bench ``backpressure`` (isolated single beats with idle gaps)
   * - R6
     - serious
     - With a toggle-based apply, the effect of a ring reset depends on how many applies came before.
     - Four-phase copy, idle after either reset. After a core reset the core's abandon exchange idles the ring side before the post-reset request. A ring reset leaves the core's copy.
     - bench ``ring_reset`` and ``core_reset`` (with its sweep of core resets across a copy)
   * - R7
     - serious
     - Bumps alternate VDD and VSS, so a top fed at bump points reads about 3.7% against a share of 1.8%.
     - Pads feed wide M9 and M8 straps and are the sources. The split is 2.0% top and 0.4% lane.
     - sign-off ``ir`` at both levels, power script
   * - R8
     - serious
     - A lane sized at 54% of the synthesized netlist reaches 60 to 65% once routed, after the outline is frozen.
     - Sized for 54% of the routed lane, first estimate 13,200 um2.
     - utilization script on the routed lane
   * - R9
     - minor
     - The free-running capture flops sit outside the port register window.
     - Listed as offset port registers with a reason.
     - sign-off timing at the lane
   * - R10
     - minor
     - A ``VALUES_PER_CYCLE`` of 5 or 6 would write one bank twice in a cycle.
     - At most four writes per cycle; the excess waits in the writer FIFO.
     - synthesis and a bench run at each value considered
   * - R11
     - minor
     - The drain cannot find segment ends from byte counts.
     - Segment-end FIFO with each segment's value count.
     - bench ``framing`` (equal bytes, different value counts)
   * - R12
     - minor
     - Four single-port banks limit a lane to two values per cycle, so shorter varints on one lane cut the cluster's rate.
     - None. The condition is stated per lane.
     - bench ``mixed`` (unequal lane lengths)
   * - R13
     - minor
     - Sign-off power charges the macros' Liberty clock energy, above the requirements' SRAM figures.
     - SRAM clocks gated by access. The power script uses the requirements' figures.
     - power script
   * - R14
     - minor
     - The kit's models OR each write into the old word.
     - Own model of every macro type.
     - bench ``workload`` wraps every ring and tensor bank
   * - R15
     - minor
     - Each segment starts a new beat, so a partial last beat costs a cycle.
     - Framing cost stated. Workload segments are whole beats.
     - bench ``framing`` reports its rate
   * - R16
     - minor
     - One running base per lane breaks if two lists interleave on a lane.
     - One list at a time per lane. A continuation segment continues the lane's list.
     - bench ``kinds`` (continuation segments on every lane)
   * - R17
     - minor
     - The tensor banks have no write mask, so half-word writes destroy the other half.
     - Rows assembled in flops and written whole.
     - bench ``workload`` and odd-length segments, value by value
   * - S1
     - serious
     - The root gate closes while the gated ``lane_busy`` register or a segment-end record is still in the lane.
     - The gate enable also holds while records are held, and for one edge after the registered ``lane_busy`` falls.
     - bench ``backpressure`` (credits back while pairs wait) and ``framing`` (a segment with no value, then 400 idle cycles); the stuck ``lane_busy`` of case A is not visible at the ports and rests on the four-state reset check
   * - S2
     - serious
     - A segment with an odd value count misaligns the two-value drain reads.
     - The writer skips to the next even slot, and the pad is marked on the drain port.
     - bench ``framing`` (three values, 400 idle cycles, then a continuation segment)
   * - S3
     - serious
     - A held drain request is overrun by the next one.
     - Counted grants modulo 16 and a valid for each pair.
     - bench ``workload`` and ``backpressure`` (output stopped 700 of every 820 cycles at full rate)
   * - S4
     - serious
     - After a core reset in mid-segment, the stream resumes without a descriptor or base.
     - Lane beats are dropped until a restart descriptor, and the drops are counted in ``DROPS_k``.
     - bench ``core_reset`` (reset inside the second segment of a delta list)

3 Known weaknesses of the bench
===============================

3.1 Mutant scores
-----------------

The sign-off runs of both levels draw 30 mutants of the RTL over all modules
and 20 more in control logic, and run every bench on each. The draw depends
on the RTL's text alone, so a change to the benches meets the same mutants.
Eight of them survived the testbench of commit ``c272973`` in the last whole
sign-off runs (``make signoff``). Each was then given a test of its own,
and section 3.3 lists which.

The scores are listed below. The later ones come from ``signoff run
signoff/vdec_lane.toml --only lock,design,bench,mutants --out
build/bench_work/lane`` and the same command for ``vdec_cluster``, run on
this revision's testbench, probe bench and sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Draw
     - Testbench of ``c272973``
     - All benches, this revision
     - Own bench alone, this revision
   * - ``vdec_lane``
     - all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 28 of 30 (93.3%)
   * - ``vdec_lane``
     - control
     - 19 of 20 (95%)
     - 20 of 20 (100%)
     - 19 of 20 (95%)
   * - ``vdec_cluster``
     - all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
     - 26 of 30 (86.7%)
   * - ``vdec_cluster``
     - control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)

Sign-off counts the probe bench of section 3.2 toward the bars except at a
release, where the design's own bench alone counts. Both levels pass the bars
(85% and 70%) either way. The top's own-bench score fell because mutant 15
(the enable of a lane bank's clock gate stuck at 1) was set aside and redrawn
before, and is now caught by the probe bench, so it stays in the draw in
place of mutant 31, which the own bench catches.

3.2 Probe bench
---------------

Four of the survivors change only which clocks run, which enables are high or
what an internal register holds, and no port shows that. Sign-off's design
check refuses a testbench that reaches inside the design (``dut.`` or
``bind``), so the probes stand in a second bench. It is ``tb/vdec_tb.sv``
compiled with ``tb/vdec_probes.sv`` and is listed as ``[[extra_bench]]`` in
both sign-off configurations, with the runs ``idle`` and ``framing``. The
binds name only the kit's clock gate cell and the four macro models, since
the mutant runs flatten the RTL into one module and rename its registers (the
lane's input register becomes ``_0750_``). These cells keep their names in
the RTL and mutant runs. Sign-off builds the RTL and netlist runs with the
same defines and plusargs, and a netlist run puts the flattened netlist in
place of the RTL module of the same name, so no define or plusarg could keep
a probe out of a netlist run. Netlist runs (gatesim) use the design's own
bench alone, however, so the probes run on the RTL only.

The probes are listed below. Every run of the probe bench prints how many are
bound and fails if no clock gate or macro port is.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Probe
     - Bound to
     - Fails when
   * - gate
     - every ``ICGx1_ASAP7_75t_R`` (55 in the cluster)
     - a gated clock edge falls in the idle window of run ``idle``, the 4,000
       cycles without traffic after the configuration copy
   * - port
     - each port of ``fakeram_256x64``, ``fakeram_256x128``,
       ``fakeregfile_64x64`` and ``fakeregfile_128x64`` (42 ports)
     - a macro clock edge after reset comes without the port's enable, or an
       enable is high in the idle window
   * - input
     - write data and write enable of every ``fakeregfile_64x64`` (two in
       each lane's skid buffer)
     - the write data, which is the lane's input register, changes on an edge
       that does not also set the write enable

3.3 Survivors and their tests
-----------------------------

The eight survivors, the test each was given and how that test was tried are
listed below. A mutant was planted by copying ``rtl/`` to
``build/bench_work/plant`` with the one change, building the testbench with
the probes on the copy in Verilator and running all eleven runs. Mutants are
numbered as in the sign-off draws (``mutants/mutants.csv``).

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - Mutant
     - Test
     - Shown by
     - Result
   * - Lane 21, ``vdec_bank_writer``, the writer's busy term
       (``in_valid || (fifo_count != '0)``) stuck at 0
     - ``writer_alone`` in run ``backpressure``. With the output stopped, one
       list of 1,324 one-byte varints on lane 1 fills the output register,
       the tensor queue, the drain engine's row slots and pair FIFO, the ring
       and half of the writer FIFO. The input then stands idle for 800
       cycles, and every value must leave once the output runs.
     - Planted. All eleven runs pass.
     - survives (section 3.4)
   * - Lane 29, ``vdec_delta_unit``, ``out_valid`` stuck at 1 in the busy
       term
     - Gate probe in run ``idle``.
     - Lane draw, caught by the probe bench's ``idle``. Planted, ``idle``
       fails at ``u_lane0.u_root_gate``.
     - caught
   * - Lane 105, ``vdec_lane``, the input register loads on every cycle
     - Input probe in run ``framing``.
     - Lane draw, caught by the probe bench's ``framing``. Planted, six of
       the eleven runs fail.
     - caught
   * - Top 0, ``vdec_delta_unit``, reset value of ``sum_delta`` stuck at 1
     - The four-state reset check, which now also reads the delta unit's
       nine reset registers (section 3.5).
     - ``[[fault]]`` in ``signoff/vdec_cluster.toml``. Planted, the check
       fails with ``wrong: lane2.u_delta_unit.sum_delta = 1``.
     - caught by the reset check, survives in the draw
   * - Top 5, ``vdec_drain_engine``, ``reset_seen`` stuck at 1
     - Gate probe in run ``idle``.
     - Top draw, caught by the probe bench's ``idle``. Planted, ``idle``
       fails at ``g_lane[0].u_drain.u_gate``.
     - caught
   * - Top 22, ``vdec_regfile_64x64``, read enable stuck at 1 at the macro's
       ``ren_in``
     - Port probe in run ``idle``.
     - Top draw, caught by the probe bench's ``idle``. Planted, ``idle``
       fails on the read enable of ``u_lane0.u_skid_buffer.u_low``.
     - caught
   * - Top 98, ``vdec_drain_engine``, ``desc_valid`` inverted in
       ``desc_inflight``
     - ``late_descriptors`` in run ``framing``. Four lists of 120 one-byte
       varints go to lane 0 alone, the mutant's lane, in segments of one to
       three values.
     - Planted. All eleven runs pass.
     - survives (section 3.4)
   * - Top 103, ``vdec_drain_engine``, ``head_pad`` stuck at 0 in the
       upper-value select of slot 0, position 5, on lane 3
     - ``odd_segments_on_lane(3)`` in run ``framing``. Odd segments of 1 to
       13 values follow leads of 0 to 15 values, and every value is checked
       in its row.
     - Planted. All eleven runs pass.
     - survives (section 3.4)

Mutant 22 differs from its earlier description in this section. The clock
gate still follows the read enable, and only the macro's
``ren_in`` pin is held high, so the register file is clocked no more often
than before. The idle count of gated clock edges therefore misses it. The
port probe catches it because the specification's power targets allow no SRAM
enable in idle.

The new sequences add 1,505 cycles to run ``framing`` and 1,794 to run
``backpressure``. The eleven runs of the design's bench took 3.2 s in all at
each level in the runs of section 3.1, and the probe bench adds two runs of
under 0.5 s to each mutant's trial. With the same revision, ``--only
coverage`` and ``--only gatesim`` pass at both levels, so the new sequences
also pass on the synthesized and routed netlists.

3.4 Remaining survivors
-----------------------

Lane mutant 21 cannot change an output in any state that the lane reaches
from reset. ``in_valid`` is the delta unit's ``out_valid``, which the delta
unit's own busy term already holds. The writer writes a value only while its
slot lies less than 1,024 slots past ``read_slot``, and holds at most eight
values and their pads, so ``push_slot`` runs at most about 1,040 slots ahead
of ``read_slot`` on an 11-bit count and differs from it whenever the FIFO
holds a value. A temporary probe of the lane's gate enable in all eleven runs
found no cycle in which the mutant changed it, also in the 372 cycles in
which lane 1's writer FIFO alone held values. Sign-off's proof starts from
zeros and did not decide the mutant in its time, so it counts as a survivor.

Top mutant 98 only lowers a rate. The descriptor queue answers every issue in
the next cycle, so no request stays in flight longer. The test still brings
the case it was named for. In run ``framing``, 298 of the 692 descriptors that
lane 0's engine received came while an end record already waited. The mutant
keeps the flag one cycle longer after each answer, which holds back the
engine's next request by a cycle. With it planted, the one-lane sequence of
run ``framing`` moved 1.100 bytes a cycle instead of 1.282 and every value was
right. The specification gives no rate for short segments on one lane, so the
testbench sets no bound there, and the mutant survives until the
specification gives one.

Top mutant 103 writes the pad slot's stale word into value position 5 of a
row when a pad pair lands at position 4. The next value of the list writes
position 5 again before the row leaves, and when the odd segment ends the
list, the row holds five values and ``tkeep`` is clear at position 5. The
interface defines a row's values only where ``tkeep`` is set (section 4), so
no test at the ports can see the mutant. In run ``framing``, lane 3's drain
engine takes such a pair 24 times, and every row matches.

3.5 Reset values
----------------

The four-state reset check (``scripts/reset_x_check.py``) reads the nine
registers that the delta unit resets (``sum_valid``, ``sum_count``,
``sum_delta``, ``sum_keep_base``, ``sum_segment_end``, ``base``,
``out_valid``, ``out_count`` and ``out_segment_end``), in every lane, for 256
cycles after both resets, and fails on any value other than 0. It reads them
on the RTL only, since synthesis renames the flops and may keep a register as
its complement. The ``[[fault]]`` entry plants top mutant 0 in a copy of the
project with ``tests/cases/faults/sum_delta_reset.patch``, so every whole
sign-off run of the top shows the check fail on it. ``signoff run
signoff/vdec_cluster.toml --only faults`` passes with it caught. The bad case
``tests/cases/structure/reset_lane_value.sv`` makes the check fail in ``make
structure-cases``. The draw still counts the mutant as a survivor, because
sign-off tries mutants with benches alone.

4 Review of the release 1.1 change
==================================

4.1 Findings
------------

The ``STALLS`` register of release 1.1 was reviewed before its patch was
written, by a review that was given only the requirements, the specification
with the new register row and the planned change. It found no serious fault.
Its findings, the fix and the cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - minor
     - The snapshot edge was given as the third ``clk`` edge after the apply's response. With the clock insertion delays of the layout and a crossing delay anywhere within its bound, a continuous stall reads one count less or one more than that rule gives.
     - Interface specification, section 5.2: the second, third or fourth ``clk`` edge, the third in RTL simulation.
     - bench ``stalls`` (four applies during one stall, each read checked against its window and the edge printed) and the ``STALLS`` check in every status check
   * - E2
     - minor
     - Two applies a few ring cycles apart under a continuous stall: nothing says whether the second starts a copy, so the expected ``STALLS`` differs by about 42.
     - Section 5.2: a merged apply takes no snapshot of its own, and ``STALLS`` and ``COPIES`` of one copy change at the same ``ring_clk`` edge.
     - bench ``stalls`` (pairs of applies 0 to 70 ring cycles apart, the window taken from the apply that raised ``COPIES``)
   * - E3
     - minor
     - "The post-reset copy normally gives 0" cannot be tested, and a ring reset between the acknowledge and its fall seemed to let a row stall before a repeated post-reset copy.
     - Section 5.2 gives the exact rule: the post-reset copy gives 0, because no beat is accepted before it lands. The core lands a copy only when it sees the acknowledge fall (section 5.3), so the case cannot accept a beat first. A stall is carried by the next copy unless a core reset comes first.
     - bench ``stalls`` (core reset during a stall with traffic in flight: the old snapshot until the post-reset copy, then 0 with ``COPIES`` 1) and ``core_reset``
   * - E4
     - minor
     - The plan listed 64 flops and one gate. Each synchronizer flop also needs its reset logic, and the counter its clear and increment, so synchronizer flops wired straight to the snapshot would keep an old count through a ring reset.
     - The ECO takes the whole cones from the netlist synthesized from the patched RTL (65 registers, 7 clock gates and 309 logic cells), and sign-off proves the ECO netlist equal to the patched RTL.
     - sign-off ``equiv`` and ``rtl`` on the ECO netlist, and bench ``stalls`` (a ring reset during a stall, then a read of 0 in the first ring cycle carried)

4.2 Weaknesses of the new tests
-------------------------------

The zero reads after a ring reset and the write to 0x1D that is ignored also
pass on release 1.0, which reads 0 at 0x1D, so they cannot show a missing
register. The testbench cannot see when the ring synchronizer releases, so
the first ring read that is carried after a ring reset stands for the first
cycle after it, and up to three lost frames are allowed there, as in run
``ring_reset``. In RTL simulation a match on the second or fourth edge of the
window would be accepted and only printed, although every copy landed on the
third. The specification gives no length for a copy, so the test of two
applies 70 ring cycles apart relies on the bench's own bound of 64 ring
cycles for a copy.

4.3 Mutants of the new logic
----------------------------

Sign-off draws the ECO's mutants from the patched RTL, and none of the 50
fell in the lines that the patch adds. With all benches the same three
mutants survive as at release 1.0 (sections 3.4 and 3.5). Under the release
bars, where the design's own bench alone counts, it catches 27 of 30 of the
first draw (90%) and 18 of 20 of the control draw (90%). The two more that
survive there, top mutants 5 and 22, are caught by the probe bench, as at
1.0 (section 3.3).

A probe of five mutants of the new lines was therefore made by hand, each
built with the testbench and run on ``stalls``, ``core_reset`` and
``ring_reset``. Four were caught by the first version of run ``stalls``: the
stall term with ``m_axis_tready`` inverted, the count's reset removed, the
snapshot taken one count ahead, and address 0x1D reading ``COPIES``. The
fifth set the carry flag of the count's low byte at 0xFD instead of 0xFE. It
survived, because the high byte then steps one count early and a read shows
it only when the low byte is 0xFF, which no checked count was. Run
``stalls`` now stops the output on a count whose low byte is 0xFF and reads
it with the output idle, and the mutant fails there (``STALLS 7167, expected
6911``). The probe is not part of the project's checks.

5 Review of the release 1.2 revision
====================================

5.1 Findings
------------

The base-layer revision of release 1.2 was reviewed once, before any of its
layout runs was recorded, by a review that was given only the requirements,
the specification, the hold-class tables of the 1.0 and 1.1 tops and the
planned changes (run record of release 1.2, sections 1 and 2). Each case was
worked by hand from the constraints, the flow scripts of commit ``368a0ec``
and the kit's Liberty tables, read at 20 ps of input slew and 1 fF of load
where no other figure is given. The case of F1 was also run in the timer on a
three-cell netlist, and the figures of F4 come from a model of the top's rows
taken from its floorplan script. The findings, their severity, the fix and the
cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - blocking
     - Each spare group's ``SDFHx1`` has its clock pin on the group's tie net. The timer reports such a pin as an unclocked register (``There is 1 unclocked register/latch pin`` and ``spare_flop/CLK``, with the kit's SS Liberty in OpenSTA, OpenROAD and the place-and-route tool). The placed-lane check runs ``check_setup`` with ``-no_clock`` and fails on any count that it prints, so the lane's groups fail ``make check-lane`` in both modes, and CI with it. Sign-off's ``constrained`` passes them, because it leaves constant pins out.
     - The placed-block check accepts an unclocked register pin only on a spare group's flop (``spare_NN_flop``) whose clock net is its own group's tie net (``spare_NN_low``, driven by a TIELO cell), and fails on any other. The lane's bad layout case now also moves a register's clock onto a spare tie net.
     - ``make check-lane`` in CI, and ``make check-lane-cases`` (``no spare flop``)
   * - F2
     - serious
     - The plan compares the delay cells at FF alone, and its figures (11.6 to 33.8 ps, 12.8 ps for BUFx2) are the rise at the table's first point, 5 ps into 0.72 fF. Each ps of hold that a cell adds at FF (its rise) costs at SS (its fall) 1.92 ps in BUFx2, 1.95 in HB1xp67, 2.16 in HB2xp67, 2.35 in HB3xp67 and 2.49 in HB4xp67, whose fall at SS is 105.8 ps. A tensor-bank write-data pin that needs 49 ps more at FF costs 94.5 ps at SS with three BUFx2 but 137.3 ps with an HB4xp67 and a BUFx2, so a path at run M's setup slack at SS (+15.9 ps in the flow) misses by about 27 ps. An end short by 10 ps costs 31.5 ps at SS with one BUFx2 and 105.8 ps with one HB4xp67.
     - Every hold repair keeps a setup margin (``-setup_margin``): 25 ps after the tree and at global route, where the setup margin of both levels is raised from 10 ps to 25 ps, and 20 ps in each level's ECO on the routed wires. A delay cell, like any hold buffer, then goes only where the end's setup slack at SS covers its SS delay and the margin. The four delay cells stay free for hold repair alone, and the plan gives their SS delays (22.5 to 67.1 ps at the table's first point, up to 105.8 ps in fall).
     - ``make hold-classes-lane`` and ``make hold-classes-cluster``, which now count the delay cells of each class, and sign-off ``slack`` setup at SS at both levels
   * - F3
     - minor
     - Free-running flops go to the end of their band in order of height, and the first stages of ``u_core_reset`` and of the eight bits of ``u_config_copy`` are free-running. The stitching script only swaps the last two flops, so a band whose two northmost free-running flops are ``u_config_sync.stage1[2]`` and ``u_config_sync.stage1[4]`` still ends on a first stage. On chains 16 to 19 that flop then drives ``scan_out``, which sign-off's ``crossings`` fails after layout.
     - Where a chain or a band would end on first stages, the last flop of the band that is not a first stage is moved to its end, so that no first stage can be last however many the band ends with.
     - sign-off ``crossings`` at both levels, and ``make scan-shift-top``
   * - F4
     - minor
     - The top's grid has 22 by 5 points, and each point gets a group at the nearest free site in the rows within 5 um of its height, however far away. On the three inner lines such rows lie only in the west strip, the four logic columns between the tensor banks and the centre above them. The model puts 43 of the 110 groups more than 28 um from their own point, and 19 groups (16 of them from points over lanes 2 and 3) into the 15.1 um column between banks 6 and 7, which holds those banks' input hold buffers. The other 67 groups alone leave no row point more than 21.3 um from a group.
     - A grid point whose nearest free site lies more than 6 um away gets no group, and the loop that adds a group at the farthest row point covers what remains.
     - ``make spare-tables`` at both levels (groups, farthest row point), and ``make spare-table-cases`` (a lane with one group removed fails)
   * - F5
     - minor
     - Since commit ``368a0ec`` the shift simulation wants flops named ``spare_`` on no chain, and the gated-flop count wants their clock held by a tie cell. Neither rule has a bad case, so a spare flop that stitching put on a chain, or one left on the clock tree, is never seen to fail either check.
     - Four cases: a chain netlist with a tied spare flop on no chain (passes), one whose spare flop sits on a chain (fails, ``spare_00_flop is on 1 chains``), a top with a tied spare flop (passes) and one whose spare flop is on the gated clock (fails).
     - ``make structure-cases`` (27 cases)
   * - F6
     - minor
     - The plan gives about 3,440 flops for each of the top's ``clk`` chains and about 1,850 for each of the 20 chains on ``clk``. Release 1.1 has 13,657 top flops on ``clk`` (4 chains of 3,406 at release 1.0 and the 33 of the stall counter), 3,414 a chain. With the lanes' 23,248, the 20 chains hold 1,845 flops each, so 392 top flops go ahead of each lane chain.
     - The plan's figures are corrected. The stitching script derives the lengths itself, so the layout does not change.
     - ``make scan-shift-top`` (chain lengths)

No fault could be shown in the other parts of the revision. The SLVT lane
tree moves the enable capture and the lane's registers earlier together, so
the root gate's enable and the lane's port budgets, which count from the mean
arrival, keep their timing once the top is balanced to the new views. Only
the root gate, an RVT ICGx1 whose delay falls to 0.47 of itself from SS to FF
against 0.62 for the SLVT buffers, stays unmatched between a lane and the
top, which leaves about 10 ps at FF in place of the 46 ps of release 1.1. The
scan input arcs of ``SDFHx1`` apply only with SE high, so with ``scan_en`` at
0 no functional path starts at ``scan_in[0]`` to ``scan_in[15]``, and the AND
gates still give the lanes' scan inputs 0. The lane's 4 by 4 grid of groups
leaves no point more than 22.2 um from a group before the macros are counted.
The lane's ECO keeps 8 ps of hold, and sign-off's extraction (2 ps lower than
the ECO's session) and flat timing (4 to 6 ps lower than the block alone, as
the sign-off command's notes give) leave 0 to 2 ps of that. The SLVT clock
buffers add about 4 points to the lane's SLVT share of 5.69% and about 0.2 mW
of leakage at TT, and even with all 2,649 hold buffers gone the lane's
utilization stays above 52%. The structure check judges constant and unread
signals at the ports alone, and the four-state reset check reads only control
outputs, so the spare cells, whose outputs are open, reach neither.

6 Review of the release 1.2.1 change
====================================

6.1 Findings
------------

The hold of ``STALLS`` at 65,535 (Specification, section 14.1) and its
mapping onto the spare cells of the routed 1.2 top (``eco/stalls_hold.map``)
were reviewed once, by a review that was given the requirements, the
specification, the interface, the patch, the top's spare table and the
planned mapping. It began with the first planned mapping, before the ECO
stage had run, and its results stand for the final mapping and RTL hunk of
release 1.2.1, which it was given again while the routing trials of
``runs/eco_1_2_1.rst`` replaced the earlier mappings. Its cases are in
``tests/cases/eco/review`` of release 1.2.1 (commit ``e09645f``; their
``README.rst`` gives the command of each) and were run on the final mapping.
Release 1.3 folds the change into the RTL and drops the ECO with its cases. The findings, their fix and the cover are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - fault
     - Two of the mappings tried carried the count's full flag from the counter to the output register's NOR2 and back to the count's clock gates, about 500 um of wire, where the gates are clocked 102 ps before the flops. The review's forecast gave -88.5 ps at ``clockgate$_407/ENA``; the stage's own runs K3 and K5a read -52.2 and -38.1 ps.
     - The final mapping keeps the gates' enables and makes the hold in the low byte's carry, beside the counter.
     - review case ``bad`` (``far_timing_ss``, ``far_structure``); runs K3, K5a and M2 of ``runs/eco_1_2_1.rst``; sign-off ``slack``
   * - R2
     - sound
     - The mapped cone equals the patched counter in every state of its flops, reachable or not, including the snapshot bits. A variant that matches only from reset fails the proof and passes simulation.
     - none needed
     - review case ``formal``; sign-off ``equiv`` and ``rtl`` of the ECO
   * - R3
     - sound
     - The count goes 0xFFFE, 0xFFFF, then holds, with no byte wrapping (a hold of the high byte alone fails with ``cone stalls ff00, expected ffff``).
     - none needed
     - review case ``sim``; bench ``stalls`` of the patched copy
   * - R4
     - sound
     - A snapshot taken on the holding edge reads the count from before that edge.
     - none needed
     - review cases ``sim`` and ``formal``; bench ``stalls`` (copies aimed at the edge that reaches 65,535 and at the next)
   * - R5
     - sound
     - With no stall and the core out of reset, all four gates of the count are shut, in every state. While the count is full, gates 405 and 406 still open on each stall and reload the low byte with its own value, as they opened at 1.2.
     - none needed
     - review case ``formal``; probe bench ``idle`` in sign-off
   * - R6
     - sound
     - Seven spare cells are used, every input of each leaves its tie net, every output has a load, no clock, scan or spare flop pin is touched, and no cell is added, moved or resized.
     - none needed
     - review case ``structure``; the ECO stage's own checks (``6_eco.rpt``); sign-off ``frozen`` and ``goals``
   * - R7
     - sound
     - Setup at SS and hold at FF of the final mapping: the gates' enables keep their 1.2 slack, and the new paths into the low byte keep about 100 ps.
     - none needed
     - review case ``timing``; sign-off ``slack``
   * - R8
     - sound
     - The existing nets whose pins change are routed on M1 to M4 at 1.2, so rerouting them on M2 to M4 leaves V4 and every layer above it as it was. In R1's mappings, nets with wires on M5 to M7 changed pins.
     - none needed
     - review case ``structure``; sign-off ``frozen`` (layers V4 to M9); ``make masks-eco``
   * - R9
     - sound
     - Spare cells and their tie nets are dont_touch, so a pin cannot be taken off until that is cleared. The stage clears it for each mapped cell and net.
     - none needed
     - review case ``bad`` (``dont_touch``)
   * - R10
     - weakness
     - The patch's comment and the specification said that testing bit 0 makes a full count reload its own value in every state. That is false for ``low_full`` (0xFF01 with ``low_full`` set), although function and equivalence are unaffected.
     - The comment and section 14.1 now say that a full count keeps its low byte in every state, which is what the mapping needs.
     - review case ``claim``, which shows the old claim false and stays in as such
   * - R11
     - weakness
     - The ECO script called the router's own incremental routing command outside ``tools/``.
     - The session is a hook of its own, ``tools/eco_route.tcl``.
     - reading of ``flow/eco/metal_eco.tcl``
   * - R12
     - weakness
     - The mapping, the RTL hunk and the bound on rerouted nets changed while the review ran, so its results hold only for the versions it names.
     - The final versions were given to the review again, and its cases were run on them.
     - the review's scope section, with the checksum of each version

6.2 Mutants of the new logic
----------------------------

Sixteen mutants of the changed RTL lines were made by hand
(``tests/cases/mutants/README.rst``, section 2). Thirteen are killed by the bench's
run ``stalls``, and three are equivalent: from reset on ``low_full`` is high
exactly when the low byte is 0xFF, and that implies bit 0, so comparing the
low byte or dropping bit 0 from the full test changes no output. CI runs the
mutants with ``python3 tests/cases/mutants/run_mutants.py``, which fails when a
verdict differs from its listing. From release 1.3 they run on ``rtl/``.

The sign-off of the ECO'd top draws its own 30 mutants over all modules
and 20 in control logic (``mutants/mutants.csv`` of the run). In the
``--record`` run the design's own bench caught 25 of the 30 and all benches
28. Of the five that the design's bench misses, three are clock gates held
open (``reset_seen`` of a drain engine, a bank's gate enable, a register
file's read gate), which only the probe bench sees; one is the reset value
of ``sum_delta``, which no port shows (section 3.5); and one, bit 71 of
``coarse[3]`` of lane 2's compaction after its step-2 select, is
equivalent: a valid slot 3 starts at window byte 12 or later, so it never
takes the step-2 window, and an invalid slot's bytes are masked before
decoding. That reading was confirmed by an induction proof of the sequencer
and boundary finder run in a work folder, which is not one of the project's
checks, and sign-off's own proof of the mutant did not end within its time.
The release run's verdict on these mutants is given in the run record of
release 1.2.1, section 6.


7 Review of the release 1.3 speed grade
=======================================

7.1 Findings
------------

The timing plan of release 1.3 (``runs/speed_grade_1_3.rst``, section 1),
its two RTL changes and the routed clock repair were reviewed once, by a
review given the requirements, the specification, the interface, the plan
with its path excerpts and the changes as committed. It ran while the first
top runs were made, and it read the databases of top runs C1 to C3. Its
cases are in ``tests/cases/review_1_3`` (their ``README.rst`` gives the
command of each). The findings, their fix and the cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - sound
     - The delta unit of 1.3 equals that of 1.2.1 register by register (1,357 points proved); a copy that selects on ``sum_delta`` in place of ``sum_keep_base`` fails with 384 unproven. The base loop keeps one add and one select ahead of its register.
     - none needed
     - review case ``prove_delta.sh``; sign-off ``rtl`` and ``equiv`` of the lane
   * - R2
     - sound
     - The write stage keeps rows, order and metadata pairing exact and writes each accepted row once, never in the reader's phase, never over a row not yet taken, and enables nothing in idle. Full load passes 2,000 rows in 2,000 cycles; with the output stopped 34 rows are taken (33 in 1.2.1); a row reaches ``m_axis_tvalid`` one cycle later. The schedule, room and idle properties hold in every reachable state (proof by PDR in 190 s); eight mutants of the bench and four of the proof fail as they must.
     - none needed
     - review cases ``run_banks.py`` and ``prove_banks.py``; bench of ``rtl/``
   * - R3
     - sound
     - All 12 runs of the design's bench pass on 1.3 and on 1.2.1, full load at 64.000 bytes a cycle on both; a stage that waits for its own write falls to 42.5 and fails.
     - none needed
     - review case ``run_bench_both.py``; sign-off ``bench``
   * - R4
     - fault
     - Behind a clock gate of its own the write stage was clocked late (top run C1): the repair stage read -434.5 ps before repair and -214.7 ps after, on ``stage_data`` and ``stage_meta``. The plan had not counted the stage's own clock.
     - The stage keeps its enable multiplexers on the register tree (commit ``59ce2a4``). Run C2 read +76.2 to +118.2 ps from the drains to the stage and 98.16% of flops gated.
     - runs C1 and C2 of ``runs/speed_grade_1_3.rst``; ``make structure-final`` (gated flops)
   * - R5
     - fault
     - The routed clock repair put a sink's own buffer at the far end of an 85.6 um wire behind a BUFx24, so the slow pin moved to the buffer's input: ``clock_pin_slew: FAIL top: ... 88.84 ps at clock_leaf36856/A`` on run C2, and 65.54 ps on run C3 after a buffer half way.
     - Repeaters every 40 um, and a loaded leaf moves its far half behind a BUFx12f (run C6: every clock pin at most 55.5 ps at TT).
     - review case ``clock_pin_slew.py`` on runs C2 and C3; ``make clock-pin-slew``
   * - R6
     - weakness
     - The repair inserts buffers ahead of tree buffers and clock gates and upsizes drivers after the tree is built: 1,231 pins moved by more than 10 ps on run C2 (2,051 on C3), the spread of register arrivals grew from 320.9 to 333.3 ps (345.4 ps). Timing still closed, at a cost in margin and hold buffers.
     - Kept. The stage's hold repair runs after it on the routed wires, and sign-off times the result. Run C6 splits more nets than C2 and is timed by sign-off in full.
     - review case ``clock_repair_effect.py``; sign-off ``slack``, ``clocks``
   * - R7
     - weakness
     - The repair acts above 62 ps at SS, while the limit is 60 ps at TT, so it changes nets with no pin over the limit (13 of 20 on run C2) and flags SRAM clock pins at 63 to 65 ps at SS that are 40 to 42 ps at TT; the lane's summary counted only changed nets; one message number was shared with the top's repair stage.
     - The margin is kept on purpose. Each net left as it is now has a message of its own, and the repair's messages have numbers of their own.
     - review case ``clock_repair_effect.py``; ``make clock-pin-slew``
   * - R8
     - weakness
     - The top's repair stage times the repaired clock nets without their wires until it routes them again, so its first hold figures are off (drain 2's ``slot_data[228]`` clock at 490.1 ps there, 463.3 ps on the final database).
     - Kept. The stage's later rounds repair hold on the routed wires (run C2: +0.6 ps on the rerouted wires, repaired to 8 ps).
     - review case ``repair_view.tcl``; sign-off ``slack``
   * - R9
     - fault
     - Documents still gave 1.0625 GHz or 941 ps (the interface's port table, the specification's section 1, the integration notes' sections 3 and 4.4, the README), and the integration notes' chain table 1,845 or 1,846 flops a chain, where the write stage's 537 flops give 1,872 or 1,873.
     - All updated for 1.3, with the chain table regenerated by ``make handoff``.
     - ``make structure-final`` (scan shift); integration notes of 1.3
   * - R10
     - sound
     - Flat timing of run C2 passes: setup +20.4 ps at SS (the ``m_axis_tready`` port path, +51.0 ps on the 1.2.1 layouts), +30.2 ps register to register, hold +28.3 ps at SS and +8.4 ps at FF, nothing unconstrained.
     - none needed
     - ``make check-flat-timing``
   * - R11
     - sound
     - Spare cells did not move (649 at the top, 165 in the lane), chains are balanced, no net is left unrouted, and the plan's excerpts match the timing reports but for the pick logic, about 553 ps where the plan says 540.
     - none needed
     - ``make structure-final`` (spares, scan shift); plan of ``runs/speed_grade_1_3.rst``

7.2 Mutants of the new logic
----------------------------

Twenty-three mutants of the two RTL changes were made by hand
(``tests/cases/mutants/README.rst``, sections 3 and 4). Of the 15 of the
write stage, 12 are killed and 3 are equivalent: a valid flop loaded on any
offer is loaded only when the offer is taken or the stage writes, a group
chosen by the phase is the one that the write condition already requires,
and stage data loaded whenever the stage is free is read only after a taken
row has loaded it. The last of these loads the stage in idle, which changes
no output and opens no clock gate, since the stage's flops keep their
enable multiplexers on the register tree. Of the 8 of the delta select, 7 are killed and one is
equivalent, since the bank writer stores only the values below the beat's
count. ``make ci`` runs every list.

7.3 The equivalent compaction mutant
------------------------------------

Section 6.2 calls lane 2's compaction mutant at bit 71 of ``coarse[3]``,
after the step-2 select, equivalent on an induction proof that was run in a
work folder, while sign-off's own proof did not end. From release 1.3 the
proof is one of the project's checks (``make proof-compaction-mutant``,
``tests/cases/proofs``). It places the list sequencer and the boundary
finder once and feeds two copies of the compaction network and the varint
decoder, one from ``rtl/`` and one with the mutant, with free inputs from
a zero start, and compares every output of both copies in every cycle. An
induction of two steps proves them equal, with the invariants that the
terminator ranks and count agree, that the round base is 0, 6 or 12, and
that a valid slot 3 starts at byte 12 or later. All three forms of the
mutant (stuck at 0, stuck at 1, inverted) are proved, in 207 s on one core.
``make proof-compaction-mutant-cases`` shows the check failing on four
variants: the same bit of slot 0 and bit 64 of slot 3, where the outputs
differ within five cycles, the proof without the slot-3 start invariant,
which does not close, and a budget of 2 s, which gives no answer. The proof
covers the cone and not the whole lane, by the argument that the rest of
the lane reads only the compared outputs, and it starts from zero only,
which every reset reaches. The sign-off of release 1.3 drew the same mutant again
(``--record`` run of top run C9), and its own proof ended this time and
found it equivalent. The same run's design bench missed the reset value of
``sum_delta`` and two control mutants of the drain engines, ``desc_valid``
inverted in ``desc_inflight`` and ``head_pad`` stuck at 0 in a slot's
upper-value select. They stay listed as misses, since the locked bench is
not edited and their effect at a port was not worked out.

8 Review of the release 1.4 clock and grid plan
===============================================

8.1 Findings
------------

The clock and grid plan of release 1.4 (specification, section 16), the
flow that builds it and its two new checks were reviewed once, with the
clock figures of release 1.3, on the routed layouts of top run P11 and lane
run L5. The review's cases are in ``tests/cases/review_1_4`` (its
``README.rst`` gives the command of each). The findings, what was done and
what stays open are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - fault
     - The stall counter's region holds its four clock gates but none of its 17 registers: the scan swap after the floorplan makes the registers anew, outside the region's group, and they stand up to 259 um from it (``stall_gates.tcl``). The gain of runs P8 and P11 came from the gates and their enable logic by the pin.
     - open: the specification's text now says the gates are held; the registers are to join the group after the scan swap in the next layout
     - review case ``stall_gates.tcl``
   * - R2
     - fault
     - The tensor banks' SRAM pins come 6.7 ps after the write stage's mean at SS rather than 40 ps ahead, the queue's 21.4 ps and the lane's 11.2 ps ahead rather than 40 and 30, and ``make clock-arrivals`` passes, since each window judges a group alone (``sram_aim.py``).
     - the check now judges planned leads between groups (``lead`` lines in both plan files, specification 16.4) and fails on release 1.4 as the case does: the latest tensor-bank pin 22.4 ps after the write stage's mean at SS, the latest queue pin 21.4 ps ahead and the lane's 2.7 ps ahead, against 30, 30 and 20 ps; the lead itself stays open, in the pending list, with 319 hold buffers on the SRAM inputs (record, section 4.2); from release 1.4.2 the tree stage aims the tensor banks 30 ps ahead, and release 1.4.3 brings their latest pin to 9.3 ps ahead of the write stage (top run P35, ``runs/clock_gates_1_4_3.rst``)
     - review case ``sram_aim.py``; ``make clock-arrivals`` and its cases ``short_lead`` and ``unknown_writers``
   * - R3
     - fault
     - A moved SRAM gate hangs 30 to 105 um from the BUFx8 that isolates it, longer than the 80 um the plan allows between tree cells (``sram_gate_nets.tcl``, ``clock_rules.tcl``).
     - open: the isolating buffer still stands by the driver; from release 1.4.2 it is moved up the tree in its turn once placed and its delay is timed (top runs P26 and P35), but its wire to the gate is not bounded
     - review cases
   * - R4
     - weakness
     - The lane's SRAM gates moved up the tree hang 24 to 55 um from mid-tree buffers on nets of 109 to 125 um; its clock-pin slew reaches 67.0 ps at TT.
     - the tree stage's clock-slew repair gives gates that hang on a trunk net a BUFx12f of their own beside the trunk buffer; the lane's SRAM gates now hang on it, and every lane clock pin comes at 53.6 ps or less at TT (lane run L6; the run record, section 4.4)
     - review case ``sram_gate_nets.tcl`` (read on lane run L5); ``make clock-pin-slew``
   * - R5
     - fault
     - The clock rule doubles the spacing only (``CTS_NDR_0`` keeps each layer's width), and the gate pushes leave 42 nets above the leaves without the rule and 46 leaf nets with it (``clock_rules.tcl``).
     - the specification gives the rule as built; the width and the pushed nets' rules are open
     - review case ``clock_rules.tcl``
   * - R6
     - weakness
     - The tree builder reports 52.2 ps of skew against its 30 ps limit, which it counts as met, and the top's register groups span 62.8 ps at SS; the plan's windows are 80 ps wide and do not see it (``register_spread.py``).
     - open
     - review case ``register_spread.py``
   * - R7
     - weakness
     - The freeze takes clock cells by name (BUF, INV, ICG), while the comparison takes Liberty's buffers, delay cells included; a delay cell in the tree would leave it and the 107 cells below it free (``freeze_kinds.tcl``). No layout of 1.4 has one.
     - open
     - review case ``freeze_kinds.tcl``
   * - R8
     - weakness
     - The tree comparison does not see sinks move: 1,098 registers moved after the tree stage, 352 by more than 1 um, and ``make clock-tree-diff`` passes (``sink_moves.py``).
     - open
     - review case ``sink_moves.py``
   * - R9
     - sound
     - Every one of 5,539 clock nets carries its length bound, and two routed nets exceed it by 1 um or less. Whether the router lays them first was not shown.
     - none
     - review case ``clock_rules.tcl``
   * - R10
     - weakness
     - Four of the sixteen places where release 1.3 leaves the plan are the ``ring_clk`` groups, whose window follows release 1.4's arrivals rather than a reason, since the plan does not change the ring's tree.
     - the specification counts the twelve ``clk`` places apart
     - command output in the review's ``README.rst``
   * - R11
     - fault
     - The run record lacked its sign-off and comparison sections when read.
     - sections 5 and 6 of ``runs/clock_plan_1_4.rst`` written from the sign-off runs
     - the record
   * - R12
     - sound
     - No clock cell is added, removed, moved, resized or reconnected after the tree stage at either level; the freeze's 5,547 cells equal the comparison's 3,190 buffers and 2,357 gates; the M5 straps step 2.7 um with no wider gap.
     - none needed
     - ``make clock-tree-diff``; review case ``grid_pitch.tcl``

The review's cases were read on lane run L5 and top run P11. They were not
run again on the release layout (lane run L6, top run P14); R4 is judged
there by ``make clock-pin-slew`` alone.

8.2 The two control mutants
---------------------------

The two control mutants that the top's bench misses were worked out at the
ports (``tests/cases/directed``). With ``desc_valid`` inverted in a drain's
``desc_inflight`` the drain asks for its next descriptor one cycle late when
it holds one, so rows come later but equal: 64 one-value segments on lane 0
end 150 cycles after the first beat against 120, and a directed case with a
bound of 128 cycles kills it (``make ci-directed``). The bound is a property
of this design, not of the interface. With ``head_pad`` stuck at 0 in slot
0, position 5, only bytes that ``tkeep`` marks null differ; a proof on the
drain engine (``tests/cases/proofs/drain_pad``, ``make
proof-drain-pad-mutant``) shows it equal elsewhere by a one-step induction,
and fails on its stuck-at-1, position-0, no-invariant and 2 s variants. The
step from the drain to the ports is argued, not proved, and sign-off's
mutant score is unchanged, since it runs the locked bench alone.
