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

Release 1.2.1 holds the status register `STALLS` (ring address 0x1D),
which counts the cycles in which the tensor writer holds the output back, at
65,535 until a core reset, where release 1.2 wraps it modulo 65,536. It is a
metal-only ECO on the routed top of release 1.2: the patch
`eco/stalls_hold.patch` is mapped onto 7 spare cells of the top and only the
19 nets it touches are routed again, so the masks V1, M2, V2, M3, V3 and M4
of the top are new and every other layer, each lane's GDS, the ports, pins,
outline and clock tree are those of 1.2 (`runs/eco_1_2_1.rst`). Under the
release bars `signoff run` gave **SIGNOFF PASS** for `vdec_lane` and for the
ECO'd top, `vdec_cluster_eco` (30 and 32 checks in the main checkout), with the figures recorded
in `runs/signoff.csv`. Release 1.2.1 is commit `e09645f` (tag `v1.2.1`); a fresh clone passed `make SIGNOFF_ARGS=--release` and `.ci/run` (`doc/release.rst`).

Release 1.2, commit `646c7ad`, is a base-layer revision of both levels with
the function of release 1.1, laid out again to cut the hold buffers and
clock latency, balance the scan chains and add the spare cells
(`runs/revision_1_2.rst`). Its sign-off under the release bars gave
`vdec_lane` 30 passed checks and `vdec_cluster` 32 in the main checkout,
where `lock` compares the locked files, and 29 and 31 in a fresh clone,
where `lock` has no locked copy beside it and is not applicable
(`runs/README.rst`, sections 5 and 5.1). The earlier releases are 1.1
(commit `87d1c1f`) and 1.0 (commit `9a7e204`); `doc/release.rst` describes
each release and how to build it.

## Targets and results

The figures below are those of release 1.2.1: the sign-off runs of the lane
and the ECO'd top (`make signoff-lane signoff-eco`) and the project's own
checks on the same routed netlists (`make structure-eco checks-eco
masks-eco`), on lane run L2 and the ECO of top run G1 (`runs/eco_1_2_1.rst`).
Where release 1.2.1 equals release 1.2, the figure is marked as such.

