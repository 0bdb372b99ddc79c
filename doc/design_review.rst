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
     - Four-phase copy, idle after either reset. A ring reset leaves the core's copy.
     - bench ``ring_reset`` and ``core_reset``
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

The sign-off runs of both levels (``make signoff``) draw mutants of the RTL
and run the bench on each. Both levels pass their bars (lane 93.3% of all
and 95% of control mutants caught, top 90% and 90%), and the mutants below
survived. Each is a weakness of the bench, not of the design, and stays
listed until a test catches it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - What it changes
     - Test that would catch it
   * - ``vdec_bank_writer``: the writer's busy term stuck at 0
     - The root clock gate no longer holds for values that the bank writer
       still holds; other busy terms overlap it in every bench run.
     - A run in which the writer alone holds values (output stopped, input
       idle) and the lane's values must still drain after it resumes.
   * - ``vdec_delta_unit``: ``out_valid`` stuck at 1 in the busy term
     - The root gate stays open; function is unchanged, only clock power.
     - A count of the lane's gated clock edges in ``idle``, held to zero.
   * - ``vdec_lane``: the input register loads on every cycle
     - The beat register captures data with ``seg_valid`` low; downstream
       stages qualify it by valid, so function is unchanged.
     - A check that the input register holds while ``seg_valid`` is low.
   * - ``vdec_delta_unit``: reset value of ``sum_delta`` stuck at 1
     - The sum stage's delta flag is 1 after reset instead of 0. It is
       loaded again with the next value before ``sum_valid`` rises, so no
       output shows it.
     - A reset-value check of the stage's registers in the four-state
       reset simulation.
   * - ``vdec_drain_engine``: ``reset_seen`` stuck at 1
     - The drain's own clock gate stays open; function is unchanged, only
       clock power.
     - A count of the drain's gated clock edges in ``idle``, held to zero.
   * - ``vdec_regfile_64x64``: read clock enable stuck at 1
     - The skid buffer's register file is clocked on every cycle; function
       is unchanged, only SRAM clock power.
     - A count of SRAM clock edges in ``idle`` (the SRAM-enable check
       counts enables, not edges).
   * - ``vdec_drain_engine``: ``desc_valid`` inverted in ``desc_inflight``
     - The flag of a descriptor request in flight clears when no
       descriptor arrives and holds when one does.
     - A run in which the descriptor queue answers a drain's request later
       than the next segment end, on one lane.
   * - ``vdec_drain_engine``: ``head_pad`` stuck at 0 in the upper-value select
     - In a pair whose first slot is an odd segment's pad, the second value
       is written one position late as well.
     - Odd segments of every length from 1 to 13 on lane 3, compared value
       by value with the row positions.
