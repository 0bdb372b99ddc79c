#!/usr/bin/env python3
# ============================================================================
# register_spread.py : routed register skew against the tree's limit
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

SKEW_LIMIT = 30.0
NOT_REGISTERS = {"lane_clk", "bank_sram_gates", "bank_sram_pins", "queue_sram_gates", "queue_sram_pins",
                 "clock_gates", "ring_clock_gates", "ring_node", "ring_reset", "sram_pins"}


def main():
    parser = argparse.ArgumentParser(description="Spread of the registers of clk in a clock_arrivals record")
    parser.add_argument("records", nargs="+", help="level JSON files written by scripts/clock_arrivals.py")
    parser.add_argument("--plan", nargs="*", default=[], help="plan files whose windows are compared")
    arguments = parser.parse_args()

    widest = {}
    for path in arguments.plan:
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].split()
            if words:
                group, corner, low, high = words
                if group not in NOT_REGISTERS:
                    key = (Path(path).parent.name, corner)
                    low_seen, high_seen = widest.get(key, (1e9, -1e9))
                    widest[key] = (min(low_seen, float(low)), max(high_seen, float(high)))

    over = 0
    for path in arguments.records:
        record = json.loads(Path(path).read_text())
        for corner, figures in record["corners"].items():
            groups = {name: group for name, group in figures["groups"].items()
                      if name not in NOT_REGISTERS and group.get("timed")}
            low = min(groups.items(), key=lambda item: item[1]["min"])
            high = max(groups.items(), key=lambda item: item[1]["max"])
            spread = high[1]["max"] - low[1]["min"]
            over += corner == "SS" and spread > SKEW_LIMIT
            print(f"register_spread: {record['level']} {corner}: registers of clk from {low[1]['min']:.1f} ps "
                  f"({low[0]}) to {high[1]['max']:.1f} ps ({high[0]}), {spread:.1f} ps")
    for (level, corner), (low, high) in sorted(widest.items()):
        print(f"register_spread: the {level} plan's register windows at {corner} span {low:.0f} to {high:.0f} ps "
              f"({high - low:.0f} ps)")
    print(f"register_spread: {'FAIL' if over else 'PASS'}: {over} levels above the tree's {SKEW_LIMIT:.0f} ps at SS")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
