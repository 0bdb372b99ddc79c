#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and one-lane power against full load
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import MACROS, ROOT, CheckError, kit_libraries, lane_instances, parasitics, parse_netlists, tcl_list  # noqa: E402

# SRAM power at full access rate, in mW (estimates). The requirements give
# these figures for the 1.0625 GHz clock of releases up to 1.2.1, so they
# are scaled with the clock's frequency.
SRAM_FIGURE_PERIOD_NS = 0.941
SRAM_MW = {
    "fakeram_256x64":     1.2,
    "fakeram_256x128":    2.0,
    "fakeregfile_64x64":  0.6,
    "fakeregfile_128x64": 0.6,
}

RUNS = ("workload", "idle", "one_lane")
IDLE_TARGET = 0.15
ONE_LANE_TARGET = 0.40


def duty(values, duration):
    """Share of the window with the pin high, unknown time counted as high."""
    if values is None:
        raise CheckError("an SRAM enable is unconnected")
    if isinstance(values, str):
        return float(values == "const 1")
    return (values[1] + values[2]) / duration


def sram_scale(summary):
    return SRAM_FIGURE_PERIOD_NS / summary["period_ns"]


def sram_power(summary):
    total = 0.0
    rates = {}
    for macro in summary["macros"]:
        enables = [duty(macro["pins"].get(pin), summary["duration"]) for pin in MACROS[macro["cell"]]["enables"]]
        rate = sum(enables) / len(enables)
        rates[macro["path"]] = rate
        total += SRAM_MW[macro["cell"]] * rate * sram_scale(summary)
    return total, rates


def measure(run, summary, arguments, libraries, lanes, out):
    stem = out / run
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": tcl_list(str(path) for path in libraries),
        "POWER_NETLISTS": tcl_list(summary["netlists"]),
        "POWER_TOP": arguments.top,
        "POWER_SDC": arguments.sdc,
        "POWER_SPEF_TOP": parasitics(arguments.top_parasitics, "TT"),
        "POWER_SPEF_LANE": parasitics(arguments.lane_parasitics, "TT"),
        "POWER_LANES": tcl_list(lanes),
        "POWER_SCOPE": "/".join(arguments.scope),
        "POWER_SAIF": summary["saif"],
        "POWER_OUT": str(stem),
    })
    for suffix in (".json", ".annotation"):
        Path(f"{stem}{suffix}").unlink(missing_ok=True)
    log = Path(f"{stem}.log")
    status = subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(ROOT / "scripts/power_ratios.tcl"), str(log)],
                            cwd=ROOT, env=environment).returncode
    text = log.read_text() if log.is_file() else ""
    if status != 0 or "POWER DONE" not in text:
        raise CheckError(f"{run}: the power script failed ({log})")
    # A constraint that matches nothing, or a net that the parasitics miss, is a
    # fault. A lane's port nets are split between the two levels' extractions
    # (STA-3192), which is reported by the flat timing check.
    errors = [line for line in text.splitlines()
              if re.match(r"\[?ERROR|\[WARNING STA-", line) and "STA-3192" not in line]
    if errors:
        raise CheckError(f"{run}: {errors[0]} ({log})")

    clocks = dict(re.findall(r"^CLOCK (\S+) (\S+)$", text, re.M))
    if "clk" not in clocks:
        raise CheckError(f"{run}: no clock clk in the constraints")
    period_ps = float(clocks["clk"])
    if abs(period_ps - summary["period_ns"] * 1000) > 0.01 * period_ps:
        raise CheckError(f"{run}: the run's period {summary['period_ns']} ns is not the constraints' {period_ps} ps")

    groups = json.loads(Path(f"{stem}.json").read_text())
    annotation = Path(f"{stem}.annotation").read_text()
    counts = dict((name, int(number)) for name, number in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M))
    if "unannotated" not in counts or "saif" not in counts:
        raise CheckError(f"{run}: annotation report unreadable")
    if counts["saif"] != summary["pins"]:
        raise CheckError(f"{run}: {counts['saif']} pins took activity of the {summary['pins']} in {summary['saif']}")
    share = counts["saif"] / (counts["saif"] + counts["unannotated"])

    total_mw = groups["Total"]["total"] * 1e3
    macro_mw = groups["Macro"]["total"] * 1e3
    sram_mw, rates = sram_power(summary)
    return {
        "cells_mw": total_mw - macro_mw,
        "liberty_macro_mw": macro_mw,
        "sram_mw": sram_mw,
        "total_mw": total_mw - macro_mw + sram_mw,
        "annotated": share,
        "rates": rates,
        "window_ns": summary["window_end_ns"] - summary["window_start_ns"],
    }


