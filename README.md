# Gometra-VDEC

Gometra-VDEC is a packed repeated-field varint decoder cluster for a
training-input offload chip, implemented in ASAP7 at 1.125 GHz. It takes
serialized list segments on a 512-bit AXI4-Stream from the record reader,
decodes int64, zigzag, zigzag-delta and fixed-width fields in four hardened
lane partitions (`vdec_lane`, six SRAMs each), and sends rows of eight 64-bit
tensor values on a 512-bit AXI4-Stream to the tensor writer. The top
(`vdec_cluster`) holds the distributor, the descriptor queue, the drain
engines, eight tensor banks and the configuration ring node: 33 SRAMs and
about 135,000 cells at synthesis in all.

![Routed cluster top of release 1.3, lanes as abstracts](runs/cluster_routed_1_3.png)

Release 1.3 is the 1.125 GHz speed grade: `clk` runs at 0.888 ns at both
levels, with the function of release 1.2.1 and the abstract of release 1.2.
The hold of `STALLS` at 65,535, a metal-only ECO in 1.2.1, is now part of
the RTL. Two RTL changes follow from the timing plan made on the 1.2.1
layouts at 0.888 ns: the delta unit's restart select moves behind its adds,
and the tensor banks take each row into a write stage first, so that every
row reaches `m_axis` one cycle later (`runs/speed_grade_1_3.rst`, sections
1 and 2). Both levels were laid out again, and sign-off gave **SIGNOFF
PASS** for `vdec_lane` and `vdec_cluster` (29 and 31 checks
in the `--record` runs of the main checkout), with the figures recorded in
`runs/signoff.csv`. Release 1.3 is commit `2d09a5a` (tag `v1.3`): a fresh clone of it passed
`make SIGNOFF_ARGS=--release` (SIGNOFF PASS at both levels, records held)
and `.ci/run`, as `doc/release.rst` gives.

The earlier releases are 1.2.1 (commit `e09645f`, `STALLS` held by a
metal-only ECO), 1.2 (commit `646c7ad`, a base-layer revision), 1.1 (commit
`87d1c1f`) and 1.0 (commit `9a7e204`); `doc/release.rst` describes each
release and how to build it.

## Targets and results

The figures below are those of release 1.3: the sign-off runs of both levels
(`make signoff-lane signoff-cluster`, lane run L1 and top run C9 of
`runs/speed_grade_1_3.rst`) and the project's own checks on the same routed
netlists (`make structure-final checks`).

