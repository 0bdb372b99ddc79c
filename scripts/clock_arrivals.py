#!/usr/bin/env python3
# ============================================================================
# clock_arrivals.py : clock arrival at every clock sink, grouped by unit
# ============================================================================

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import FLOW_HOME, MACROS, ROOT, CheckError, kit_libraries, tcl_list  # noqa: E402

CORNERS = ("SS", "FF")
KINDS = ("register", "gate", "macro", "lane")

# Groups of each level in the order of the report: name, title, kinds of
# sink, the instance names they take and the clock, where a name alone does
# not tell. The first group that fits a sink takes it, and a sink with no
# arrival is placed by its name. A gate that drives an SRAM clock pin is of
# kind sram_gate.
TOP_GROUPS = [
    ("lane_clk",         "lane clk pins (u_lane0 to u_lane3)",        ("lane",),      r"u_lane[0-3]",        None),
    ("bank_sram_gates",  "tensor banks' SRAM clock gates, CLK",       ("sram_gate",), r"u_tensor_banks\..*", None),
    ("bank_sram_pins",   "tensor banks' SRAM clock pins",             ("macro",),     r"u_tensor_banks\..*", None),
    ("queue_sram_gates", "descriptor queue's SRAM clock gates, CLK",  ("sram_gate",), r"u_desc_queue\..*",   None),
    ("queue_sram_pins",  "descriptor queue's SRAM clock pins",        ("macro",),     r"u_desc_queue\..*",   None),
    ("distributor",      "distributor (u_distributor)",               ("register",),  r"u_distributor\..*",  None),
    ("desc_queue",       "descriptor queue logic (u_desc_queue)",     ("register",),  r"u_desc_queue\..*",   None),
] + [
    (f"drain{lane}",     f"drain {lane} (g_lane[{lane}].u_drain)",    ("register",),  rf"g_lane\[{lane}\]\.u_drain\..*",
     None)
    for lane in range(4)
] + [
    ("row_writer",       "row writer (u_row_writer)",                 ("register",),  r"u_row_writer\..*",   None),
    ("bank_write_stage", "tensor banks' write stage (stage_*)",       ("register",),
     r"u_tensor_banks\.stage_(?:data|meta|valid)(?:\[.*|\$.*|)", None),
    ("tensor_banks",     "rest of the tensor banks (u_tensor_banks)", ("register",),  r"u_tensor_banks\..*", None),
    ("output",           "output assembler (u_output)",               ("register",),  r"u_output\..*",       None),
    ("ring_node",        "ring node (u_ring_node)",                   ("register",),  r"u_ring_node\..*",    None),
    ("config_copy",      "configuration copy (u_config_copy)",        ("register",),  r"u_config_copy\..*",  None),
    ("core_reset",       "core reset synchronizer (u_core_reset)",    ("register",),  r"u_core_reset\..*",   None),
    ("ring_reset",       "ring reset synchronizer (u_ring_reset)",    ("register",),  r"u_ring_reset\..*",   None),
    ("cluster_own",      "registers of vdec_cluster itself",          ("register",),  r"[^.]+",              None),
    ("clock_gates",      "other clock gates on clk, CLK",             ("gate",),      r".+",                 "clk"),
    ("ring_clock_gates", "clock gates on ring_clk, CLK",              ("gate",),      r".+",                 "ring_clk"),
]

LANE_UNITS = ("skid_buffer", "list_sequencer", "boundary_finder", "compaction", "varint_decode", "delta_unit",
              "bank_writer")
LANE_GROUPS = [
    (unit, f"{unit.replace('_', ' ')} (u_{unit})", ("register",), rf"u_{unit}\..*", None) for unit in LANE_UNITS
] + [
    ("lane_own",    "registers of vdec_lane itself", ("register",),         r"[^.]+", None),
    ("clock_gates", "clock gates, CLK",              ("gate", "sram_gate"), r".+",    None),
    ("sram_pins",   "SRAM clock pins",               ("macro",),            r".+",    None),
]

