#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in the final netlists
# ============================================================================

import argparse
import re
import sys

from gated_flops import Design, NetlistError, check_cells, read_lef, read_netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Spacers (fill and decap) and taps carry no logic and would dilute the share
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def count_level(paths, top, lefs, boxes):
    library = read_lef(lefs)
    design = Design(read_netlist(paths), top, boxes)
    check_cells(design, library)
    counts = {}
    for cell, name, pins in design.cells:
        if cell in design.boxes:
            continue
        kind = library[cell]["class"]
        if kind.startswith("BLOCK") or kind in PHYSICAL or kind.startswith("ENDCAP"):
            continue
        match = FLAVOUR.search(cell)
        if not match:
            raise NetlistError("cell %s (%s) has no threshold flavour in its name" % (cell, name))
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells")
    parser.add_argument("--lane", nargs="+", required=True, help="lane netlist files")
    parser.add_argument("--top", nargs="+", required=True, help="top netlist files")
    parser.add_argument("--lane-module", default="vdec_lane")
    parser.add_argument("--top-module", default="vdec_cluster")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--maximum", type=float, default=32.0, help="percent")
    options = parser.parse_args()

    try:
        levels = [
            ("lane", options.lanes, count_level(options.lane, options.lane_module, options.lef, ())),
            ("top", 1, count_level(options.top, options.top_module, options.lef, (options.lane_module,))),
        ]
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print("slvt_share: FAIL: cannot read the netlists: %s" % error)
        return 1

    # Figures
    failed = False
    cluster = {}
    print("%-8s %6s %8s %8s %8s %8s %8s" % ("level", "count", "cells", "RVT", "LVT", "SLVT", "share"))
    for level, count, counts in levels:
        total = sum(counts.values())
        if total == 0:
            print("slvt_share: FAIL: the %s netlist has no standard cells" % level)
            return 1
        share = 100.0 * counts.get("SL", 0) / total
        failed |= share > options.maximum
        for flavour, number in counts.items():
            cluster[flavour] = cluster.get(flavour, 0) + count * number
        print("%-8s %6d %8d %8d %8d %8d %7.2f%%" % (level, count, total, counts.get("R", 0),
                                                   counts.get("L", 0), counts.get("SL", 0), share))
    total = sum(cluster.values())
    share = 100.0 * cluster.get("SL", 0) / total
    failed |= share > options.maximum
    print("%-8s %6s %8d %8d %8d %8d %7.2f%%" % ("cluster", "", total, cluster.get("R", 0),
                                               cluster.get("L", 0), cluster.get("SL", 0), share))

    verdict = "FAIL" if failed else "PASS"
    print("slvt_share: %s: cluster %.2f%%, limit %.0f%% per level and cluster" % (verdict, share, options.maximum))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
