# Gometra-VDEC

Gometra-VDEC is a packed repeated-field varint decoder cluster for a
training-input offload chip, implemented in ASAP7 at 1.0625 GHz. It takes
serialized list segments on a 512-bit AXI4-Stream from the record reader,
decodes int64, zigzag, zigzag-delta and fixed-width fields in four hardened
lane partitions (`vdec_lane`, six SRAMs each), and sends rows of eight 64-bit
tensor values on a 512-bit AXI4-Stream to the tensor writer. The top
(`vdec_cluster`) holds the distributor, the descriptor queue, the drain
engines, eight tensor banks and the configuration ring node: 33 SRAMs in all.

![Routed cluster](runs/cluster_routed.png)

Both levels are signed off: `signoff run` gives **SIGNOFF PASS** for
`vdec_lane` (28 checks) and for `vdec_cluster` (29 checks) on the layout
built from commit `f7d34c3` (the lane's inputs are unchanged since its run
at `43a6496`), with the figures recorded in
`runs/signoff.csv`. The RTL is frozen at commit `72ba974`. What stays open
is listed in `signoff/pending` and under "Open items" below.

## Targets and results

Figures are from the sign-off runs of both levels (`make signoff`) and the
project's own checks on the same routed netlists (`make structure-final`,
`make checks`), all on the layout of commit `f7d34c3`.

| Target | Result | Run |
|---|---|---|
| Full-load throughput, 64 input bytes per cycle | 64.000 bytes per cycle | bench `workload`, both sign-off runs |
| Lane size, about 25,000 cells | 25,935 cells synthesized (`VALUES_PER_CYCLE` = 6) | `runs/size_parameter.rst` |
| Top's own logic, about 14,000 cells | 29,433 cells synthesized, about twice the estimate (open item) | sign-off `size`, `runs/size_parameter.rst` |
| Setup closed at SS, 941 ps, both modes | lane +43.8 ps, top +7.3 ps (func); scan shift +4.5 ns | sign-off `slack`, `runs/lane_route.rst`, `runs/cluster_route.rst` |
| Hold closed at SS, TT and FF | lane +5.4 ps, top +3.4 ps (worst, FF) | sign-off `slack` |
| Flat timing across the hierarchy | register paths: +13.5 ps setup at SS, +3.4 ps hold at FF | `make check-flat-timing` |
| Static IR drop, 2.0% top and 0.4% lane | top 1.62%, lane 0.26% | sign-off `ir` |
| Idle standard-cell power at most 15% of full load | 3.3% | `make check-power` |
| One lane busy at most 40% of full load | 25.8% (cells alone 26.0%) | `make check-power` |
| No SRAM enable in idle; one lane: only its own and the top's | none in idle; lane 0 and top only | `make check-sram-enables` |
| At least 90% of flops behind clock gates | 99.57% over the cluster | `make structure-final` |
| SLVT at most 32% of cells | 9.67% over the cluster (top 17.6%, lane 5.7%) | `make structure-final` |
| Lane utilization 54%, channels at most 10 um | lane 53.6% routed; channels 2.1 to 6.1 um | sign-off `placement`, `make check-cluster-floorplan` |
| Scan chains shift end to end | 21 chains, 469 to 3,407 flops | `make structure-final` |
| No control output unknown after reset | none, RTL and gate level | `make structure-final` |
| DRC and LVS clean | 0 violations, connectivity traced, both levels | sign-off `drc`, `lvs` |
| Full-load power | top 175.2 mW with each lane at 26.2 mW | sign-off `power` |

Die areas: lane 127.548 x 127.710 um (16,289 um2), top 758.916 x 160.110 um
(121,510 um2), as derived in the specification's floorplan section.

## Open items

- The top's own logic is 29,433 cells at synthesis (29,354 logic cells by
  sign-off's count), about twice the plan's estimate of 14,000. The
  specification's limits set 28,000 for it, and sign-off's `size` check,
  which allows half as much again, passes. The first synthesis gave 47,112
  cells (`runs/size_parameter.rst`).
- Flat timing reads a hold slack of -23.3 ps at FF on port paths, because
  the port budgets count from the mean clock arrival, which a flat session
  takes over the lanes' registers too. Sign-off judges the ports on the
  top's own view and passes them; the row `flat_port_hold` in
  `signoff/pending` keeps it in view.
- Eight mutants survive the bench at one level or the other; they are listed
  with the test each needs in `doc/design_review.rst`, section 3.
- SRAM power in the project's power ratios is an estimate from the
  macros' access rates, since their Liberty is typical only.

## Documents

- `doc/specification.rst`: structure, sizes, clocking, floorplan and targets.
- `doc/interface.rst`: ports, formats, registers and ordering rules.
- `doc/design_review.rst`: plan review findings and the test or run that
  covers each.
- `doc/integration.rst`: notes for the chip integrator, hand-off views and
  lane-enable timing.
- `runs/README.rst`: the table of layout runs, with a record of each.

## Building and testing

The tools and which one runs each step are listed in `tools/README.rst`.
Sign-off is the installed `signoff` command, which is a required tool; the
project holds only its configuration (`signoff/`).

| Command | Result |
|---|---|
| `make ci` | the test command: reference model, bench and mutants at both levels, the lane through placement with its checks and equivalence, early sign-off of both levels, and the project's own checks on their good and bad cases |
| `make place-lane`, `make place-cluster` | each level through placement |
| `make signoff` | every level to GDS, including the top's ECO stage, and its full sign-off run, with the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC into `build/handoff/` |

`build/` is a working folder that is never committed. It may be a link to a
folder elsewhere.