def main():
    parser = argparse.ArgumentParser(description="Idle and one-lane power ratios")
    parser.add_argument("--activity", required=True, help="folder of the activity runs")
    parser.add_argument("--top-parasitics", help="folder of the top's SPEF, one per corner")
    parser.add_argument("--lane-parasitics", help="folder of the lane's SPEF, one per corner")
    parser.add_argument("--no-parasitics", action="store_true", help="wire loads from the netlist alone")
    parser.add_argument("--sdc", default="constraints/vdec_cluster.func.sdc")
    parser.add_argument("--top", default="vdec_cluster")
    parser.add_argument("--scope", nargs=2, default=["vdec_tb", "dut"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    results = {}
    try:
        if arguments.no_parasitics:
            arguments.top_parasitics = arguments.lane_parasitics = None
        elif not (arguments.top_parasitics and arguments.lane_parasitics):
            raise CheckError("the parasitics of both levels are needed")
        libraries = kit_libraries("TT")
        summaries = {}
        for run in RUNS:
            path = Path(arguments.activity) / f"{run}.json"
            if not path.is_file():
                raise CheckError(f"activity of the {run} run not found ({path})")
            summaries[run] = json.loads(path.read_text())
        netlists = summaries["workload"]["netlists"]
        if any(summary["netlists"] != netlists for summary in summaries.values()):
            raise CheckError("the runs' activity comes from different netlists")
        lanes = lane_instances(parse_netlists(netlists), arguments.top)
        for run in RUNS:
            results[run] = measure(run, summaries[run], arguments, libraries, lanes, out)
    except CheckError as error:
        print(f"power_ratios: FAIL {error}")
        return 1

    full = results["workload"]
    if full["cells_mw"] <= 0 or full["total_mw"] <= 0:
        print("power_ratios: FAIL full-load power is zero")
        return 1
    ratios = {
        "idle_cells_ratio":      (results["idle"]["cells_mw"] / full["cells_mw"], IDLE_TARGET),
        "one_lane_total_ratio":  (results["one_lane"]["total_mw"] / full["total_mw"], ONE_LANE_TARGET),
        "one_lane_cells_ratio":  (results["one_lane"]["cells_mw"] / full["cells_mw"], ONE_LANE_TARGET),
        "idle_total_ratio":      (results["idle"]["total_mw"] / full["total_mw"], None),
    }

    wires = "extracted" if arguments.top_parasitics else "none (pin loads alone)"
    report = [
        "Cluster power at TT, by bench activity",
        f"Netlists    {', '.join(netlists)}",
        f"Parasitics  {wires}",
        "",
        f"{'Run':<10} {'Window ns':>10} {'Cells mW':>10} {'SRAM mW*':>10} {'Total mW*':>10} {'Liberty macro mW':>17}"
        f" {'Annotated':>10}",
    ]
    for run in RUNS:
        result = results[run]
        report.append(f"{run:<10} {result['window_ns']:>10.1f} {result['cells_mw']:>10.3f} {result['sram_mw']:>10.3f}"
                      f" {result['total_mw']:>10.3f} {result['liberty_macro_mw']:>17.3f} {result['annotated']:>10.1%}")
    report += ["", f"{'Ratio':<22} {'Value':>8} {'Target':>8}  Verdict"]
    failed = []
    for name, (value, target) in ratios.items():
        verdict = "-" if target is None else ("PASS" if value <= target else "FAIL")
        if verdict == "FAIL":
            failed.append(name)
        report.append(f"{name:<22} {value:>8.1%} {'' if target is None else f'{target:.0%}':>8}  {verdict}")
    report += ["", "* SRAM power is an estimate: 1.2 mW per 256x64, 2.0 mW per 256x128 and 0.6 mW per register",
               "  file at full access rate, scaled by each macro's enable duty in the window (a register file's",
               "  rate is the mean of its write and read enables)."]
    (out / "power_ratios.rpt").write_text("\n".join(report) + "\n")

    figures = []
    for run in RUNS:
        for key in ("cells_mw", "sram_mw", "total_mw"):
            suffix = f"{key}_estimate" if key != "cells_mw" else key
            figures.append(f"FIGURE power_{run}_{suffix} {results[run][key]:.4f}")
    for name, (value, target) in ratios.items():
        figures.append(f"FIGURE power_{name}{'_estimate' if 'total' in name else ''} {value:.4f}")
    (out / "power_ratios.figures").write_text("\n".join(figures) + "\n")
    print("\n".join(report))
    print("\n".join(figures))
    if failed:
        print(f"power_ratios: FAIL {', '.join(failed)} over target")
        return 1
    print("power_ratios: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
