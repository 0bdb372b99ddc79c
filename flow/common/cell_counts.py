#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : cells, registers and threshold voltage shares
# ============================================================================

import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count(path):
    masters = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


def main():
    masters = count(sys.argv[1])
    cells = {name: number for name, number in masters.items()
             if "_ASAP7_75t_" in name and not SKIPPED.match(name)}
    macros = {name: number for name, number in masters.items()
              if name.startswith("fake")}
    total = sum(cells.values())
    flavours = collections.Counter()
    for name, number in cells.items():
        flavours[FLAVOURS[name.rsplit("_", 1)[1]]] += number
    registers = sum(number for name, number in cells.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(number for name, number in cells.items() if name.startswith("ICG"))

    print(f"{'standard cells':<16} {total:>8}")
    print(f"{'registers':<16} {registers:>8}")
    print(f"{'clock gates':<16} {gates:>8}")
    for flavour in ("RVT", "LVT", "SLVT"):
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"{flavour:<16} {flavours[flavour]:>8}  {share:5.1f} %")
    for name, number in sorted(macros.items()):
        print(f"{name:<16} {number:>8}")


if __name__ == "__main__":
    main()