| Target | Result | Run |
|---|---|---|
| Full-load throughput, 64 input bytes per cycle | 64.000 bytes per cycle | bench `workload`, sign-off `goals` |
| Lane size, about 25,000 cells | 27,091 cells at synthesis, 30,922 placed (`VALUES_PER_CYCLE` = 6) | sign-off `size` |
| Top's own logic, 29,433 cells at 1.0 (corrected from the 14,000 estimate) | 31,509 cells at synthesis, with the write stage's 537 flops | sign-off `size` |
| Setup closed at SS, 0.888 ns, both modes | lane +28.3 ps, top +19.9 ps (func); scan shift +4.61 ns at the top and +5.74 ns in the lane | sign-off `slack` |
| Hold closed at SS, TT and FF | lane +27.7, +15.7 and +9.1 ps; top +30.9, +19.7 and +7.3 ps | sign-off `slack` |
| Flat timing across the hierarchy | registers +33.4 ps at SS and +7.2 ps at FF; ports +19.6 ps and +14.0 ps | `make checks` |
| Lane-enable timing | at least +201.8 ps of setup at SS and +149.7 ps of hold at FF at the top | `make checks` |
| Every clock pin at most 60 ps of slew at TT | lane 43.0 ps, top 49.5 ps (buffer inputs), clock gates 46.5 ps or less | `make checks` (`clock-pin-slew`) |
| Static IR drop within 2.0% (top) and 0.4% (lane) at full load | top 1.35%, lane 0.27% | sign-off `ir` at both levels |
| Idle standard-cell power at most 15% of full load | 3.6% | `make checks` |
| One lane busy at most 40% of full load | 27.6% (cells alone 28.3%) | `make checks` |
| No SRAM enable in idle; one lane: only its own and the top's | none in idle; lane 0 and top only | `make checks` |
| At least 90% of flops behind clock gates | 98.16% over the cluster (the write stage's 537 flops are not) | `make structure-final` |
| SLVT at most 32% of cells | 14.44% over the cluster | `make structure-final` |
| Lane utilization 54%, channels at most 10 um | lane 52.98% routed with its spares; channels as at 1.2 | sign-off `placement`, `make check-cluster-floorplan` |
| Outlines fixed at RTL freeze, abstract kept | lane 16,289 um2 (limit 16,290), top 121,510 um2 (limit 121,520); ports, pins, pin order and outline of both levels as at 1.2 | sign-off `goals`, `frozen` |
| Hold buffers at most 8,400 in the cluster | 5,204: lanes 4 x 430, top 3,484 (1.2.1: 8,210) | `make hold-classes-lane hold-classes-cluster` |
| Scan chains shift end to end, longest core-clock chain at most 1.1 times the mean | 21 chains; core-clock chains 1,872 or 1,873 flops (1.000 of the mean), ring chain 501 | `make structure-final` |
| Spare cells within 30 um of every standard-cell point | lane 15 groups (23.2 um at most), top 59 groups (26.3 um) | `make structure-final` |
| No control output unknown after reset | none, RTL and gate level | `make structure-final` |
| DRC and LVS clean | 0 violations, connectivity traced, both levels | sign-off `drc`, `lvs` |
| Full-load power | 183.2 mW for the cluster at 1.125 GHz (1.2.1: 170.8 mW at 1.0625 GHz); 171.1 mW by the project's power check | sign-off `power`, `make checks` |
| Bench: coverage and mutants (85% of all, 70% of control) | lines 100%, branches 100% (lane) and 99.8% (top); by the design's own bench alone, mutants 93.3% and 95% (lane) and 86.7% and 90% (top) | sign-off `coverage`, `mutants` |

Die areas: lane 127.548 x 127.710 um, top 758.916 x 160.110 um, as derived
in the specification's floorplan section.

## Closed and open

Closed in release 1.3 (`runs/speed_grade_1_3.rst`): the 1.125 GHz speed
grade at both levels, planned from the 1.2.1 layouts at 0.888 ns with every
end below +15 ps sorted by cause, and reviewed with failing cases
(`doc/design_review.rst`, section 7); the 1.2.1 hold of `STALLS` folded into
the RTL; every clock pin of both trees at most 60 ps at TT, measured by an
own check (the drains' clock gates and tree buffers reached 91 to 187 ps at
TT on earlier layouts); the compaction mutant at bit 71 of `coarse[3]`
proved equivalent by a check that `make` runs. Closed in release 1.2.1
(`runs/eco_1_2_1.rst`): `STALLS` holds at 65,535. Closed in release 1.2
(`runs/revision_1_2.rst`): the hold buffers, from 16,786 to 8,210 in the
cluster, balanced scan chains, spare cell groups at both levels and the 1.1
abstract kept. Closed in release 1.1: the `STALLS` register
(`runs/eco_stalls.rst`). Closed in release 1.0: both levels' sign-off.

Open:

- Mutants that the design's bench misses stay in the sign-off's count as
  listed misses (`doc/design_review.rst`, sections 3 and 7.2). At the 1.3 sign-off the
  top's bench missed one of its 30 mutants over all modules (the reset
  value of `sum_delta`, which no port shows) and 2 of its 20 control
  mutants, and the lane's 2 of 30 and 1 of 20. The compaction mutant at bit 71 of
  `coarse[3]` was drawn again and sign-off's own proof found it equivalent.
  The top's two control mutants are now checked outside the sign-off
  (`tests/cases/directed`), which still counts them as misses, because it
  runs the design's bench alone. With `desc_valid` inverted in drain 0's
  `desc_inflight` the drain asks for its next descriptor one cycle late
  whenever it holds only one, and only the timing changes. One-value segments on lane 0 then pass at one
  in every two cycles instead of two in every three, and 64 of them end
  150 cycles after the first beat instead of 120. The directed case
  `descriptor_rate` kills it by a limit of 128 cycles, a figure of the
  drain's design that the interface does not promise. With `head_pad`
  stuck at 0 in slot 0, position 5 of drain 3's upper-value select, only
  value 5 of a last row of five values changes, where `tkeep` is clear.
  `make proof-drain-pad-mutant` proves the drain's outputs equal in every
  value that a row holds.
- The input ports have no hold budget, so 1,703 of the top's 3,484 hold
  buffers stay on them, and 1,314 on scan paths. The tensor banks' write
  data, whose SRAMs ask 50 ps of hold at every corner in their typical-only
  views, now needs 20 (2,164 at 1.2), since the write stage drives it
  (`make hold-classes-cluster`).
