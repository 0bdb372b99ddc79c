# Gometra-VDEC

Gometra-VDEC is a packed repeated-field varint decoder cluster for a
training-input offload chip, implemented in ASAP7 at 1.0625 GHz. It takes
serialized list segments on a 512-bit AXI4-Stream from the record reader,
decodes int64, zigzag, zigzag-delta and fixed-width fields in four hardened
lane partitions (`vdec_lane`, six SRAMs each), and sends rows of eight 64-bit
tensor values on a 512-bit AXI4-Stream to the tensor writer. The top
(`vdec_cluster`) holds the distributor, the descriptor queue, the drain
engines, eight tensor banks and the configuration ring node: 33 SRAMs and
about 133,000 cells at synthesis in all.

![Routed cluster top, lanes as abstracts](runs/cluster_routed.png)

The main branch holds revision 1.2, in progress, which lays out both levels
again with the function of release 1.1 (`runs/revision_1_2.rst`). Its lane
is signed off (SIGNOFF PASS, 29 checks, setup +55.9 ps at SS, 681 hold
buffers against 2,649). Its top is not: sign-off fails `frozen` (the flow
placed the top's pins again, away from the 1.1 abstract) and `clocks`
(a 120 ps clock slew at six drain flops), and its setup of +15.4 ps at SS is
below the +26.7 ps that the revision must keep. The cluster holds 9,208 hold
buffers against 16,786 at 1.1 and a goal of 8,400. These items are listed
in `signoff/pending`. Its RTL in `rtl/` includes the status
register `STALLS` (ring address 0x1D), which counts the cycles in which the
tensor writer holds the output back. The top on the main branch is not
signed off until it has been laid out again. The signed-off releases are 1.1
(commit `87d1c1f`) and 1.0 (commit `9a7e204`), and `doc/release.rst`
describes each and how to build it.

Release 1.1 brought `STALLS` into the routed top of release 1.0 by an ECO
(`runs/eco_stalls.rst`). Under the release bars `signoff run` gave
**SIGNOFF PASS** for `vdec_lane` (28 checks) and for the ECO'd top,
`vdec_cluster_eco` (32 checks), with the figures recorded in
`runs/signoff.csv`. A fresh clone of commit `87d1c1f` passed `make
SIGNOFF_ARGS=--release` at both levels in 47 minutes, and one of `9a7e204`
in 41 minutes (`runs/README.rst`, section 4).

## Targets and results

The figures below were measured on release 1.1 and are not those of the
main branch. They are from the sign-off runs of both levels (`make signoff`:
the lane and the ECO'd top) and the project's own checks on the same routed
netlists (`make structure-eco`, `make checks-eco`), on the layout of release
1.1: run M of the top (`runs/cluster_route.rst`, section 6) with the ECO of
run X8 (`runs/eco_stalls.rst`). The lane's layout is that of its run 12. The
ECO targets and the configuration `vdec_cluster_eco` named here exist at
commit `87d1c1f`. On the main branch the own checks run as `make
structure-final` and `make checks`, without the ECO's comparison of the
abstract with that of 1.0.

| Target | Result | Run |
|---|---|---|
| Full-load throughput, 64 input bytes per cycle | 64.000 bytes per cycle | bench `workload`, sign-off `goals` |
| Lane size, about 25,000 cells | 25,935 cells synthesized (`VALUES_PER_CYCLE` = 6) | `make synth-lane`, sign-off `size` |
| Top's own logic, 29,433 cells at 1.0 (corrected from the 14,000 estimate) | 29,410 cells synthesized from the patched RTL of 1.1; 1.0 by unit in the specification, section 5 | sign-off `size`, `scripts/unit_counts.py` |
| Setup closed at SS, 941 ps, both modes | lane +43.8 ps, top +31.7 ps (func); scan shift +4.57 ns | sign-off `slack` |
| Hold closed at SS, TT and FF | lane +5.4 ps, top +3.8 ps (worst, FF) | sign-off `slack` |
| Flat timing across the hierarchy | registers +30.6 ps at SS and +1.9 ps at FF; ports +43.4 ps and +5.1 ps | `make checks-eco` |
| Static IR drop under 3% per rail at 1.25 times full-load power | (1.81% top + 0.26% lane) x 1.25 = 2.59%; each level within its share, 2.0% top and 0.4% lane at full load | sign-off `ir` at both levels |
| Idle standard-cell power at most 15% of full load | 2.8% | `make checks-eco` |
| One lane busy at most 40% of full load | 25.9% (cells alone 26.1%) | `make checks-eco` |
| No SRAM enable in idle; one lane: only its own and the top's | none in idle; lane 0 and top only | `make checks-eco` |
| At least 90% of flops behind clock gates | 99.57% over the cluster | `make structure-eco` |
| SLVT at most 32% of cells | 9.90% over the cluster | `make structure-eco` |
| Lane utilization 54%, channels at most 10 um | lane 53.6% routed; channels 2.1 to 6.1 um | sign-off `placement`, `make check-cluster-floorplan` |
| Outlines fixed at RTL freeze | lane 16,289 um2 (limit 16,290), top 121,510 um2 (limit 121,520) | sign-off `goals` |
| Scan chains shift end to end | 21 chains, 501 to 3,440 flops | `make structure-eco` |
| No control output unknown after reset | none, RTL and gate level | `make structure-eco` |
| DRC and LVS clean | 0 violations, connectivity traced, both levels | sign-off `drc`, `lvs` |
| Full-load power | 172.2 mW for the cluster, each lane 26.2 mW (macros estimated) | sign-off `power` |
| Bench: coverage and mutants (85% of all, 70% of control) | lines 100%, branches 100% (lane) and 99.8% (top); by the design's own bench alone, mutants 93.3% and 95% (lane) and 90% and 90% (top) | sign-off `coverage`, `mutants` |
| ECO of 1.1 within its goals: at most 710 cells added, 330 removed, none moved | 584 added, 298 removed, 0 moved, 0 resized; ports, pins, outline and clock tree kept | sign-off `frozen`, `goals` of `vdec_cluster_eco` |

Die areas: lane 127.548 x 127.710 um, top 758.916 x 160.110 um, as derived
in the specification's floorplan section.

## Closed and open

Closed in release 1.1: the `STALLS` register, reviewed before its patch
was written (`doc/design_review.rst`, section 4), tested by the new bench run
`stalls` and its check in every status read, and brought into the routed 1.0
top by a scripted ECO that keeps the 1.0 ports, pins, outline, placement and
clock tree, with the top's setup and hold at SS and FF, IR drop and power
ratios as at 1.0 (`runs/eco_stalls.rst`, section 5). Closed in release 1.0:
both levels' sign-off; the top's hold buffers, from 15,513 to 6,188 (0.44 a
register, against the lane's 0.38), at their causes
(`runs/cluster_route.rst`, section 6); flat timing judges port paths against
the top's own reference; five of the eight mutants that the bench missed are
caught.

Open:

- Three mutants survive the bench. Their tests stay in as listed misses,
  since no port shows them (`doc/design_review.rst`, section 3).
- About 2,475 hold buffers sit on the input ports, because port paths take
  no credit for a shared clock path on a tree whose length the lanes'
  insertion delay sets. They fall only with a shorter lane tree or a hold
  budget at the ports from the chip.
- The tensor banks use 16 of their 256 addresses (a queue of 32 rows, set by
  the rows' metadata flops). At full load the output can stall about 40
  cycles before the drains stop and about 615 before `s_axis_tready` falls;
  these figures are derived, not measured (specification, section 3.4).
- SRAM power in the power figures and ratios is an estimate from the
  macros' access rates, since their Liberty is typical only.

## Hand-off views

`make handoff` builds the views into `build/handoff/` from the routed top:
the cluster's GDS with the lanes merged, its LEF abstract, Liberty at SS, TT
and FF, routed netlists and SPEF of both levels, the SDC of each mode, and
the lane's abstract and timing views. `make check-views` compares each timing
model with its routed netlist. The views of release 1.1 come from the ECO'd
top at commit `87d1c1f`, where `make check-abstract-eco` showed that the
abstract equals that of 1.0. Each view, how it is made and how it was checked
are listed in `doc/integration.rst`, sections 1.1 and 2.

## Documents

- `doc/specification.rst`: structure, sizes, clocking, floorplan and targets.
- `doc/interface.rst`: ports, formats, registers and ordering rules.
- `doc/design_review.rst`: plan review findings and the test or run that
  covers each.
- `doc/integration.rst`: notes for the chip integrator, hand-off views,
  lane-enable timing and power.
- `doc/release.rst`: release notes of 1.1 and 1.0.
- `runs/README.rst`: the table of layout runs, with a record of each; the
  ECO of 1.1 in `runs/eco_stalls.rst`.

## Building and testing

The tools and which one runs each step are listed in `tools/README.rst`:
synthesis, place and route, simulation and equivalence, and KLayout for the
GDS merge and pictures. Sign-off is the installed `signoff` command, which is
a required tool; the project holds only its configuration (`signoff/`).

| Command | Result |
|---|---|
| `make ci` | the test command: reference model, bench, coverage and mutants at both levels, the lane through placement with its checks and equivalence, early sign-off of both levels, and the project's own checks on their good and bad cases |
| `make` | both levels to GDS from `rtl/`, the hand-off views, the sign-off runs of the lane and the top and the project's own checks |
| `make signoff SIGNOFF_ARGS=--release` | the same sign-off under the release bars |
| `make signoff-cluster` | the sign-off run of the top |
| `make place-lane`, `make place-cluster` | each level through placement |
| `make handoff` | the hand-off views into `build/handoff/` |
| `make hold-classes-cluster` | the top's hold buffers by path class |

The ECO targets of release 1.1 (`make eco-source`, `functional-eco`,
`final-eco`, `gds-eco`, `signoff-eco`, `structure-eco`, `checks-eco` and
`check-abstract-eco`) exist only at commit `87d1c1f`.

`build/` is a working folder that is never committed. It may be a link to a
folder elsewhere.
