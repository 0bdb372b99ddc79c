#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : a level's hold buffers by path class
# ============================================================================

import argparse
import collections
import os
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import ROOT, CheckError, kit_libraries, tcl_list  # noqa: E402

CORNERS = ("SS", "FF")
FIELDS = ("corner", "buffer", "cell", "slack", "start", "end", "launch", "capture", "delay", "startpoint", "endpoint")


def run(corner, arguments, out):
    stem = out / f"hold_{corner}"
    views = []
    if arguments.level == "top":
        view = Path(arguments.lane_views or "") / f"vdec_lane_{corner.lower()}.lib"
        if not arguments.lane_views or not view.is_file():
            raise CheckError(f"{view} not found")
        views = [view]
    environment = dict(os.environ)
    environment.update({
        "HOLD_CORNER": corner,
        "HOLD_LIBS": tcl_list(kit_libraries(corner) + views),
        "HOLD_DB": str(Path(arguments.database).resolve()),
        "HOLD_SPEF": str(Path(arguments.parasitics).resolve()) if arguments.parasitics else "",
        "HOLD_SDC": f"constraints/vdec_{'cluster' if arguments.level == 'top' else 'lane'}.func.sdc",
        "HOLD_OUT": str(Path(f"{stem}.txt").resolve()),
        "PLATFORM_DIR": arguments.platform,
    })
    log = Path(f"{stem}.log")
    status = subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(ROOT / "flow/cluster/hold_classes.tcl"),
                             str(log)], cwd=ROOT, env=environment).returncode
    text = log.read_text() if log.is_file() else ""
    if status != 0 or "HOLD DONE" not in text:
        raise CheckError(f"{corner}: the timing script failed ({log})")
    clock = [line[len("HOLD "):] for line in text.splitlines() if line.startswith("HOLD clock")]
    if len(clock) != 2:
        raise CheckError(f"{corner}: no clock arrival or clock buffer line in {log}")
    rows = []
    for line in Path(f"{stem}.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != len(FIELDS):
            raise CheckError(f"{corner}: unreadable line '{line}'")
        rows.append(dict(zip(FIELDS, words)))
    return rows, clock


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed level by the class of their path")
    parser.add_argument("--level", choices=("lane", "top"), default="top")
    parser.add_argument("--database", required=True, help="routed database of the level")
    parser.add_argument("--parasitics", help="its SPEF; without it the placement's estimate is used")
    parser.add_argument("--lane-views", help="folder of the lane's timing views (top only)")
    parser.add_argument("--platform", required=True, help="platform folder, for the wire values")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if not Path(arguments.database).is_file():
            raise CheckError(f"{arguments.database} not found")
        results = {corner: run(corner, arguments, out) for corner in CORNERS}
    except CheckError as error:
        print(f"hold_classes: FAIL {error}")
        return 1

    report = [f"Hold buffers of the {arguments.level} by path class (ps; clock arrivals are the worst hold path's,",
              "launch early and capture late, on the routed wires)", ""]
    for corner, (rows, clock) in results.items():
        unmatched = [row for row in rows if row["slack"] == "none"]
        groups = collections.defaultdict(list)
        for row in rows:
            if row["slack"] != "none":
                groups[(row["start"], row["end"])].append(row)
        cells = collections.Counter(row["cell"] for row in rows)
        report.append(f"{corner}: {len(rows)} hold buffers, {len(unmatched)} on no timed path")
        report.append("  cells: " + ", ".join(f"{name} {count}" for name, count in cells.most_common()))
        report.extend(f"  {line}" for line in clock)
        report.append(f"  {'Start':<12} {'End':<12} {'Buffers':>7} {'Delay':>6} {'Launch':>7} {'Capture':>7} "
                      f"{'Hold delay':>10} {'Slack':>6}")
        for (start, end), members in sorted(groups.items(), key=lambda item: -len(item[1])):
            def mean(field):
                return statistics.mean(float(row[field]) for row in members)
            delay_cells = sum(1 for row in members if row["cell"].startswith("HB"))
            report.append(f"  {start:<12} {end:<12} {len(members):>7} {delay_cells:>6} {mean('launch'):>7.1f} "
                          f"{mean('capture'):>7.1f} {mean('delay'):>10.1f} {mean('slack'):>6.1f}")
        report.append("")
    (out / "hold_classes.rpt").write_text("\n".join(report))
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
