#!/usr/bin/env python3
# ============================================================================
# sram_enables.py : SRAM enables in the idle and one-lane runs
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import MACROS, CheckError, lane_instances, parse_netlists  # noqa: E402

def lane_numbers(netlists, top):
    lanes = {}
    for name in lane_instances(parse_netlists(netlists), top):
        number = re.findall(r"\d+", name)
        if not number:
            raise CheckError(f"lane instance {name} carries no number")
        lanes[name] = int(number[0])
    if sorted(lanes.values()) != list(range(4)):
        raise CheckError(f"expected lanes 0 to 3, found {sorted(lanes.values())}")
    return lanes


def asserted(values, duration):
    """Share of the window in which the enable is high or unknown."""
    if values is None:
        raise CheckError("an enable pin is unconnected")
    if isinstance(values, str):
        return float(values == "const 1")
    if sum(values[:3]) != duration:
        raise CheckError(f"enable times {values[:3]} do not fill the window of {duration}")
    return (values[1] + values[2]) / duration


def owner(path, lanes):
    first = path.split("/", 1)[0]
    return f"lane {lanes[first]}" if first in lanes and "/" in path else "top"


def enables(summary, lanes):
    rows = []
    for macro in summary["macros"]:
        names = MACROS[macro["cell"]]["enables"]
        for name in names:
            if name not in macro["pins"]:
                raise CheckError(f"{macro['path']}: no activity of {name}")
        shares = {name: asserted(macro["pins"][name], summary["duration"]) for name in names}
        rows.append((owner(macro["path"], lanes), macro["path"], shares))
    if len(rows) != 33:
        raise CheckError(f"{summary['run']}: expected 33 SRAM macros, found {len(rows)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="SRAM enables in the idle and one-lane runs")
    parser.add_argument("--activity", required=True, help="folder of the activity runs")
    parser.add_argument("--top", default="vdec_cluster")
    parser.add_argument("--busy-lane", type=int, default=0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = ["SRAM enables by gate-level activity (share of the window asserted or unknown)", ""]
    faults = []
    figures = []
    try:
        summaries = {}
        for run in ("idle", "one_lane"):
            path = Path(arguments.activity) / f"{run}.json"
            if not path.is_file():
                raise CheckError(f"activity of the {run} run not found ({path})")
            summaries[run] = json.loads(path.read_text())
        lanes = lane_numbers(summaries["idle"]["netlists"], arguments.top)

        # Idle: no enable after reset and the copy
        stray = 0
        for where, path, shares in enables(summaries["idle"], lanes):
            for name, share in shares.items():
                if share > 0:
                    stray += 1
                    faults.append(f"idle: {path}/{name} asserted {share:.2%} of the window")
        edges = 0
        for macro in summaries["idle"]["macros"]:
            for name in MACROS[macro["cell"]]["clocks"]:
                values = macro["pins"].get(name)
                edges += values[3] // 2 if isinstance(values, list) else 0
        figures.append(f"FIGURE sram_enables_idle_asserted {stray}")
        figures.append(f"FIGURE sram_enables_idle_clock_edges {edges}")
        report.append(f"idle      {summaries['idle']['window_start_ns']:.1f} to "
                      f"{summaries['idle']['window_end_ns']:.1f} ns, {stray} enables asserted, "
                      f"{edges} SRAM clock edges (not judged)")

        # One lane: only the busy lane's and the top's
        stray = 0
        busy = f"lane {arguments.busy_lane}"
        used = {}
        for where, path, shares in enables(summaries["one_lane"], lanes):
            for name, share in shares.items():
                used[where] = max(used.get(where, 0.0), share)
                if share > 0 and where not in (busy, "top"):
                    stray += 1
                    faults.append(f"one_lane: {path}/{name} asserted {share:.2%} of the window")
        if used.get(busy, 0.0) == 0:
            faults.append(f"one_lane: no SRAM of {busy} was enabled, so the run did not load it")
        figures.append(f"FIGURE sram_enables_one_lane_stray {stray}")
        report.append(f"one_lane  {summaries['one_lane']['window_start_ns']:.1f} to "
                      f"{summaries['one_lane']['window_end_ns']:.1f} ns, {stray} enables asserted outside "
                      f"{busy} and the top")
        report += ["", f"{'Owner':<8} {'Highest enable share, one_lane':>31}"]
        for where in sorted(used):
            report.append(f"{where:<8} {used[where]:>31.2%}")
    except CheckError as error:
        print(f"sram_enables: FAIL {error}")
        return 1

    report += [""] + (faults or ["No stray enable."])
    (out / "sram_enables.rpt").write_text("\n".join(report) + "\n")
    (out / "sram_enables.figures").write_text("\n".join(figures) + "\n")
    print("\n".join(report))
    print("\n".join(figures))
    if faults:
        print(f"sram_enables: FAIL {len(faults)} faults")
        return 1
    print("sram_enables: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
