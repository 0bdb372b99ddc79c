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

![Routed cluster top of release 1.4.3, lanes as abstracts](runs/cluster_routed_1_4_3.png)

![Clock tree of the release 1.4.3 top over its outline](runs/cluster_clock_1_4_3.png)

Release 1.4.3 lays the top out again with a tree stage in which a late
clock gate that reaches its registers through one buffer of its own loses
that buffer and drives them itself (`runs/clock_gates_1_4_3.rst`,
specification section 16). No top group now leaves its planned clock window
by more than 4.2 ps (release 1.4.2: the configuration copy 7.4 ps at FF),
every clock pin of both levels comes at 60 ps or less at TT (51.4 ps at the
top), and the top takes 3,176 hold buffers (release 1.4.2: 3,510). The
RTL, ports, pins, outlines, abstract, 888 ps clock and lane are those of
release 1.4.1 (top run P35, lane run L6). Sign-off gave **SIGNOFF PASS**
for `vdec_lane` and `vdec_cluster`, with the figures in `runs/signoff.csv`;
the runs and the fresh-clone and CI runs are given in `doc/release.rst`.
The top's hold buffers, the write stage's hold, the SRAM clock pins'
planned leads and the planned windows stay missed (`signoff/pending`).

Release 1.4.2 (commit `133c4f7`, tag `v1.4.2`) repairs the slew of every
clock net in the tree stage and brings the top bench's runs within the
sign-off's 40 s (`runs/clock_slew_1_4_2.rst`).

Release 1.4.1 (commit `8e102bd`, tag `v1.4.1`) mends the configuration
copy for a core reset alone that cuts a copy in progress
(`runs/copy_abandon_1_4_1.rst`).

Release 1.4 (commit `8d708cc`, tag `v1.4`) builds the top's clock tree and
core grid once, as the specification's section 16 plans them
(`runs/clock_plan_1_4.rst`). Release 1.3 (commit `2d09a5a`, tag `v1.3`) is
the 1.125 GHz speed grade with the function of release 1.2.1 and a one-row
write stage ahead of the tensor banks.

The earlier releases are 1.4.2 (commit `133c4f7`), 1.4.1 (commit `8e102bd`), 1.4 (commit `8d708cc`), 1.3 (commit `2d09a5a`),
1.2.1 (commit `e09645f`, `STALLS` held by a metal-only ECO), 1.2 (commit
`646c7ad`, a base-layer revision), 1.1 (commit `87d1c1f`) and 1.0 (commit
`9a7e204`); `doc/release.rst` describes each release and how to build it.

## Targets and results

The figures below are those of release 1.4.3: the sign-off runs of both
levels (`make signoff-lane signoff-cluster`, lane run L6 and top run P35,
`runs/clock_gates_1_4_3.rst`) and the project's own checks on the same
routed netlists (`make structure-final checks`).

