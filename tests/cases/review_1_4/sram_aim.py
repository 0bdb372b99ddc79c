#!/usr/bin/env python3
# ============================================================================
# sram_aim.py : SRAM clock pins against the registers that write them
# ============================================================================

import argparse
import json
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# Lead of each SRAM group over its writers at SS (ps), and the allowance of
# the move up the tree
AIMS = {
    "top":  [("bank_sram_pins", ["bank_write_stage"], 40.0), ("queue_sram_pins", ["desc_queue"], 40.0)],
    "lane": [("sram_pins", None, 30.0)],
}
ALLOWANCE = 10.0


def arrivals(level, database, views, out):
    command = [sys.executable, str(ROOT / "scripts/clock_arrivals.py"), "--level", level, "--database", database,
               "--plan", str(ROOT / f"flow/{'cluster' if level == 'top' else 'lane'}/clock_plan.txt"),
               "--out", str(out)]
    if level == "top":
        command += ["--lane-views", views]
    status = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    verdict = [line for line in status.stdout.splitlines() if line.startswith("clock_arrivals:")]
    if not verdict or not (out / f"{level}.json").is_file():
        raise SystemExit(f"sram_aim: the arrival check gave no result for {level}\n{status.stdout[-2000:]}")
    return verdict[0], json.loads((out / f"{level}.json").read_text())


def main():
    parser = argparse.ArgumentParser(description="SRAM clock pins against their writers, routed levels")
    parser.add_argument("--top", default="build/cluster/results/asap7/vdec_cluster/base/6_final.odb")
    parser.add_argument("--lane", default="build/lane/results/asap7/vdec_lane/base/6_final.odb")
    parser.add_argument("--views", default="build/lane/views")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    missed = 0
    for level, database in (("top", arguments.top), ("lane", arguments.lane)):
        verdict, record = arrivals(level, database, arguments.views, Path(arguments.out))
        print(f"{level}: {verdict}")
        groups = record["corners"]["SS"]["groups"]
        for sram_group, writers, lead in AIMS[level]:
            if writers is None:
                registers = [name for name, figures in groups.items() if name not in ("clock_gates", "sram_pins")]
            else:
                registers = writers
            total = sum(groups[name]["timed"] for name in registers)
            mean = sum(groups[name]["mean"] * groups[name]["timed"] for name in registers) / total
            pins = groups[sram_group]
            got = mean - pins["mean"]
            worst = mean - pins["max"]
            ok = worst >= lead - ALLOWANCE
            missed += not ok
            print(f"{level}: {sram_group:<16} pins {pins['min']:.1f} to {pins['max']:.1f} ps, writers' mean "
                  f"{mean:.1f} ps: lead {got:+.1f} ps on the mean, {worst:+.1f} ps at the latest pin, "
                  f"aim {lead:.0f} ps: {'met' if ok else 'MISSED'}")

    print(f"sram_aim: {'FAIL' if missed else 'PASS'}: {missed} SRAM groups miss their lead")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
