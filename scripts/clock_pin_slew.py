#!/usr/bin/env python3
# ============================================================================
# clock_pin_slew.py : slew at every clock pin of a routed level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import FLOW_HOME, MACROS, ROOT, CheckError, kit_libraries, tcl_list  # noqa: E402

LIMIT_PS = 60.0
CORNER = "TT"
KINDS = ("register", "gate", "macro", "lane", "buffer", "inverter", "other")
KIND_NAMES = {
    "register": "register clock pins",
    "gate":     "clock-gate clock pins",
    "macro":    "SRAM and register-file clock pins",
    "lane":     "lane clk pins",
    "buffer":   "clock buffer inputs",
    "inverter": "clock inverter inputs",
    "other":    "pins of other cells",
}

LEVELS = {
    "lane": {
        "design":    "vdec_lane",
        "database":  "build/lane/results/asap7/vdec_lane/base/6_final.odb",
        "sdc":       "constraints/vdec_lane.func.sdc",
        "macros":    ("fakeregfile_64x64", "fakeram_256x64"),
        "clocks":    ("clk",),
        "kinds":     ("register", "gate", "macro", "buffer"),
        "lanes":     0,
    },
    "top": {
        "design":    "vdec_cluster",
        "database":  "build/cluster/results/asap7/vdec_cluster/base/6_final.odb",
        "sdc":       "constraints/vdec_cluster.func.sdc",
        "macros":    ("fakeregfile_128x64", "fakeram_256x128"),
        "clocks":    ("clk", "ring_clk"),
        "kinds":     ("register", "gate", "macro", "buffer", "lane"),
        "lanes":     4,
    },
}

# Spare flops and clock gates have their clock pins held by their group's
# tie cell, so no clock reaches them
SPARE_PIN = re.compile(r"spare_\d+_(?:flop|gate)/CLK")

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "pin":        re.compile(rf"SLEW_PIN {NAME} ({'|'.join(KINDS)}) {NAME} {NAME} {NUMBER} {NUMBER} {NAME} {NAME}"),
    "clock":      re.compile(rf"SLEW_CLOCK {NAME} (\d+)"),
    "count":      re.compile(r"SLEW_COUNT network_input_pins (\d+)"),
    "missed":     re.compile(rf"SLEW_MISSED {NAME} {NAME}"),
    "unclocked":  re.compile(rf"SLEW_UNCLOCKED {NAME}"),
    "open":       re.compile(rf"SLEW_OPEN {NAME} {NAME}"),
    "no_cell":    re.compile(rf"SLEW_NO_CELL {NAME} {NAME} {NAME}"),
    "done":       re.compile(r"SLEW DONE"),
}


def existing(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} not found")
    return str(Path(path).resolve())


# ============================================================================
# Timing session
# ============================================================================
def session(arguments, level, out):
    settings = LEVELS[level]
    libraries = [str(path) for path in kit_libraries(arguments.corner)
                 if Path(path).stem not in MACROS or Path(path).stem in settings["macros"]]
    lane_cells = []
    if level == "top":
        libraries.append(existing(Path(arguments.lane_views) / f"vdec_lane_{arguments.corner.lower()}.lib",
                                  "lane timing view"))
        lane_cells = ["vdec_lane"]

    environment = dict(os.environ)
    environment.update({
        "SLEW_PLATFORM":    str(FLOW_HOME / "platforms/asap7"),
        "SLEW_LIBS":        tcl_list(libraries),
        "SLEW_DATABASE":    existing(arguments.database, "database"),
        "SLEW_PARASITICS":  existing(arguments.parasitics, "parasitics"),
        "SLEW_SDC":         existing(arguments.constraints, "constraints"),
        "SLEW_MACRO_CELLS": tcl_list(settings["macros"]),
        "SLEW_LANE_CELLS":  tcl_list(lane_cells),
    })
    log = out / f"{level}.log"
    log.unlink(missing_ok=True)
    status = subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(ROOT / "scripts/clock_pin_slew.tcl"), str(log)],
                            cwd=ROOT, env=environment).returncode
    text = log.read_text() if log.is_file() else ""
    if status != 0 or not re.search(r"^SLEW DONE$", text, re.M):
        raise CheckError(f"the timing script failed ({log})")
    result = read_log(text, log)
    # scan_en held low reaches the lanes' views as a constant (STA-3793), as
    # at sign-off; any other warning of the timer is a fault
    result["warnings"] = [line for line in text.splitlines()
                          if re.match(r"\[?ERROR|Error:|\[WARNING", line) and "STA-3793" not in line]
    return result