| Target | Result | Run |
|---|---|---|
| Full-load throughput, 64 input bytes per cycle | 64.000 bytes per cycle | bench `workload`, sign-off `goals` |
| Lane size, about 25,000 cells | 27,091 cells at synthesis, 30,889 placed (`VALUES_PER_CYCLE` = 6) | sign-off `size` |
| Top's own logic, 29,433 cells at 1.0 (corrected from the 14,000 estimate) | 30,788 cells at synthesis, with the write stage's 537 flops gated | sign-off `size` |
| Setup closed at SS, 0.888 ns, both modes | lane +44.9 ps, top +61.9 ps (func); scan shift +5.76 ns in the lane, +4.65 ns at the top | sign-off `slack` |
| Hold closed at SS, TT and FF | lane +23.0, +15.9 and +8.9 ps; top +16.2, +16.3 and +10.3 ps (release 1.4 aims at +5 ps at FF) | sign-off `slack` |
| Flat timing across the hierarchy | registers +59.6 ps at SS and +8.8 ps at FF; ports +59.6 ps and +11.4 ps | `make checks` |
| Lane-enable timing | at least +303.9 ps of setup at SS and +137.6 ps of hold at FF at the top | `make checks` |
| Every clock pin at most 60 ps of slew at TT | top 51.4 ps (release 1.4.2: 57.4 ps), lane 53.6 ps | `make checks` (`clock-pin-slew`) |
| Static IR drop within 2.0% (top) and 0.4% (lane) at full load | top 1.33%, lane 0.27% | sign-off `ir` at both levels |
| Idle standard-cell power at most 15% of full load | 3.1% | `make checks` |
| One lane busy at most 40% of full load | 27.1% (cells alone 27.7%) | `make checks` |
| No SRAM enable in idle; one lane: only its own and the top's | none in idle; lane 0 and top only | `make checks` |
| At least 90% of flops behind clock gates (99.5% for release 1.4) | 99.55% over the cluster, the write stage gated | `make structure-final` |
| SLVT at most 32% of cells | 13.84% over the cluster | `make structure-final` |
| Lane utilization 54%, channels at most 10 um | lane 52.94% routed with its spares; channels as at 1.2 | sign-off `placement`, `make check-cluster-floorplan` |
| Outlines fixed at RTL freeze, abstract kept | lane 16,289 um2 (limit 16,290), top 121,510 um2 (limit 121,520); ports, pins, pin order and outline of both levels as at 1.2 | sign-off `goals`, `frozen` |
| Hold buffers at most 8,400 in the cluster (release aims: top 2,800, cluster 4,600) | 4,232: lanes 4 x 264, top 3,176 (1.4.2: 4,566, 1.4.1: 4,400, 1.4: 4,644); the top's aim not met (pending) | `make hold-classes-lane hold-classes-cluster` |
| No clock cell added, removed, moved, resized or reconnected after the tree stage | none at either level | `make checks` (`clock-tree-diff`) |
| Clock arrivals within the planned windows at SS and FF, SRAM pins ahead of their writers by the planned lead | not met (pending): leads: latest tensor-bank pin 9.3 ps ahead of the write stage (1.4.2: 12.4 ps) and lane pin 17.7 ps ahead, against 30 and 20 ps (queue 41.2 ps ahead, met); windows: the lane's three groups up to 3.5 ps outside, four top groups up to 4.2 ps outside (1.4.2: the configuration copy 7.4 ps at FF) | `make checks` (`clock-arrivals`) |
| Scan chains shift end to end, longest core-clock chain at most 1.1 times the mean | 21 chains; core-clock chains 1,872 or 1,873 flops (1.000 of the mean), ring chain 504 | `make structure-final` |
| Spare cells within 30 um of every standard-cell point | lane 15 groups (23.2 um at most), top 59 groups (26.3 um) | `make structure-final` |
| No control output unknown after reset | none, RTL and gate level | `make structure-final` |
| DRC and LVS clean | 0 violations, connectivity traced, both levels | sign-off `drc`, `lvs` |
| Full-load power, not above 183.2 mW | 179.2 mW for the cluster at 1.125 GHz by sign-off (1.4.2: 179.8 mW); 171.1 mW by the project's power check, clock trees 36.1 mW | sign-off `power`, `make checks` |
| Bench: coverage and mutants (85% of all, 70% of control) | lines 100%, branches 100% (lane) and 99.8% (top); by the design's own bench alone, mutants 93.3% and 95% (lane) and 86.7% and 90% (top) | sign-off `coverage`, `mutants` |
| Core reset alone at any phase of a copy: the post-reset copy carries the ring registers as they stand and its own snapshot | 262 of 262 points pass (release 1.4's RTL fails 67) | bench `core_reset` |
| Top bench's twelve runs within the sign-off's 40 s | 2.0 s in the top's record run (1.4.1: 42 to 45 s on a loaded machine) | sign-off `bench` |

Die areas: lane 127.548 x 127.710 um, top 758.916 x 160.110 um, as derived
in the specification's floorplan section.

## Closed and open

Closed in release 1.4.3 (`runs/clock_gates_1_4_3.rst`): the
configuration copy's registers back within release 1.4's listed distance
of their clock window (0.9 ps outside at FF, where release 1.4.2 had 7.4 ps
and release 1.4 5.9 ps at its worst group), by late clock gates that drive
their registers directly; the windows themselves stay missed (below). Closed in release 1.4.2 (`runs/clock_slew_1_4_2.rst`): the tree stage's
slew repair of any clock net, with every clock pin of both levels at 60 ps
or less at TT again; the tensor banks' SRAM pins ahead of the write stage
again; the top bench's run time within the sign-off's 40 s; the time of the
post-reset copy (Interface specification, section 6.1). Closed in release
1.4.1 (`runs/copy_abandon_1_4_1.rst`): the copy
handshake across a core reset alone, with a bench sweep of 262 resets
across a copy; the Interface specification's rules that a reader had to
guess; the cluster's hold-buffer aim (4,400 against 4,600). Closed in
release 1.4 (`runs/clock_plan_1_4.rst`): the top's clock tree
and grid built once as planned, with no clock cell changed after the tree
stage at either level and the write stage gated again; every clock pin of
both trees at 60 ps or less at TT, by the tree stage's own slew repair; two
own checks of the clock network (arrivals against planned windows, tree
stage against final); the top bench's two surviving control mutants worked
out at the ports. Closed in release 1.3 (`runs/speed_grade_1_3.rst`): the 1.125 GHz speed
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
  about 150 cycles after the first beat instead of about 120. The directed case
  `descriptor_rate` kills it by a limit of 128 cycles, a figure of the
  drain's design that the interface does not promise. With `head_pad`
  stuck at 0 in slot 0, position 5 of drain 3's upper-value select, only
  value 5 of a last row of five values changes, where `tkeep` is clear.
  `make proof-drain-pad-mutant` proves the drain's outputs equal in every
  value that a row holds.
- Two of release 1.4's own targets stay missed (`signoff/pending`): the
  write stage's hold without a buffer on each input (214 buffers on 150 of
  its 537 inputs; 1.4.2: 377 on 211, 1.4: 414 on 328) and the top's hold
  buffers (3,176 against 2,800; 1.4.2: 3,510, 1.4: 3,588). The input ports
  keep 1,803 of the top's, because the requirements give no input hold
  budget, and none is invented here. The routed ECO's last hold
  repair aims at 13 ps, since sign-off's extraction reads hold at FF up to
  5.1 ps below the flow's.
