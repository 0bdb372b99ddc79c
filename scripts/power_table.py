#!/usr/bin/env python3
# ============================================================================
# power_table.py : cluster power by run, level and group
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
from power_ratios import IDLE_TARGET, ONE_LANE_TARGET, RUNS, SRAM_MW, duty, sram_scale  # noqa: E402

GROUPS = ("clock", "sequential", "combinational", "macro")
TOOL_GROUPS = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}
POWER_KEYS = ("internal", "switching", "leakage", "total")

# Largest difference allowed between the sum of the levels and the tool's own
# group figure: the instance figures are printed to six digits
AGREEMENT = 1e-3


def read_json(path, what):
    if not path.is_file():
        raise CheckError(f"{what} not found ({path})")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{what} unreadable ({path}: {error})")


def figure(entry, key, where):
    value = entry.get(key)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{where}: no {key} figure in '{entry}'")
    return float(value)


def instance_sum(path, count, where):
    """Summed power of the instances in one report, in mW."""
    entries = read_json(path, f"power of {where}")
    if not isinstance(entries, list) or len(entries) != count:
        raise CheckError(f"{where}: {count} instances listed, {len(entries)} reported ({path})")
    total = dict.fromkeys(POWER_KEYS, 0.0)
    for entry in entries:
        for key in POWER_KEYS:
            total[key] += figure(entry, key, where) * 1e3
    return total


def sram_by_level(summary, lanes):
    """Estimated SRAM power of each level, from the per-macro figures scaled
    by each macro's enable duty over the window."""
    power = dict.fromkeys(["top"] + lanes, 0.0)
    count = dict.fromkeys(["top"] + lanes, 0)
    for macro in summary.get("macros", []):
        if macro["cell"] not in SRAM_MW or macro["cell"] not in MACROS:
            raise CheckError(f"no SRAM figure for {macro['cell']} ({macro['path']})")
        enables = MACROS[macro["cell"]]["enables"]
        rate = sum(duty(macro["pins"].get(pin), summary["duration"]) for pin in enables) / len(enables)
        level = next((lane for lane in lanes if macro["path"].startswith(f"{lane}/")), "top")
        power[level] += SRAM_MW[macro["cell"]] * rate * sram_scale(summary)
        count[level] += 1
    if not sum(count.values()):
        raise CheckError("no SRAM macro in the activity summary")
    return power, count


def measure(run, summary, arguments, libraries, lanes, out):
    stem = out / run
    for old in out.glob(f"{run}.*"):
        old.unlink()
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
    if not Path(arguments.sdc).is_file():
        raise CheckError(f"constraints {arguments.sdc} not found")
    if not Path(summary["saif"]).is_file():
        raise CheckError(f"{run}: activity file {summary['saif']} not found")
    log = Path(f"{stem}.log")
    status = subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(ROOT / "scripts/power_table.tcl"), str(log)],
                            cwd=ROOT, env=environment).returncode
    text = log.read_text() if log.is_file() else ""
    if status != 0 or "POWER_TABLE DONE" not in text:
        raise CheckError(f"{run}: the power script failed ({log})")
    # A lane's port nets are split between the two levels' extractions
    # (STA-3192), which the flat timing check reports; any other warning of
    # the timer is a fault
    errors = [line for line in text.splitlines()
              if re.match(r"\[?ERROR|Error:|\[WARNING STA-", line) and "STA-3192" not in line]
    if errors:
        raise CheckError(f"{run}: {errors[0]} ({log})")

    clocks = dict(re.findall(r"^CLOCK (\S+) (\S+)$", text, re.M))
    if "clk" not in clocks:
        raise CheckError(f"{run}: no clock clk in the constraints")
    if abs(float(clocks["clk"]) - summary["period_ns"] * 1000) > 0.01 * float(clocks["clk"]):
        raise CheckError(f"{run}: the run's period {summary['period_ns']} ns is not the constraints' {clocks['clk']} ps")

    annotation = Path(f"{stem}.annotation").read_text() if Path(f"{stem}.annotation").is_file() else ""
    counts = dict((name, int(number)) for name, number in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M))
    if "saif" not in counts:
        raise CheckError(f"{run}: annotation report unreadable")
    if counts["saif"] != summary["pins"]:
        raise CheckError(f"{run}: {counts['saif']} pins took activity of the {summary['pins']} in {summary['saif']}")

    # Cells of each level and group
    sets = re.findall(r"^POWER_SET (\d+) (\S+) (\w+) (\d+) (\S+)$", text, re.M)
    levels = ["top"] + lanes
    table = {}
    for index, level, group, count, path in sets:
        if int(index) >= len(levels) or group not in GROUPS:
            raise CheckError(f"{run}: unexpected set {index} {level} {group} in {log}")
        table[(levels[int(index)], group)] = instance_sum(Path(path), int(count), f"{run} {level} {group}")
    missing = [f"{level} {group}" for level in levels for group in GROUPS if (level, group) not in table]
    if missing:
        raise CheckError(f"{run}: no power for {missing[0]} in {log}")

    # The levels must add up to the tool's own groups
    groups = read_json(Path(f"{stem}.groups.json"), f"{run}: group report")
    for group, name in TOOL_GROUPS.items():
        if name not in groups:
            raise CheckError(f"{run}: no group {name} in the group report")
        tool = figure(groups[name], "total", f"{run} {name}") * 1e3
        summed = sum(table[(level, group)]["total"] for level in levels)
        if abs(summed - tool) > AGREEMENT * max(abs(tool), 1e-6):
            raise CheckError(f"{run}: {group} adds up to {summed:.4f} mW over the levels, the timer gives {tool:.4f} mW")

    sram, macros = sram_by_level(summary, lanes)
    rows = {}
    for level in levels:
        row = {group: table[(level, group)]["total"] for group in GROUPS}
        row["cells"] = row["clock"] + row["sequential"] + row["combinational"]
        row["leakage"] = sum(table[(level, group)]["leakage"] for group in ("clock", "sequential", "combinational"))
        row["sram"] = sram[level]
        row["macros"] = macros[level]
        row["total"] = row["cells"] + row["sram"]
        rows[level] = row
    rows["cluster"] = {key: sum(rows[level][key] for level in levels) for key in rows["top"]}
    return {"rows": rows, "window_ns": summary["window_end_ns"] - summary["window_start_ns"],
            "annotated": counts["saif"] / (counts["saif"] + counts.get("unannotated", 0))}