| Target | Result | Run |
|---|---|---|
| Full-load throughput, 64 input bytes per cycle | 64.000 bytes per cycle | bench `workload`, sign-off `goals` |
| Lane size, about 25,000 cells | 25,929 cells (`VALUES_PER_CYCLE` = 6) | sign-off `size` |
| Top's own logic, 29,433 cells at 1.0 (corrected from the 14,000 estimate) | 29,331 cells; 1.0 by unit in the specification, section 5 | sign-off `size`, `scripts/unit_counts.py` |
| Setup closed at SS, 941 ps, both modes; 1.2.1 keeps 1.2's less 5 ps (top +36.0 ps) | lane +55.9 ps, top +41.0 ps (func), as at 1.2; scan shift +4.70 ns | sign-off `slack` |
| Hold closed at SS, TT and FF | lane +4.3 ps, top +27.8, +19.4 and +5.1 ps, as at 1.2 | sign-off `slack` |
| Path from `m_axis_tready` keeps its 1.2 slack | +207.7 ps at TT (1.2: +208.1), +107.6 ps in flat timing at SS (1.2: +106.2) | sign-off `slack`, `make checks-eco` |
| `STALLS` held at 65,535, made in metal only | 7 spare cells, 19 nets rerouted, 0 cells added, removed, moved or resized; masks V1, M2, V2, M3, V3, M4 of the top | sign-off `frozen`, `goals`, `equiv`; `make masks-eco` |
| Flat timing across the hierarchy | registers +40.7 ps at SS and +3.5 ps at FF; ports +107.6 ps and +7.4 ps (1.2: +106.2 ps and +7.4 ps) | `make checks-eco` |
| Static IR drop under 3% per rail at 1.25 times full-load power | (1.58% top + 0.26% lane) x 1.25 = 2.30%; each level within its share, 2.0% top and 0.4% lane at full load | sign-off `ir` at both levels |
| Idle standard-cell power at most 15% of full load | 3.0% | `make checks-eco` |
| One lane busy at most 40% of full load | 26.2% (cells alone 26.6%) | `make checks-eco` |
| No SRAM enable in idle; one lane: only its own and the top's | none in idle; lane 0 and top only | `make checks-eco` |
| At least 90% of flops behind clock gates | 99.57% over the cluster | `make structure-eco` |
| SLVT at most 32% of cells | 12.17% over the cluster | `make structure-eco` |
| Lane utilization 54%, channels at most 10 um | lane 52.6% routed with its spares; channels 2.1 to 6.1 um | sign-off `placement`, `make check-cluster-floorplan` |
| Outlines fixed at RTL freeze, abstract kept | lane 16,289 um2 (limit 16,290), top 121,510 um2 (limit 121,520); ports, pins, pin order, outline and clock tree of the top as at 1.2, abstract byte for byte that of 1.2 | sign-off `goals`, `frozen`; `make check-abstract-eco` |
| Hold buffers at most 8,400 in the cluster | 8,210: lanes 4 x 681, top 5,486 (1.1: 16,786) | `make hold-classes-lane hold-classes-cluster` |
| Scan chains shift end to end, longest core-clock chain at most 1.1 times the mean | 21 chains; core-clock chains 1,845 or 1,846 flops (1.000 of the mean), ring chain 501, as at 1.2 | `make structure-eco` |
| Spare cells within 30 um of every standard-cell point | lane 15 groups (23.2 um at most), top 59 groups (26.3 um); after the ECO, free cells of every kind within 34.2 um, the AOI21 within 50.4 um | `make structure-eco` |
| No control output unknown after reset | none, patched RTL and gate level | `make structure-eco` |
| DRC and LVS clean | 0 violations, connectivity traced, both levels | sign-off `drc`, `lvs` |
| Full-load power | 170.8 mW for the cluster, each lane 25.4 mW (macros estimated) | sign-off `power` |
| Bench: coverage and mutants (85% of all, 70% of control) | lines 100%, branches 100% (lane) and 99.8% (top); by the design's own bench alone, mutants 93.3% and 95% (lane) and 86.7% and 90% (ECO'd top) | sign-off `coverage`, `mutants` |

Die areas: lane 127.548 x 127.710 um, top 758.916 x 160.110 um, as derived
in the specification's floorplan section.

## Closed and open

Closed in release 1.2.1 (`runs/eco_1_2_1.rst`): `STALLS` holds at 65,535,
made in metal from the spare cells with the slack of the path from
`m_axis_tready` kept; it was reviewed with failing cases
(`doc/design_review.rst`, section 6). Closed in release 1.2
(`runs/revision_1_2.rst`): the hold buffers, from
16,786 to 8,210 in the cluster, at their causes (an SLVT lane tree, lane
scan chains by clock gate, delay cells, the ECO's removal of buffers that no
path needs, and the SRAMs' clock gates moved up the top's tree); balanced
scan chains (1,845 or 1,846 flops on every core-clock chain, shift per load
at 100 MHz 18.46 us against 34.40 us); spare cell groups at both levels, with
their table in the hand-off; the 1.1 abstract kept and checked by sign-off's
`frozen`. It was reviewed before the first layout run
(`doc/design_review.rst`, section 5). Closed in release 1.1: the `STALLS`
register, brought into the routed 1.0 top by a scripted ECO
(`runs/eco_stalls.rst`). Closed in release 1.0: both levels' sign-off; flat
timing judges port paths against the top's own reference.

Open:

- Mutants that the bench misses stay in as listed misses, since no port
  shows them (`doc/design_review.rst`, section 3). At the 1.2 sign-off the
  top's bench missed 2 of its 20 control mutants and the lane's 1 of 30.