- The tensor banks use 16 of their 256 addresses (a queue of 32 rows, set by
  the rows' metadata flops). At full load the output can stall about 41
  cycles before the drains stop and about 615 before `s_axis_tready` falls;
  these figures are derived, not measured (specification, section 3.4).
- SRAM power in the power figures and ratios is an estimate from the
  macros' access rates, since their Liberty is typical only.
- The routed clock repair of both levels changes the tree after it is
  built, so about 1,200 to 2,000 register clock arrivals of the top move by
  more than 10 ps; timing closes, but at some cost in margin and hold buffers
  (`doc/design_review.rst`, section 7.1, R6 to R8).
- The write stage's 537 flops keep their enable multiplexers on the register
  tree and are clocked in every cycle, since behind a gate of their own
  their clock came late and hold could not be repaired (run C1).
- The sign-off's RTL check of the lane rests 72 of 18,232 compare points,
  all in the delta unit's prefix sums, on 20,000 random cycles rather than a
  proof.

## Hand-off views

`make handoff` builds the views into `build/handoff/` from the routed top
of release 1.3:
the cluster's GDS with the lanes merged, its LEF abstract, Liberty at SS, TT
and FF, routed netlists and SPEF of both levels, the SDC of each mode, the
lane's abstract and timing views, and the generated tables of spare groups
(`vdec_lane.spares.rst`, `vdec_cluster.spares.rst`) and scan chains
(`vdec_cluster.scan_chains.rst`). `make check-views` compares each timing
model with its routed netlist. Each view, how it is made and how it was
checked, and what releases 1.2, 1.2.1 and 1.3 change for the chip, are
listed in `doc/integration.rst`, sections 1.2 to 1.4 and 2.

## Documents

- `doc/specification.rst`: structure, sizes, clocking, floorplan and targets.
- `doc/interface.rst`: ports, formats, registers and ordering rules.
- `doc/design_review.rst`: plan review findings and the test or run that
  covers each.
- `doc/integration.rst`: notes for the chip integrator, hand-off views,
  lane-enable timing and power.
- `doc/release.rst`: release notes of 1.3, 1.2.1 (commit `e09645f`), 1.2
  (commit `646c7ad`), 1.1 and 1.0.
- `runs/README.rst`: the table of layout runs, with a record of each; the
  ECO of 1.1 in `runs/eco_stalls.rst`, the revision 1.2 in
  `runs/revision_1_2.rst`, the metal-only ECO of 1.2.1 in
  `runs/eco_1_2_1.rst`, the speed grade of 1.3 in `runs/speed_grade_1_3.rst`.

## Building and testing

The tools and which one runs each step are listed in `tools/README.rst`:
synthesis, place and route, simulation and equivalence, and KLayout for the
GDS merge and pictures. Sign-off is the installed `signoff` command, which is
a required tool; the project holds only its configuration (`signoff/`).

| Command | Result |
|---|---|
| `make ci` | the test command: reference model, bench, coverage and mutants at both levels, the hand-made mutants of `tests/cases/mutants`, the drain engine's directed cases of `tests/cases/directed` with the pad mutant's proof, the lane through placement with its checks and equivalence, early sign-off of both levels, and the project's own checks on their good and bad cases |
| `make` | both levels to GDS from `rtl/`, the hand-off views, the sign-off runs of the lane and the top, the project's own checks and the compaction mutant's proof |
| `make signoff SIGNOFF_ARGS=--release` | the same sign-off under the release bars |
| `make signoff-lane`, `make signoff-cluster` | the sign-off run of each level |
| `make structure-final checks` | the own checks on the routed netlists of both levels |
| `make place-lane`, `make place-cluster` | each level through placement |
| `make handoff` | the hand-off views into `build/handoff/` |
| `make hold-classes-lane`, `make hold-classes-cluster` | each level's hold buffers by path class |
| `make proof-compaction-mutant proof-compaction-mutant-cases` | the proof that lane 2's compaction mutant is equivalent, and its failing variants |
| `make ci-directed` | the drain engine's mutants on the directed cases of `tests/cases/directed`, a list that must fail, and the pad mutant's proof |
| `make proof-drain-pad-mutant proof-drain-pad-mutant-cases` | the proof that drain 3's pad mutant gives the same values in every row, and its failing variants |

The metal-only ECO of release 1.2.1 (`make metal-eco` and its other
targets) exists only at commit `e09645f`, and the ECO targets of release
1.1 only at commit `87d1c1f`. From release 1.3 the hold of `STALLS` is part
of `rtl/`.

`build/` is a working folder that is never committed. It may be a link to a
folder elsewhere.