def main():
    parser = argparse.ArgumentParser(description="Cluster power by run, level and group")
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
            summaries[run] = read_json(Path(arguments.activity) / f"{run}.json", f"activity of the {run} run")
            for key in ("netlists", "saif", "pins", "duration", "period_ns", "window_start_ns", "window_end_ns"):
                if key not in summaries[run]:
                    raise CheckError(f"activity of the {run} run has no '{key}'")
        netlists = summaries["workload"]["netlists"]
        if any(summary["netlists"] != netlists for summary in summaries.values()):
            raise CheckError("the runs' activity comes from different netlists")
        lanes = lane_instances(parse_netlists(netlists), arguments.top)
        for run in RUNS:
            results[run] = measure(run, summaries[run], arguments, libraries, lanes, out)
    except CheckError as error:
        print(f"power_table: FAIL {error}")
        return 1

    full = results["workload"]["rows"]["cluster"]
    if full["cells"] <= 0 or full["total"] <= 0:
        print("power_table: FAIL full-load power is zero")
        return 1
    idle = results["idle"]["rows"]["cluster"]
    one = results["one_lane"]["rows"]["cluster"]
    ratios = [
        ("idle, cells",        idle["cells"] / full["cells"], IDLE_TARGET),
        ("idle, total*",       idle["total"] / full["total"], None),
        ("one lane, total*",   one["total"] / full["total"], ONE_LANE_TARGET),
        ("one lane, cells",    one["cells"] / full["cells"], ONE_LANE_TARGET),
    ]

    width = max(len(level) for level in results["workload"]["rows"])
    wires = "extracted, TT" if arguments.top_parasitics else "none (pin loads alone)"
    report = [
        "Cluster power at TT by bench activity (mW)",
        f"Netlists    {', '.join(netlists)}",
        f"Parasitics  {wires}",
        "",
        f"{'Run':<9} {'Level':<{width}} {'Clock':>8} {'Regs':>8} {'Logic':>8} {'Cells':>8} {'Leakage':>8}"
        f" {'SRAMs':>5} {'SRAM*':>8} {'Total*':>8} {'Lib SRAM*':>9}",
    ]
    for run in RUNS:
        for level, row in results[run]["rows"].items():
            report.append(f"{run:<9} {level:<{width}} {row['clock']:>8.3f} {row['sequential']:>8.3f}"
                          f" {row['combinational']:>8.3f} {row['cells']:>8.3f} {row['leakage']:>8.3f}"
                          f" {row['macros']:>5d} {row['sram']:>8.3f} {row['total']:>8.3f} {row['macro']:>9.3f}")
        report.append(f"{'':<9} window {results[run]['window_ns']:.1f} ns, "
                      f"{results[run]['annotated']:.1%} of pins annotated")
    report += ["", f"{'Ratio to full load':<20} {'Value':>7} {'Target':>7}  Verdict"]
    failed = []
    for name, value, target in ratios:
        verdict = "-" if target is None else ("PASS" if value <= target else "FAIL")
        if verdict == "FAIL":
            failed.append(name)
        report.append(f"{name:<20} {value:>7.1%} {'' if target is None else f'{target:.0%}':>7}  {verdict}")
    report += ["",
               "Clock, Regs and Logic are the timer's clock network, sequential and combinational groups;",
               "Cells is their sum and Leakage the part of it that is leakage.",
               "* Estimate. SRAM is each macro's figure at full access rate (1.2 mW per 256x64, 2.0 mW per",
               "  256x128, 0.6 mW per register file, given for 1.0625 GHz and scaled with the clock) times its",
               "  enable duty in the window. Lib SRAM is the macros' power from their typical-only Liberty,",
               "  for comparison, and is in no total."]
    (out / "power_table.rpt").write_text("\n".join(report) + "\n")

    figures = []
    for run in RUNS:
        for level, row in results[run]["rows"].items():
            tag = level.replace("[", "").replace("]", "").replace(".", "_")
            figures.append(f"FIGURE power_table_{run}_{tag}_cells_mw {row['cells']:.4f}")
            figures.append(f"FIGURE power_table_{run}_{tag}_total_mw_estimate {row['total']:.4f}")
    (out / "power_table.figures").write_text("\n".join(figures) + "\n")
    (out / "power_table.json").write_text(json.dumps(
        {run: results[run] for run in RUNS}, indent=1) + "\n")
    print("\n".join(report))
    if failed:
        print(f"power_table: FAIL {', '.join(failed)} over target")
        return 1
    print("power_table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
