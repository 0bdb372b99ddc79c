#!/usr/bin/env python3
# ============================================================================
# clock_tree_diff.py : final database's clock cells against the tree stage
# ============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import FLOW_HOME, MACROS, ROOT, CheckError, kit_libraries, tcl_list  # noqa: E402

CORNER = "TT"
KINDS = ("added", "removed", "moved", "resized", "reconnected")
CELL_KINDS = ("buffer", "inverter", "gate")
SINK_KINDS = {
    "register":    "Registers",
    "macro":       "SRAM pins",
    "lane":        "Lanes",
    "gate_enable": "Gate enables",
    "other":       "Other",
}

LEVELS = {
    "lane": {
        "design": "vdec_lane",
        "folder": "build/lane/results/asap7/vdec_lane/base",
        "macros": ("fakeregfile_64x64", "fakeram_256x64"),
        "clocks": ("clk",),
        "lanes":  (),
    },
    "top": {
        "design": "vdec_cluster",
        "folder": "build/cluster/results/asap7/vdec_cluster/base",
        "macros": ("fakeregfile_128x64", "fakeram_256x128"),
        "clocks": ("clk", "ring_clk"),
        "lanes":  ("vdec_lane",),
    },
}

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "cell":    re.compile(rf"TREE_CELL {NAME} {NAME} {NAME} ({'|'.join(CELL_KINDS)}) {NUMBER} {NUMBER} {NAME} "
                          rf"{NAME} {NAME} (\d+)"),
    "load":    re.compile(rf"TREE_LOAD {NAME} {NAME}"),
    "sinks":   re.compile(rf"TREE_SINKS {NAME} {NAME} (\d+)"),
    "cells":   re.compile(rf"TREE_CELLS {NAME} (\d+)"),
    "no_port": re.compile(rf"TREE_NO_PORT {NAME}"),
    "loop":    re.compile(rf"TREE_LOOP {NAME} {NAME}"),
    "done":    re.compile(r"TREE DONE"),
}


def existing(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} not found")
    return str(Path(path).resolve())


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Trace of one database
# ============================================================================
def trace(level, database, stage, out):
    settings = LEVELS[level]
    libraries = [str(path) for path in kit_libraries(CORNER)
                 if Path(path).stem not in MACROS or Path(path).stem in settings["macros"]]
    environment = dict(os.environ)
    environment.update({
        "TREE_PLATFORM":    str(FLOW_HOME / "platforms/asap7"),
        "TREE_LIBS":        tcl_list(libraries),
        "TREE_DATABASE":    existing(database, f"{stage} database"),
        "TREE_CLOCKS":      tcl_list(settings["clocks"]),
        "TREE_MACRO_CELLS": tcl_list(settings["macros"]),
        "TREE_LANE_CELLS":  tcl_list(settings["lanes"]),
    })
    log = out / f"{level}_{stage}.log"
    log.unlink(missing_ok=True)
    status = subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(ROOT / "scripts/clock_tree_diff.tcl"), str(log)],
                            cwd=ROOT, env=environment).returncode
    text = log.read_text() if log.is_file() else ""
    if status != 0 or not re.search(r"^TREE DONE$", text, re.M):
        raise CheckError(f"the trace of the {stage} database failed ({log})")
    network = read_log(text, log)
    network["warnings"] = [f"{stage}: {line}" for line in text.splitlines()
                           if re.match(r"\[?ERROR|Error:|\[WARNING", line)]
    return network