LEVELS = {
    "lane": {
        "design": "vdec_lane",
        "folder": "build/lane/results/asap7/vdec_lane/base",
        "sdc":    "constraints/vdec_lane.func.sdc",
        "macros": ("fakeregfile_64x64", "fakeram_256x64"),
        "groups": LANE_GROUPS,
    },
    "top": {
        "design": "vdec_cluster",
        "folder": "build/cluster/results/asap7/vdec_cluster/base",
        "sdc":    "constraints/vdec_cluster.func.sdc",
        "macros": ("fakeregfile_128x64", "fakeram_256x128"),
        "groups": TOP_GROUPS,
    },
}

# Spare flops and clock gates have their clock pins held by their group's
# tie cell, so no clock reaches them
SPARE = re.compile(r"spare_\d+_(flop|gate)")

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "sink":     re.compile(rf"ARRIVAL_SINK {NAME} ({'|'.join(KINDS)}) {NAME} {NAME} {NUMBER} {NUMBER} {NUMBER} "
                           rf"{NUMBER}"),
    "none":     re.compile(rf"ARRIVAL_NONE {NAME} ({'|'.join(KINDS)}) {NAME} {NAME}"),
    "inverted": re.compile(rf"ARRIVAL_INVERTED {NAME} ({'|'.join(KINDS)}) {NAME} {NAME}"),
    "sram":     re.compile(rf"ARRIVAL_SRAM {NAME} {NAME} {NAME}"),
    "no_cell":  re.compile(rf"ARRIVAL_NO_CELL {NAME} {NAME}"),
    "count":    re.compile(r"ARRIVAL_COUNT (\d+)"),
    "done":     re.compile(r"ARRIVAL DONE"),
}

PLAN_HELP = """\
plan file:
  One window a line, as four words, and '#' starts a comment:
      GROUP  CORNER  LOW_PS  HIGH_PS
  GROUP is a group name of the level as the report gives it and CORNER one
  of the corners run. The check fails when the group's earliest late
  arrival at that corner is below LOW_PS or its latest is above HIGH_PS,
  and when a line names a group or corner that the run does not have.
  Groups without a line are reported but not judged.

  A lead of one group over others is a line of five words:
      lead  GROUP  WRITERS  CORNER  MIN_PS
  WRITERS is a comma-separated list of groups, or 'registers' for every
  register group of the level. The check fails when the writers' mean
  late arrival, weighted by their sinks, comes less than MIN_PS after the
  latest late arrival in GROUP, so that each pin of GROUP is judged, and
  when a group has no timed sink.
"""


def existing(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} not found")
    return str(Path(path).resolve())


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


# ============================================================================
# Lane view's own clock insertion
# ============================================================================
def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    raise CheckError("unbalanced braces in a Liberty group")


def numbers(text):
    return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]


