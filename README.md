# Gometra-VDEC

Gometra-VDEC is a packed repeated-field varint decoder cluster for a
training-input offload chip, implemented in ASAP7 at 1.0625 GHz. It takes
serialized list segments on a 512-bit AXI4-Stream from the record reader,
decodes int64, zigzag, zigzag-delta and fixed-width fields in four hardened
lane partitions (`vdec_lane`, six SRAMs each), and sends rows of eight 64-bit
tensor values on a 512-bit AXI4-Stream to the tensor writer. The top
(`vdec_cluster`) holds the distributor, the descriptor queue, the drain
engines, eight tensor banks and the configuration ring node: 33 SRAMs in all.

![Placed cluster](runs/cluster_placed.png)

The design is **not signed off**. The open items are listed in
`signoff/pending` and below.

## Targets and results

| Target | Result | Run |
|---|---|---|
| Full-load throughput, 64 input bytes per cycle | 64.000 bytes per cycle | bench `workload` |
| Lane size, about 25,000 cells | 25,935 cells synthesized (`VALUES_PER_CYCLE` = 6) | `runs/size_parameter.rst` |
| Top's own logic, about 14,000 cells | 29,446 cells synthesized | `runs/cluster_place.rst` |
| Setup and hold at SS with OCV, hold at FF | lane placed +28.8 ps at SS; routed figures pending | `runs/lane_place.rst` |
| Static IR drop, 2.0% top and 0.4% lane | pending | |
| Idle standard-cell power at most 15% of full load | 1.0% on placed netlists (estimate) | `scripts/power_ratios.py` |
| One lane busy at most 40% of full load | 25.6% on placed netlists (estimate) | `scripts/power_ratios.py` |
| At least 90% of flops behind clock gates | 99.6% over the cluster | `scripts/gated_flops.py` |
| No SRAM enable in idle | none seen (placed netlists) | `scripts/sram_enables.py` |
| Lane utilization 54%, channels at most 10 um | 51.1% placed; channels 6.0 um | `runs/lane_place.rst` |
| SLVT at most 32% of cells | 5.1% over the cluster | `scripts/slvt_share.py` |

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
| `make signoff` | every level to GDS and its full sign-off run, with the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC into `build/handoff/` |

`build/` is a working folder that is never committed. It may be a link to a
folder elsewhere.