def read_log(text, log):
    found = {key: [] for key in LINES}
    for line in text.splitlines():
        if not line.startswith("TREE"):
            continue
        for key, pattern in LINES.items():
            match = pattern.fullmatch(line.rstrip())
            if match:
                found[key].append(match.groups())
                break
        else:
            raise CheckError(f"unparsed line '{line}' ({log})")

    loads = {}
    for driver, load in found["load"]:
        loads.setdefault(plain(driver), set()).add(plain(load))
    cells = {}
    for clock, name, master, kind, x, y, orient, driver, pin, count in found["cell"]:
        name = plain(name)
        cells[name] = {"clock": clock, "master": master, "kind": kind, "x": float(x), "y": float(y),
                       "orient": orient, "driver": plain(driver), "pin": pin, "loads": loads.get(name, set())}
        if len(cells[name]["loads"]) != int(count):
            raise CheckError(f"{name}: {count} loads on its output but {len(cells[name]['loads'])} listed ({log})")
    sinks = {}
    for clock, kind, count in found["sinks"]:
        key = (clock, kind if kind in SINK_KINDS else "other")
        sinks[key] = sinks.get(key, 0) + int(count)
    return {
        "cells":   cells,
        "ports":   {driver: found for driver, found in loads.items() if driver.startswith("port:")},
        "sinks":   sinks,
        "counts":  {clock: int(count) for clock, count in found["cells"]},
        "no_port": [clock for (clock,) in found["no_port"]],
        "loops":   [f"{plain(name)} ({clock})" for clock, name in found["loop"]],
    }


# ============================================================================
# Comparison
# ============================================================================
def read_allowed(path):
    if not path:
        return set()
    text = Path(existing(path, "list of allowed resizes")).read_text()
    return {plain(line.split("#")[0].strip()) for line in text.splitlines() if line.split("#")[0].strip()}


def compare(tree, final, allowed):
    before, after = tree["cells"], final["cells"]
    changes = {kind: [] for kind in KINDS}
    for name in sorted(set(after) - set(before)):
        changes["added"].append({"name": name, **summary(after[name])})
    for name in sorted(set(before) - set(after)):
        changes["removed"].append({"name": name, **summary(before[name])})

    for port in sorted(set(tree["ports"]) | set(final["ports"])):
        old, new = tree["ports"].get(port, set()), final["ports"].get(port, set())
        if old != new:
            changes["reconnected"].append({"name": port, "master": "port", "driver": [port, port],
                                           "gained": sorted(new - old), "lost": sorted(old - new)})

    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if (old["x"], old["y"], old["orient"]) != (new["x"], new["y"], new["orient"]):
            changes["moved"].append({
                "name": name, "master": new["master"],
                "from": [old["x"], old["y"], old["orient"]], "to": [new["x"], new["y"], new["orient"]],
                "distance_um": round(math.hypot(new["x"] - old["x"], new["y"] - old["y"]), 3),
            })
        if old["master"] != new["master"]:
            changes["resized"].append({"name": name, "from": old["master"], "to": new["master"],
                                       "allowed": name in allowed})
        gained, lost = sorted(new["loads"] - old["loads"]), sorted(old["loads"] - new["loads"])
        if old["driver"] != new["driver"] or old["pin"] != new["pin"] or gained or lost:
            changes["reconnected"].append({
                "name": name, "master": new["master"],
                "driver": [old["driver"], new["driver"]], "gained": gained, "lost": lost,
            })
    return changes


def summary(cell):
    return {"master": cell["master"], "clock": cell["clock"], "at": [cell["x"], cell["y"], cell["orient"]],
            "driver": cell["driver"], "loads": len(cell["loads"])}


def faults_of(level, tree, final, changes):
    faults = tree["warnings"] + final["warnings"]
    for stage, network in (("tree stage", tree), ("final", final)):
        for clock in network["no_port"]:
            faults.append(f"{stage}: no clock port {clock} or no net on it")
        for clock in LEVELS[level]["clocks"]:
            if clock not in network["no_port"] and not any(count for (name, kind), count in network["sinks"].items()
                                                           if name == clock):
                faults.append(f"{stage}: clock {clock} reaches no sink")
        if network["loops"]:
            faults.append(f"{stage}: {counted(len(network['loops']), 'clock cell')} reached twice, "
                          f"first {network['loops'][0]}")

    for kind in ("added", "removed", "moved", "reconnected"):
        if changes[kind]:
            first = changes[kind][0]
            faults.append(f"{counted(len(changes[kind]), 'clock cell')} {kind}, first {first['name']} "
                          f"({first['master']})")
    refused = [change for change in changes["resized"] if not change["allowed"]]
    if refused:
        faults.append(f"{counted(len(refused), 'clock cell')} resized and not allowed, first {refused[0]['name']} "
                      f"({refused[0]['from']} to {refused[0]['to']})")
    return faults


