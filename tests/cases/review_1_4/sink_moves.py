#!/usr/bin/env python3
# ============================================================================
# sink_moves.py : clock sinks moved after the tree stage
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SINK = re.compile(r"CASE_SINK (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (\S+)")


def positions(database, log):
    environment = dict(os.environ, CASE_DATABASE=str(Path(database).resolve()))
    subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(Path(__file__).with_name("sink_positions.tcl")),
                    str(log)], cwd=ROOT, env=environment, check=False)
    text = log.read_text() if log.is_file() else ""
    if "CASE DONE" not in text:
        raise SystemExit(f"sink_moves: no positions from {database} ({log})")
    sinks = {}
    for match in SINK.finditer(text):
        pin, driver, x, y, status = match.groups()
        sinks[pin] = (driver, float(x), float(y), status)
    return sinks


def main():
    parser = argparse.ArgumentParser(description="Clock sinks moved between the tree stage and the final database")
    parser.add_argument("--tree-stage", default="build/cluster/results/asap7/vdec_cluster/base/4_cts.odb")
    parser.add_argument("--final", default="build/cluster/results/asap7/vdec_cluster/base/6_final.odb")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    before = positions(arguments.tree_stage, out / "tree.log")
    after = positions(arguments.final, out / "final.log")
    moves = []
    for pin in sorted(set(before) & set(after)):
        (_, x0, y0, status), (_, x1, y1, _) = before[pin], after[pin]
        distance = abs(x1 - x0) + abs(y1 - y0)
        if distance > 0:
            moves.append((distance, pin, status))
    moves.sort(reverse=True)
    fixed = sum(1 for sink in before.values() if sink[3] in ("FIRM", "FIXED", "LOCKED"))
    print(f"sink_moves: {len(before)} clock sinks at the tree stage, {fixed} of them fixed")
    print(f"sink_moves: {len(moves)} sinks moved after the tree stage, "
          f"{sum(1 for move in moves if move[0] > 1.0)} by more than 1 um")
    for distance, pin, status in moves[:5]:
        print(f"sink_moves:   {pin} moved {distance:.3f} um ({status} at the tree stage)")
    print(f"sink_moves: {'FAIL' if moves else 'PASS'}")
    return 1 if moves else 0


if __name__ == "__main__":
    sys.exit(main())