def view_insertion(path):
    """Rise insertion tables of the lane view's clk pin, or None."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    unit = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
    scale = 1000.0 if unit and unit.group(1) == "ns" else 1.0
    cell = re.search(r'cell\s*\(\s*"?vdec_lane"?\s*\)', text)
    if not cell:
        raise CheckError(f"{path}: no cell vdec_lane")
    cell_text = group_body(text, cell.start())
    pin = re.search(r'pin\s*\(\s*"?clk"?\s*\)', cell_text)
    if not pin:
        raise CheckError(f"{path}: no pin clk in vdec_lane")
    pin_text = group_body(cell_text, pin.start())

    tables = {}
    for timing in re.finditer(r"timing\s*\(\s*\)", pin_text):
        body = group_body(pin_text, timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)", body)
        if not rise:
            continue
        table = group_body(body, rise.start())
        values = numbers(re.search(r'values\s*\(\s*"([^"]*)"', table).group(1))
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
        if not index:
            template = re.search(rf"lu_table_template\s*\(\s*{rise.group(1)}\s*\)", text)
            if not template:
                raise CheckError(f"{path}: no table template {rise.group(1)}")
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', group_body(text, template.start()))
        index = numbers(index.group(1)) if index else [0.0]
        if len(index) != len(values):
            raise CheckError(f"{path}: clk insertion table of {len(values)} values on {len(index)} slews")
        tables[kind.group(1)[:3]] = ([slew * scale for slew in index], [value * scale for value in values])
    return tables or None


def interpolate(table, slew):
    index, values = table
    if len(index) == 1:
        return values[0]
    for position in range(1, len(index) - 1):
        if slew < index[position]:
            break
    else:
        position = len(index) - 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (slew - low) / (high - low)


# ============================================================================
# Timing session of one corner
# ============================================================================
def inputs(arguments, level, corner):
    settings = LEVELS[level]
    libraries = [str(path) for path in kit_libraries(corner)
                 if Path(path).stem not in MACROS or Path(path).stem in settings["macros"]]
    view = None
    if level == "top":
        view = existing(Path(arguments.lane_views) / f"vdec_lane_{corner.lower()}.lib", "lane timing view")
        libraries.append(view)
    return libraries, view


def session(arguments, level, corner, libraries, out):
    settings = LEVELS[level]
    environment = dict(os.environ)
    environment.update({
        "ARRIVAL_PLATFORM":    str(FLOW_HOME / "platforms/asap7"),
        "ARRIVAL_LIBS":        tcl_list(libraries),
        "ARRIVAL_DATABASE":    arguments.database,
        "ARRIVAL_PARASITICS":  arguments.parasitics,
        "ARRIVAL_SDC":         arguments.constraints,
        "ARRIVAL_MACRO_CELLS": tcl_list(settings["macros"]),
        "ARRIVAL_LANE_CELLS":  tcl_list(["vdec_lane"] if level == "top" else []),
    })
    log = out / f"{level}_{corner}.log"
    log.unlink(missing_ok=True)
    status = subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(ROOT / "scripts/clock_arrivals.tcl"), str(log)],
                            cwd=ROOT, env=environment).returncode
    text = log.read_text() if log.is_file() else ""
    if status != 0 or not re.search(r"^ARRIVAL DONE$", text, re.M):
        raise CheckError(f"the timing script failed at {corner} ({log})")
    result = read_log(text, log)
    # scan_en held low reaches the lanes' views as a constant (STA-3793), as
    # at sign-off; any other warning of the timer is a fault
    result["warnings"] = [f"{corner}: {line}" for line in text.splitlines()
                          if re.match(r"\[?ERROR|Error:|\[WARNING", line) and "STA-3793" not in line]
    return result


def read_log(text, log):
    found = {key: [] for key in LINES}
    for line in text.splitlines():
        if not line.startswith("ARRIVAL"):
            continue
        for key, pattern in LINES.items():
            match = pattern.fullmatch(line.rstrip())
            if match:
                found[key].append(match.groups())
                break
        else:
            raise CheckError(f"unparsed line '{line}' ({log})")
    if len(found["count"]) != 1:
        raise CheckError(f"no count of clock sinks in {log}")

    sinks = {}
    for pin, kind, cell, clock, early, late, slew_early, slew_late in found["sink"]:
        sink = sinks.setdefault(pin, {"pin": pin, "kind": kind, "cell": cell, "clocks": []})
        sink["clocks"].append({"clock": clock, "early": float(early), "late": float(late),
                               "slew_early": float(slew_early), "slew_late": float(slew_late)})
    for pin, kind, cell, net in found["none"]:
        sinks.setdefault(pin, {"pin": pin, "kind": kind, "cell": cell, "clocks": []})["net"] = net
    for pin, kind, cell, clock in found["inverted"]:
        sinks.setdefault(pin, {"pin": pin, "kind": kind, "cell": cell, "clocks": []}).setdefault("inverted", []) \
            .append(clock)
    if len(sinks) != int(found["count"][0][0]):
        raise CheckError(f"{found['count'][0][0]} clock sinks counted but {len(sinks)} reported ({log})")
    return {
        "sinks":   sinks,
        "srams":   {pin: (gate, cell) for pin, gate, cell in found["sram"]},
        "no_cell": [f"{instance} ({reference})" for instance, reference in found["no_cell"]],
    }


# ============================================================================
# Groups and judgement
# ============================================================================
def grouped(level, result):
    gates = {gate for gate, cell in result["srams"].values() if gate != "-"}
    groups = {name: [] for name, title, kinds, pattern, clock in LEVELS[level]["groups"]}
    spares, loose = [], []
    for pin, sink in sorted(result["sinks"].items()):
        instance = instance_of(pin)
        if SPARE.fullmatch(instance):
            spares.append(sink)
            continue
        kind = "sram_gate" if sink["kind"] == "gate" and instance in gates else sink["kind"]
        clocks = {clock["clock"] for clock in sink["clocks"]}
        for name, title, kinds, pattern, clock in LEVELS[level]["groups"]:
            if kind in kinds and re.fullmatch(pattern, instance) and (not clock or not clocks or clocks == {clock}):
                groups[name].append(sink)
                break
        else:
            loose.append(sink)
    return groups, spares, loose


def statistics_of(sinks):
    timed = [sink["clocks"][0] for sink in sinks if len(sink["clocks"]) == 1]
    if not timed:
        return {"sinks": len(sinks), "timed": 0}
    late = [clock["late"] for clock in timed]
    early = [clock["early"] for clock in timed]
    return {
        "sinks": len(sinks), "timed": len(timed),
        "clocks": sorted({clock["clock"] for clock in timed}),
        "min": min(late), "mean": statistics.fmean(late), "max": max(late),
        "early_min": min(early), "early_mean": statistics.fmean(early), "early_max": max(early),
    }


def read_plan(path, level, corners):
    if not path:
        return [], []
    windows, leads = [], []
    names = {name for name, title, kinds, pattern, clock in LEVELS[level]["groups"]}
    for number, line in enumerate(Path(existing(path, "plan")).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "lead":
            try:
                keyword, group, writers, corner, least = words
                least = float(least)
            except ValueError:
                raise CheckError(f"{path}, line {number}: expected lead GROUP WRITERS CORNER MIN_PS, "
                                 f"found '{line.strip()}'")
            writers = register_groups(level) if writers == "registers" else writers.split(",")
            for name in [group] + writers:
                if name not in names:
                    raise CheckError(f"{path}, line {number}: no group {name} at the {level} level")
            if corner not in corners:
                raise CheckError(f"{path}, line {number}: corner {corner} is not run")
            leads.append((group, tuple(writers), corner, least))
            continue
        try:
            group, corner, low, high = words
            low, high = float(low), float(high)
        except ValueError:
            raise CheckError(f"{path}, line {number}: expected GROUP CORNER LOW_PS HIGH_PS, found '{line.strip()}'")
        if group not in names:
            raise CheckError(f"{path}, line {number}: no group {group} at the {level} level")
        if corner not in corners:
            raise CheckError(f"{path}, line {number}: corner {corner} is not run")
        windows.append((group, corner, low, high))
    return windows, leads


def register_groups(level):
    return [name for name, title, kinds, pattern, clock in LEVELS[level]["groups"] if kinds == ("register",)]


def lead_of(figures, group, writers):
    """Writers' mean late arrival less the group's latest, or None where a group has no timed sink."""
    timed = sum(figures[name]["timed"] for name in writers)
    if not figures[group]["timed"] or not timed:
        return None, None
    mean = sum(figures[name]["mean"] * figures[name]["timed"] for name in writers if figures[name]["timed"]) / timed
    return mean, mean - figures[group]["max"]


def faults_of(level, corner, result, groups, loose):
    faults = list(result["warnings"])
    if result["no_cell"]:
        faults.append(f"{corner}: {counted(len(result['no_cell']), 'cell')} with no timing view, "
                      f"first {result['no_cell'][0]}")
    for name, title, kinds, pattern, clock in LEVELS[level]["groups"]:
        sinks = groups[name]
        if not sinks:
            faults.append(f"{corner}: group {name} has no sinks")
        unclocked = [sink for sink in sinks if not sink["clocks"] and not sink.get("inverted")]
        if unclocked:
            open_pins = [sink["pin"] for sink in unclocked if sink.get("net") == "-"]
            faults.append(f"{corner}: group {name}: {counted(len(unclocked), 'sink')} with no clock arrival, "
                          f"first {unclocked[0]['pin']}"
                          + (f", {len(open_pins)} of them on no net, first {open_pins[0]}" if open_pins else ""))
    if loose:
        faults.append(f"{corner}: {counted(len(loose), 'clock sink')} in no group, first {loose[0]['pin']} "
                      f"({loose[0]['cell']})")
    sinks = list(result["sinks"].values())
    inverted = [sink["pin"] for sink in sinks if sink.get("inverted")]
    if inverted:
        faults.append(f"{corner}: {counted(len(inverted), 'sink')} rising on a falling clock edge, "
                      f"first {inverted[0]}")
    shared = [sink["pin"] for sink in sinks if len(sink["clocks"]) > 1]
    if shared:
        faults.append(f"{corner}: {counted(len(shared), 'sink')} reached by more than one clock, first {shared[0]}")
    ungated = sorted(pin for pin, (gate, cell) in result["srams"].items() if gate == "-")
    if ungated:
        faults.append(f"{corner}: {counted(len(ungated), 'SRAM clock pin')} with no clock gate ahead, "
                      f"first {ungated[0]}")
    return faults


# ============================================================================
# Report
# ============================================================================
def lane_rows(result, insertion):
    rows = []
    for pin, sink in sorted(result["sinks"].items()):
        if sink["kind"] != "lane" or len(sink["clocks"]) != 1:
            continue
        clock = sink["clocks"][0]
        row = {"pin": pin, "early": clock["early"], "late": clock["late"], "slew": clock["slew_late"]}
        if insertion and "min" in insertion and "max" in insertion:
            row["insertion_min"] = interpolate(insertion["min"], clock["slew_early"])
            row["insertion_max"] = interpolate(insertion["max"], clock["slew_late"])
            row["total_early"] = clock["early"] + row["insertion_min"]
            row["total_late"] = clock["late"] + row["insertion_max"]
        rows.append(row)
    return rows


def sram_rows(result):
    rows = []
    for pin, (gate, cell) in sorted(result["srams"].items()):
        sink = result["sinks"].get(pin)
        gate_sink = result["sinks"].get(f"{gate}/CLK")
        row = {"pin": pin, "gate": gate, "gate_cell": cell}
        if sink and len(sink["clocks"]) == 1:
            row["late"] = sink["clocks"][0]["late"]
        if gate_sink and len(gate_sink["clocks"]) == 1:
            row["gate_late"] = gate_sink["clocks"][0]["late"]
        rows.append(row)
    return rows


def figure(value, width=8):
    return f"{value:>{width}.1f}" if value is not None else f"{'-':>{width}}"


def corner_table(level, corner, groups, lanes, srams, view_note, windows):
    plan = {(group, window_corner): (low, high) for group, window_corner, low, high in windows}
    lines = [
        f"Late rise arrival of each group at {corner} (ps):",
        f"{'Group':<17} {'Clocks':<13} {'Sinks':>6} {'Min':>8} {'Mean':>8} {'Max':>8} {'Spread':>8} "
        f"{'Window':>15}  Contents",
    ]
    for name, title, kinds, pattern, clock in LEVELS[level]["groups"]:
        figures = statistics_of(groups[name])
        window = plan.get((name, corner))
        window_text = f"{window[0]:.0f} to {window[1]:.0f}" if window else "-"
        if not figures["timed"]:
            lines.append(f"{name:<17} {'-':<13} {figures['sinks']:>6} {'-':>8} {'-':>8} {'-':>8} {'-':>8} "
                         f"{window_text:>15}  {title}")
            continue
        lines.append(f"{name:<17} {','.join(figures['clocks']):<13} {figures['sinks']:>6} {figures['min']:>8.1f} "
                     f"{figures['mean']:>8.1f} {figures['max']:>8.1f} {figures['max'] - figures['min']:>8.1f} "
                     f"{window_text:>15}  {title}")

    if level == "top":
        lines += ["", f"Lane clk pins at {corner}, with the lane view's own insertion (ps). {view_note}",
                  f"{'Pin':<14} {'Early':>8} {'Late':>8} {'Slew':>7} {'View min':>9} {'View max':>9} "
                  f"{'Early in':>9} {'Late in':>9}"]
        for row in lanes:
            lines.append(f"{row['pin']:<14} {row['early']:>8.1f} {row['late']:>8.1f} {row['slew']:>7.1f} "
                         f"{figure(row.get('insertion_min'), 9)} {figure(row.get('insertion_max'), 9)} "
                         f"{figure(row.get('total_early'), 9)} {figure(row.get('total_late'), 9)}")

    lines += ["", f"SRAM clock pins at {corner} and the clock gate ahead of each, late rise arrival (ps):",
              f"{'SRAM clock pin':<52} {'Gate CLK':>9} {'Pin':>8} {'Gate to pin':>11}  Gate"]
    for row in srams:
        late, gate_late = row.get("late"), row.get("gate_late")
        step = late - gate_late if late is not None and gate_late is not None else None
        lines.append(f"{row['pin']:<52} {figure(gate_late, 9)} {figure(late)} {figure(step, 11)}  "
                     f"{row['gate']} ({row['gate_cell']})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at every clock sink of a routed level, by group",
                                     epilog=PLAN_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--database", help="routed database of the level")
    parser.add_argument("--parasitics", help="its SPEF, by default beside the database")
    parser.add_argument("--constraints", help="functional-mode SDC of the level")
    parser.add_argument("--lane-views", default="build/lane/views", help="folder of the lane's timing views (top)")
    parser.add_argument("--corners", nargs="+", choices=("SS", "TT", "FF"), default=list(CORNERS))
    parser.add_argument("--plan", help="windows of the groups' arrivals (see below)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    level = arguments.level
    arguments.database = arguments.database or f"{LEVELS[level]['folder']}/6_final.odb"
    arguments.parasitics = arguments.parasitics or str(Path(arguments.database).with_suffix(".spef"))
    arguments.constraints = arguments.constraints or LEVELS[level]["sdc"]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in (out / f"{level}.rpt", out / f"{level}.json"):
        stale.unlink(missing_ok=True)

    # Every input of every corner is found before the first session
    results = {}
    try:
        arguments.database = existing(arguments.database, "database")
        arguments.parasitics = existing(arguments.parasitics, "parasitics")
        arguments.constraints = existing(arguments.constraints, "constraints")
        windows, leads = read_plan(arguments.plan, level, arguments.corners)
        corners = {corner: inputs(arguments, level, corner) for corner in arguments.corners}
        for corner, (libraries, view) in corners.items():
            results[corner] = session(arguments, level, corner, libraries, out)
            results[corner]["insertion"] = view_insertion(view) if view else None
    except CheckError as error:
        print(f"clock_arrivals: FAIL {level}: {error}")
        return 1

    faults, tables, record = [], [], {}
    spare_counts = None
    for corner in arguments.corners:
        result = results[corner]
        groups, spares, loose = grouped(level, result)
        faults += faults_of(level, corner, result, groups, loose)
        spare_counts = {kind: len([sink for sink in spares if sink["kind"] == kind]) for kind in ("register", "gate")}

        figures = {name: statistics_of(groups[name]) for name in groups}
        for group, window_corner, low, high in windows:
            if window_corner == corner and figures[group]["timed"]:
                if figures[group]["min"] < low or figures[group]["max"] > high:
                    faults.append(f"{corner}: group {group} leaves its window of {low:.1f} to {high:.1f} ps "
                                  f"({figures[group]['min']:.1f} to {figures[group]['max']:.1f} ps)")
        lead_lines = []
        for group, writers, lead_corner, least in leads:
            if lead_corner != corner:
                continue
            mean, lead = lead_of(figures, group, writers)
            if lead is None:
                faults.append(f"{corner}: lead of {group} over {','.join(writers)} has no timed sink to judge")
                continue
            writer_text = "registers" if list(writers) == register_groups(level) else ",".join(writers)
            lead_lines.append(f"{group:<17} {writer_text[:24]:<24} {mean:>8.1f} {figures[group]['max']:>8.1f} "
                              f"{lead:>+8.1f} {least:>8.1f}")
            if lead < least:
                faults.append(f"{corner}: the latest pin of group {group} comes {abs(lead):.1f} ps "
                              f"{'ahead of' if lead >= 0 else 'after'} its writers' mean ({writer_text}), "
                              f"planned at least {least:.1f} ps ahead")

        insertion = result["insertion"]
        if level == "top" and insertion and {"min", "max"} <= set(insertion):
            view_note = ("The view gives its insertion as a rise table on the pin's slew, added here without "
                         "the SDC's derates.")
        elif level == "top":
            view_note = "The view gives no clock insertion, so only the pin's arrival is listed."
        else:
            view_note = ""
        lanes, srams = lane_rows(result, insertion), sram_rows(result)
        heading = f"{arguments.corners.index(corner) + 1} Corner {corner}"
        tables += ["", heading, "=" * len(heading)]
        tables += corner_table(level, corner, groups, lanes, srams, view_note, windows)
        if lead_lines:
            tables += ["", f"Planned leads at {corner}: writers' mean against the group's latest pin (ps):",
                       f"{'Group':<17} {'Writers':<24} {'Mean':>8} {'Latest':>8} {'Lead':>8} {'Least':>8}"]
            tables += lead_lines
        record[corner] = {"groups": figures, "lanes": lanes, "srams": srams,
                          "loose": [sink["pin"] for sink in loose]}

    design = LEVELS[level]["design"]
    report = [
        f"Clock arrivals of {design}, functional mode (ps)",
        f"Database     {arguments.database}",
        f"Parasitics   {arguments.parasitics}",
        f"Constraints  {arguments.constraints}",
    ]
    if level == "top":
        report.append(f"Lane views   {Path(arguments.lane_views).resolve()}")
    report += [
        f"Plan         {arguments.plan or 'none'}",
        "",
        "Each figure is the late arrival of the clock's rising edge at a sink's clock pin, with the",
        "SDC's derates and the tree propagated on the routed wires. Sinks are the clock pins of",
        "registers, clock gates, SRAMs and lanes; a gate that drives an SRAM clock pin counts with",
        "the SRAM's groups. The spread is the group's maximum less its minimum.",
        f"Spare cells have their clock pins tied off and are left out: {spare_counts['register']} flops and "
        f"{spare_counts['gate']} clock gates.",
    ] + tables
    report += [""] + (faults or ["Every clock sink has an arrival and is in its group."])
    report += ["", f"clock_arrivals: {'FAIL' if faults else 'PASS'} {level}"
                   + (f": {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else "")]
    (out / f"{level}.rpt").write_text("\n".join(report) + "\n")
    (out / f"{level}.json").write_text(json.dumps({
        "level": level, "database": arguments.database, "parasitics": arguments.parasitics,
        "constraints": arguments.constraints, "plan": arguments.plan, "spares": spare_counts,
        "corners": record, "faults": faults,
    }, indent=1) + "\n")
    print("\n".join(report))
    if faults:
        for fault in faults:
            print(f"clock_arrivals: FAIL {level}: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
