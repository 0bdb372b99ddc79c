#!/usr/bin/env python3
# ============================================================================
# make_activity.py : net activity of the small cluster's cases
# ============================================================================

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent.parent / "scripts"))
from activity import expression_bits, parse_netlists, saif_escape  # noqa: E402

PERIOD_PS = 8000
DURATION_PS = 8_000_000
CYCLES = DURATION_PS // PERIOD_PS

# Busy lanes and the top's SRAM enable share of each case
CASES = {
    "workload":   {"lanes": {0, 1, 2, 3}, "top_enable": 0.5},
    "one_lane":   {"lanes": {0},          "top_enable": 0.125},
    "idle":       {"lanes": set(),        "top_enable": 0.0},
    "idle_stray": {"lanes": {2},          "top_enable": 0.0},
}


def net_names(module):
    names = []
    for name, width in module.ranges.items():
        names += expression_bits(module, [name]) if width else [name]
    return names


def entry(name, high, toggles):
    low = DURATION_PS - high
    return f"({saif_escape(name)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))"


def toggling(name, busy, top_enable):
    if name in ("clk",):
        return DURATION_PS // 2, 2 * CYCLES
    if name == "scan_en" or name.startswith("lane_enable") and not busy:
        return 0, 0
    if name == "top_enable":
        return round(DURATION_PS * top_enable), 2 * round(CYCLES * top_enable / 2)
    if name == "gated_clk":
        return (DURATION_PS // 2, 2 * CYCLES) if busy else (0, 0)
    if name == "bank_enable":
        return (DURATION_PS // 2, CYCLES // 2) if busy else (0, 0)
    return (DURATION_PS // 2, CYCLES // 2) if busy else (0, 0)


def write_case(name, case, modules, folder):
    top, lane = modules["vdec_cluster"], modules["vdec_lane"]
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {DURATION_PS})",
             "(INSTANCE vdec_tb", "(INSTANCE dut", "(NET"]
    for net in net_names(top):
        busy = bool(case["lanes"]) or net == "clk"
        if net.startswith(("lane_enable[", "lane_clk_en[", "lane_out[", "data_out[")):
            busy = int(net.split("[")[1].rstrip("]")) in case["lanes"]
        lines.append(entry(net, *toggling(net, busy, case["top_enable"])))
    lines.append(")")
    for cell, instance, pins in top.instances:
        if cell != "vdec_lane":
            continue
        number = int(instance.split("[")[1].split("]")[0])
        busy = number in case["lanes"]
        lines += [f"(INSTANCE {saif_escape(instance)}", "(NET"]
        lines += [entry(net, *toggling(net, busy or net == "clk", 0.0)) for net in net_names(lane)]
        lines += [")", ")"]
    lines += [")", ")", ")"]
    (folder / f"{name}.saif").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Net activity of the small cluster's cases")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    modules = parse_netlists([HERE / "lane.v", HERE / "top.v"])
    for name, case in CASES.items():
        write_case(name, case, modules, folder)
    print(f"{len(CASES)} cases in {folder}, window {DURATION_PS / 1000:.0f} ns at {PERIOD_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