def read_log(text, log):
    found = {key: [] for key in LINES}
    for line in text.splitlines():
        if not line.startswith("SLEW"):
            continue
        for key, pattern in LINES.items():
            match = pattern.fullmatch(line.rstrip())
            if match:
                found[key].append(match.groups())
                break
        else:
            raise CheckError(f"unparsed line '{line}' ({log})")
    if len(found["count"]) != 1:
        raise CheckError(f"no count of the timer's clock network in {log}")

    pins = []
    for clock, kind, pin, cell, rise, fall, driver, driver_cell in found["pin"]:
        pins.append({"clock": clock, "kind": kind, "pin": pin, "cell": cell, "slew": max(float(rise), float(fall)),
                     "driver": driver, "driver_cell": driver_cell})
    return {
        "pins":      pins,
        "clocks":    {clock: int(sources) for clock, sources in found["clock"]},
        "network":   int(found["count"][0][0]),
        "missed":    [pin for pin, clocks in found["missed"]],
        "unclocked": [pin for (pin,) in found["unclocked"]],
        "open":      [f"{driver} ({clock})" for clock, driver in found["open"]],
        "no_cell":   [f"{pin} ({reference})" for clock, pin, reference in found["no_cell"]],
    }


# ============================================================================
# Judgement
# ============================================================================
def faults_of(result, level, limit, corner):
    settings = LEVELS[level]
    faults = list(result["warnings"])
    for clock in settings["clocks"]:
        if not any(pin["clock"] == clock for pin in result["pins"]):
            faults.append(f"no pin of clock {clock}")
    for kind in settings["kinds"]:
        if not any(pin["kind"] == kind for pin in result["pins"]):
            faults.append(f"no {KIND_NAMES[kind]}")
    lanes = len({pin["pin"] for pin in result["pins"] if pin["kind"] == "lane"})
    if lanes != settings["lanes"]:
        faults.append(f"{lanes} lane clk pins reached, {settings['lanes']} expected")
    traced = len({pin["pin"] for pin in result["pins"]})
    if traced != result["network"]:
        faults.append(f"{traced} pins traced but {result['network']} in the timer's clock network")
    unclocked = [pin for pin in result["unclocked"] if not SPARE_PIN.fullmatch(pin)]
    for pins, what in ((result["missed"], "pins in a clock network not reached by the trace"),
                       (unclocked, "clock pins with no clock"),
                       (result["open"], "clock drivers with no net"),
                       (result["no_cell"], "pins on a clock with no timing view")):
        if pins:
            faults.append(f"{len(pins)} {what}, first {pins[0]}")

    over = sorted((pin for pin in result["pins"] if pin["slew"] > limit), key=lambda pin: (-pin["slew"], pin["pin"]))
    if over:
        worst = over[0]
        faults.append(f"{len(over)} clock pins over {limit:.1f} ps at {corner}, worst {worst['slew']:.2f} ps at "
                      f"{worst['pin']} behind {worst['driver']} ({worst['driver_cell']})")
    return faults, over