# ============================================================================
# Report
# ============================================================================
def report_of(arguments, level, tree, final, changes, allowed, faults):
    clocks = LEVELS[level]["clocks"]
    lines = [
        f"Clock network of {LEVELS[level]['design']}: final database against the tree stage",
        f"Tree stage       {arguments.tree_stage}",
        f"Final            {arguments.final}",
        f"Allowed resizes  {arguments.allow_resized or 'none'} ({counted(len(allowed), 'cell')})",
        "",
        f"The network is traced in each database from the clock port{'s' if len(clocks) > 1 else ''} "
        f"{' and '.join(clocks)}. It passes through buffers",
        "and inverters, by their Liberty function, and through clock gates from CLK to GCLK only. Every",
        "other input ends it, so that registers, SRAMs, lanes, clock-gate enables and other cells are its",
        "sinks. Hold and repair buffers on data nets are never reached, since the trace follows only the",
        "outputs of clock cells. Cells of the two databases are matched by instance name.",
        "",
        "Clock cells and sinks of each clock:",
        f"{'Clock':<9} {'Stage':<11} {'Buffers':>8} {'Inverters':>10} {'Gates':>6} "
        + " ".join(f"{title:>12}" for title in SINK_KINDS.values()),
    ]
    for clock in clocks:
        for stage, network in (("tree stage", tree), ("final", final)):
            cells = [cell for cell in network["cells"].values() if cell["clock"] == clock]
            counts = [len([cell for cell in cells if cell["kind"] == kind]) for kind in CELL_KINDS]
            lines.append(f"{clock:<9} {stage:<11} {counts[0]:>8} {counts[1]:>10} {counts[2]:>6} "
                         + " ".join(f"{network['sinks'].get((clock, kind), 0):>12}" for kind in SINK_KINDS))

    moved = changes["moved"]
    redriven = len([change for change in changes["reconnected"] if change["driver"][0] != change["driver"][1]])
    reloaded = len([change for change in changes["reconnected"] if change["gained"] or change["lost"]])
    allowed_count = len([change for change in changes["resized"] if change["allowed"]])
    lines += [
        "",
        "Changes by kind:",
        f"{'Kind':<12} {'Cells':>6}",
        f"{'added':<12} {len(changes['added']):>6}",
        f"{'removed':<12} {len(changes['removed']):>6}",
        f"{'moved':<12} {len(moved):>6}"
        + (f"  (up to {max(change['distance_um'] for change in moved):.3f} um)" if moved else ""),
        f"{'resized':<12} {len(changes['resized']):>6}  ({allowed_count} allowed)",
        f"{'reconnected':<12} {len(changes['reconnected']):>6}"
        + (f"  ({redriven} on another driver, {reloaded} with other loads)" if changes["reconnected"] else ""),
    ]

    limit = arguments.listed
    if changes["added"] or changes["removed"]:
        lines += ["", "Cells added and removed:", f"{'Change':<8} {'Cell':<44} {'Master':<22} {'Clock':<9} "
                  f"{'At (um)':<24} {'Loads':>5}  Driver"]
        for kind in ("added", "removed"):
            for change in changes[kind][:limit]:
                x, y, orient = change["at"]
                lines.append(f"{kind:<8} {change['name']:<44} {change['master']:<22} {change['clock']:<9} "
                             f"{f'{x:.3f} {y:.3f} {orient}':<24} {change['loads']:>5}  {change['driver']}")
    if moved:
        lines += ["", "Cells moved, farthest first:",
                  f"{'Cell':<44} {'Master':<22} {'From (um)':<24} {'To (um)':<24} {'Distance':>8}"]
        for change in sorted(moved, key=lambda change: (-change["distance_um"], change["name"]))[:limit]:
            lines.append(f"{change['name']:<44} {change['master']:<22} "
                         f"{'{:.3f} {:.3f} {}'.format(*change['from']):<24} "
                         f"{'{:.3f} {:.3f} {}'.format(*change['to']):<24} {change['distance_um']:>8.3f}")
    if changes["resized"]:
        pairs = {}
        for change in changes["resized"]:
            pairs[(change["from"], change["to"])] = pairs.get((change["from"], change["to"]), 0) + 1
        lines += ["", "Resized cells by master:", f"{'From':<22} {'To':<22} {'Cells':>6}"]
        for (old, new), count in sorted(pairs.items(), key=lambda item: -item[1]):
            lines.append(f"{old:<22} {new:<22} {count:>6}")
        lines += ["", "Resized cells:", f"{'Cell':<44} {'From':<22} {'To':<22} Allowed"]
        for change in changes["resized"][:limit]:
            lines.append(f"{change['name']:<44} {change['from']:<22} {change['to']:<22} "
                         f"{'yes' if change['allowed'] else 'no'}")
    if changes["reconnected"]:
        lines += ["", "Reconnected cells:", f"{'Cell':<44} {'Driver before':<32} {'Driver after':<32} "
                  f"{'Gained':>6} {'Lost':>5}  First gained, first lost"]
        for change in changes["reconnected"][:limit]:
            before, after = change["driver"]
            lines.append(f"{change['name']:<44} {before:<32} {after if after != before else 'same':<32} "
                         f"{len(change['gained']):>6} {len(change['lost']):>5}  "
                         f"{change['gained'][0] if change['gained'] else '-'}, "
                         f"{change['lost'][0] if change['lost'] else '-'}")
    if any(len(changes[kind]) > limit for kind in KINDS):
        lines += ["", f"Each list above holds at most {limit} cells; the JSON file holds them all."]

    stale = sorted(allowed - {change["name"] for change in changes["resized"]})
    if stale:
        lines += ["", f"Listed as allowed but not resized: {len(stale)}, first {stale[0]}"]
    lines += [""] + (faults or ["No clock cell was added, removed, moved or reconnected, and every resize is allowed."])
    lines += ["", f"clock_tree_diff: {'FAIL' if faults else 'PASS'} {level}"
                  + (f": {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else "")]
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Compare the clock network of a level's final database with its tree stage",
        epilog="The allowed-resize file names one clock cell a line, as the report prints it; "
               "'#' starts a comment.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--tree-stage", help="database of the tree stage (4_cts.odb)")
    parser.add_argument("--final", help="final database (6_final.odb)")
    parser.add_argument("--allow-resized", help="file of clock cells whose master may change")
    parser.add_argument("--listed", type=int, default=200, help="cells listed in each part of the report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    level = arguments.level
    arguments.tree_stage = arguments.tree_stage or f"{LEVELS[level]['folder']}/4_cts.odb"
    arguments.final = arguments.final or f"{LEVELS[level]['folder']}/6_final.odb"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in (out / f"{level}.rpt", out / f"{level}.json"):
        stale.unlink(missing_ok=True)
    try:
        allowed = read_allowed(arguments.allow_resized)
        tree = trace(level, arguments.tree_stage, "tree", out)
        final = trace(level, arguments.final, "final", out)
    except CheckError as error:
        print(f"clock_tree_diff: FAIL {level}: {error}")
        return 1

    changes = compare(tree, final, allowed)
    faults = faults_of(level, tree, final, changes)
    report = report_of(arguments, level, tree, final, changes, allowed, faults)
    (out / f"{level}.rpt").write_text("\n".join(report) + "\n")
    (out / f"{level}.json").write_text(json.dumps({
        "level": level, "tree_stage": arguments.tree_stage, "final": arguments.final,
        "counts": {kind: len(changes[kind]) for kind in KINDS},
        "changes": changes, "faults": faults,
    }, indent=1) + "\n")
    print("\n".join(report))
    if faults:
        for fault in faults:
            print(f"clock_tree_diff: FAIL {level}: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