- The SRAM clock pins miss their planned lead over the registers that
  write them in the lane and at the top's tensor banks, and groups of both
  levels leave their planned windows (figures above); `make
  clock-arrivals` fails on both, and they are in `signoff/pending`. At the
  top the tensor banks' SRAM pins come from 235.8 ps at FF against 240,
  the ring node from 256.1 ps at SS against 260, the row writer's two
  registers 0.7 to 2.3 ps early and the configuration copy up to 295.9 ps
  at FF against 295. The bank pins' window at FF and their planned lead
  over the write stage cannot both be met on this tree.
- The review of the 1.4 plan left faults open (`doc/design_review.rst`,
  section 8): the stall counter's region holds its gates but not its
  registers, isolated SRAM gates hang up to 105 um from their buffer, and the
  clock rule doubles spacing only.
- The tensor banks use 16 of their 256 addresses (a queue of 32 rows, set by
  the rows' metadata flops). At full load the output can stall about 41
  cycles before the drains stop and about 615 before `s_axis_tready` falls;
  these figures are estimates, derived and not measured, and no port
  promises them (specification, section 3.4).
- SRAM power in the power figures and ratios is an estimate from the
  macros' access rates, since their Liberty is typical only.
- The sign-off's RTL check of the lane rests 72 of 18,232 compare points,
  all in the delta unit's prefix sums, on 20,000 random cycles rather than a
  proof.

## Hand-off views

`make handoff` builds the views into `build/handoff/` from the routed top
of release 1.4.3:
the cluster's GDS with the lanes merged, its LEF abstract, Liberty at SS, TT
and FF, routed netlists and SPEF of both levels, the SDC of each mode, the
lane's abstract and timing views, and the generated tables of spare groups
(`vdec_lane.spares.rst`, `vdec_cluster.spares.rst`) and scan chains
(`vdec_cluster.scan_chains.rst`). `make check-views` compares each timing
model with its routed netlist. Each view, how it is made and how it was
checked, and what releases 1.2, 1.2.1, 1.3, 1.4, 1.4.1, 1.4.2 and 1.4.3
change for the chip, are listed in `doc/integration.rst`, sections 1.2 to
1.8 and 2.

## Documents

- `doc/specification.rst`: structure, sizes, clocking, floorplan and targets.
- `doc/interface.rst`: ports, formats, registers and ordering rules.
- `doc/design_review.rst`: plan review findings and the test or run that
  covers each.
- `doc/integration.rst`: notes for the chip integrator, hand-off views,
  lane-enable timing and power.
- `doc/release.rst`: release notes of 1.4.3, 1.4.2 (commit `133c4f7`), 1.4.1 (commit `8e102bd`), 1.4 (commit `8d708cc`), 1.3,
  1.2.1 (commit `e09645f`), 1.2 (commit `646c7ad`), 1.1 and 1.0.
- `runs/README.rst`: the table of layout runs, with a record of each; the
  ECO of 1.1 in `runs/eco_stalls.rst`, the revision 1.2 in
  `runs/revision_1_2.rst`, the metal-only ECO of 1.2.1 in
  `runs/eco_1_2_1.rst`, the speed grade of 1.3 in `runs/speed_grade_1_3.rst`,
  the clock and grid plan of 1.4 in `runs/clock_plan_1_4.rst`, the copy
  handshake of 1.4.1 in `runs/copy_abandon_1_4_1.rst`, the clock-slew
  repair of 1.4.2 in `runs/clock_slew_1_4_2.rst`, the late clock gates of
  1.4.3 in `runs/clock_gates_1_4_3.rst`.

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

While release 1.4.3's listed misses stand, `make` and `make signoff` end
with a failure after running every step: in `checks`, `clock-arrivals`,
which runs last, fails on the SRAM clock pins' leads and the windows that
`signoff/pending` names. Its cases and every other check pass.

The scripts, patches and sign-off configurations of the metal-only ECO of
release 1.2.1 and of the functional ECO of release 1.1 are kept in `eco/`,
outside the build, CI and sign-off; they run from a checkout of commit
`e09645f` (`make metal-eco` and its other targets) and of commit `87d1c1f`
(`eco/README.rst`). From release 1.3 the hold of `STALLS` is part of
`rtl/`.

`build/` is a working folder that is never committed. It may be a link to a
folder elsewhere.