def report_of(arguments, level, result, faults, over):
    limit = arguments.limit_ps
    pins = sorted(result["pins"], key=lambda pin: (-pin["slew"], pin["pin"]))
    lines = [
        f"Clock pin slew of the {LEVELS[level]['design']} level at {arguments.corner}, functional mode (ps)",
        f"Database     {arguments.database}",
        f"Parasitics   {arguments.parasitics}",
        f"Constraints  {arguments.constraints}",
        f"Limit        {limit:.1f} ps on every pin, on the larger of its late rise and fall slews",
        "",
        "Pins read by kind and clock, with the worst of each:",
        f"{'Kind':<34} {'Clock':<9} {'Pins':>6} {'Worst':>8} {'Over':>6}  Worst pin",
    ]
    figures = []
    for kind in KINDS:
        for clock in sorted(result["clocks"]):
            group = [pin for pin in pins if pin["kind"] == kind and pin["clock"] == clock]
            if not group:
                lines.append(f"{KIND_NAMES[kind]:<34} {clock:<9} {0:>6} {'-':>8} {0:>6}")
                continue
            count = len([pin for pin in group if pin["slew"] > limit])
            lines.append(f"{KIND_NAMES[kind]:<34} {clock:<9} {len(group):>6} {group[0]['slew']:>8.2f} {count:>6}  "
                         f"{group[0]['pin']}")
            figures.append(f"FIGURE clock_pin_slew_{level}_{clock}_{kind}_worst_ps {group[0]['slew']:.2f}")
        figures.append(f"FIGURE clock_pin_slew_{level}_{kind}_pins "
                       f"{len([pin for pin in pins if pin['kind'] == kind])}")
    lines += [
        f"{'every pin':<34} {'':<9} {len(pins):>6} {pins[0]['slew'] if pins else 0:>8.2f} {len(over):>6}",
        "",
        f"The timer holds {result['network']} input pins in a clock network and the trace from the clock "
        f"sources reached {len({pin['pin'] for pin in pins})}.",
        f"Clock pins held by spare cells' tie cells, left out: "
        f"{len([pin for pin in result['unclocked'] if SPARE_PIN.fullmatch(pin)])}",
        "",
        "Worst pins:",
        f"{'Slew':>8}  {'Kind':<9} {'Cell':<24} {'Pin':<48} Driver",
    ]
    for pin in pins[:arguments.worst]:
        lines.append(f"{pin['slew']:>8.2f}  {pin['kind']:<9} {pin['cell']:<24} {pin['pin']:<48} "
                     f"{pin['driver']} ({pin['driver_cell']})")

    if over:
        drivers = {}
        for pin in over:
            drivers.setdefault((pin["driver"], pin["driver_cell"]), []).append(pin)
        lines += ["", f"Drivers of the pins over {limit:.1f} ps:",
                  f"{'Pins over':>9} {'Worst':>8}  {'Kinds':<20} Driver"]
        for (driver, cell), group in sorted(drivers.items(), key=lambda item: -item[1][0]["slew"]):
            kinds = ",".join(sorted({pin["kind"] for pin in group}))
            lines.append(f"{len(group):>9} {group[0]['slew']:>8.2f}  {kinds:<20} {driver} ({cell})")

    lines += [""] + (faults or [f"Every clock pin is within {limit:.1f} ps."])
    lines += ["", f"clock_pin_slew: {'FAIL' if faults else 'PASS'} {level}"
                  + (f": {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else "")]
    figures.append(f"FIGURE clock_pin_slew_{level}_worst_ps {pins[0]['slew'] if pins else 0:.2f}")
    figures.append(f"FIGURE clock_pin_slew_{level}_over {len(over)}")
    return lines, figures


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock pin of a routed level")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--database", help="routed database of the level")
    parser.add_argument("--parasitics", help="its SPEF, by default beside the database")
    parser.add_argument("--constraints", help="functional-mode SDC of the level")
    parser.add_argument("--lane-views", default="build/lane/views", help="folder of the lane's timing views (top)")
    parser.add_argument("--corner", choices=("SS", "TT", "FF"), default=CORNER)
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS)
    parser.add_argument("--worst", type=int, default=20, help="pins listed in the report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    level = arguments.level
    arguments.database = arguments.database or LEVELS[level]["database"]
    arguments.parasitics = arguments.parasitics or str(Path(arguments.database).with_suffix(".spef"))
    arguments.constraints = arguments.constraints or LEVELS[level]["sdc"]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in (out / f"{level}.rpt", out / f"{level}.figures"):
        stale.unlink(missing_ok=True)
    try:
        result = session(arguments, level, out)
    except CheckError as error:
        print(f"clock_pin_slew: FAIL {level}: {error}")
        return 1

    faults, over = faults_of(result, level, arguments.limit_ps, arguments.corner)
    report, figures = report_of(arguments, level, result, faults, over)
    (out / f"{level}.rpt").write_text("\n".join(report) + "\n")
    (out / f"{level}.figures").write_text("\n".join(figures) + "\n")
    print("\n".join(report))
    if faults:
        for fault in faults:
            print(f"clock_pin_slew: FAIL {level}: {fault}")
        return 1
    print(f"clock_pin_slew: PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