- The tensor banks' write data keeps 2,164 of the top's hold buffers and the
  input ports 1,872, since the SRAMs' typical-only views ask 50 ps of hold at
  every corner and the interface gives no hold budget at the ports.
- The tensor banks use 16 of their 256 addresses (a queue of 32 rows, set by
  the rows' metadata flops). At full load the output can stall about 40
  cycles before the drains stop and about 615 before `s_axis_tready` falls;
  these figures are derived, not measured (specification, section 3.4).
- SRAM power in the power figures and ratios is an estimate from the
  macros' access rates, since their Liberty is typical only.
- Clock-gate pins in the drain engines' trees reach 91 to 108 ps of slew at
  TT on some layouts (run record of release 1.2, section 4.3). This lies
  within the cells' Liberty tables, and sign-off bounds the slew of register
  pins only, so no check judges it.
- The ECO's own goal on rerouted nets is met at its bound (19 of at most
  19), and the spare groups 38 and 39 beside the stall counter are partly
  used, so a later fix there reaches free AOI21 cells up to 50.4 um away.

## Hand-off views

`make handoff` builds the views into `build/handoff/` from the ECO'd top of
release 1.2.1:
the cluster's GDS with the lanes merged, its LEF abstract, Liberty at SS, TT
and FF, routed netlists and SPEF of both levels, the SDC of each mode, the
lane's abstract and timing views, and the generated tables of spare groups
(`vdec_lane.spares.rst`, `vdec_cluster.spares.rst`) and scan chains
(`vdec_cluster.scan_chains.rst`). `make check-views` compares each timing
model with its routed netlist. Each view, how it is made and how it was
checked, and what releases 1.2 and 1.2.1 change for the chip, are listed in
`doc/integration.rst`, sections 1.2, 1.3 and 2.

## Documents

- `doc/specification.rst`: structure, sizes, clocking, floorplan and targets.
- `doc/interface.rst`: ports, formats, registers and ordering rules.
- `doc/design_review.rst`: plan review findings and the test or run that
  covers each.
- `doc/integration.rst`: notes for the chip integrator, hand-off views,
  lane-enable timing and power.
- `doc/release.rst`: release notes of 1.2.1, 1.2 (commit `646c7ad`), 1.1
  and 1.0.
- `runs/README.rst`: the table of layout runs, with a record of each; the
  ECO of 1.1 in `runs/eco_stalls.rst`, the revision 1.2 in
  `runs/revision_1_2.rst`, the metal-only ECO of 1.2.1 in
  `runs/eco_1_2_1.rst`.

## Building and testing

The tools and which one runs each step are listed in `tools/README.rst`:
synthesis, place and route, simulation and equivalence, and KLayout for the
GDS merge and pictures. Sign-off is the installed `signoff` command, which is
a required tool; the project holds only its configuration (`signoff/`).

| Command | Result |
|---|---|
| `make ci` | the test command: reference model, bench, coverage and mutants at both levels, the hand-made mutants of `tests/cases/mutants`, the lane through placement with its checks and equivalence, early sign-off of both levels, and the project's own checks on their good and bad cases |
| `make` | both levels to GDS from `rtl/`, the hand-off views, the sign-off runs of the lane and the top and the project's own checks |
| `make signoff SIGNOFF_ARGS=--release` | the same sign-off under the release bars |
| `make signoff-lane`, `make signoff-cluster` | the sign-off run of each level |
| `make structure-final checks` | the own checks on the routed netlists of both levels |
| `make place-lane`, `make place-cluster` | each level through placement |
| `make handoff` | the hand-off views into `build/handoff/` |
| `make hold-classes-lane`, `make hold-classes-cluster` | each level's hold buffers by path class |

The metal-only ECO of release 1.2.1 (`make metal-eco` and its other
targets) exists only at commit `e09645f`, and the ECO targets of release
1.1 only at commit `87d1c1f`. From release 1.3 the hold of `STALLS` is part
of `rtl/`.

`build/` is a working folder that is never committed. It may be a link to a
folder elsewhere.
