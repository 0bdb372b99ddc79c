#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the cluster, both modes, SS and FF
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import ROOT, CheckError, kit_libraries, lane_instances, parasitics, parse_netlists, tcl_list  # noqa: E402

MODES = ("func", "scan_shift")
CORNERS = ("SS", "FF")


def run(mode, corner, arguments, lanes, out):
    stem = out / f"{mode}_{corner}"
    sdc = Path(arguments.constraints) / f"{arguments.top}.{mode}.sdc"
    if not sdc.is_file():
        raise CheckError(f"{sdc} not found")
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBS": tcl_list(kit_libraries(corner)),
        "FLAT_NETLISTS": tcl_list([arguments.lane_netlist, arguments.top_netlist]),
        "FLAT_TOP": arguments.top,
        "FLAT_LANES": tcl_list(lanes),
        "FLAT_SPEF_TOP": parasitics(arguments.top_parasitics, corner),
        "FLAT_SPEF_LANE": parasitics(arguments.lane_parasitics, corner),
        "FLAT_SDC": str(sdc),
        "FLAT_PROPAGATED": "0" if arguments.ideal_clocks else "1",
        "FLAT_OUT": str(stem),
    })
    log = Path(f"{stem}.log")
    status = subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(ROOT / "scripts/flat_timing.tcl"), str(log)],
                            cwd=ROOT, env=environment).returncode
    text = log.read_text() if log.is_file() else ""
    if status != 0 or "FLAT DONE" not in text:
        raise CheckError(f"{mode} {corner}: the timing script failed ({log})")
    # A constraint that matches nothing, or a net that the parasitics miss, is a
    # fault. A lane's port nets are split between the two levels' extractions, so
    # their loads inside the lane have no resistor to the top's driver (STA-3192):
    # that is counted and reported, not failed.
    errors = [line for line in text.splitlines()
              if re.match(r"\[?ERROR|Error:|\[WARNING STA-", line) and "STA-3192" not in line]
    if errors:
        raise CheckError(f"{mode} {corner}: {errors[0]} ({log})")
    values = {}
    unread = re.search(r"^FLAT unread_names ?(.*)$", text, re.M)
    if not unread:
        raise CheckError(f"{mode} {corner}: no list of unread inputs in {log}")
    values["unread"] = unread.group(1).replace("{", "").replace("}", "").split()
    values["references"] = [f"{mode} {corner} {line}" for line in re.findall(r"^FLAT reference (.+)$", text, re.M)]
    if not arguments.ideal_clocks and len(values["references"]) != 2:
        raise CheckError(f"{mode} {corner}: no port reference pin of the top for both clocks in {log}")
    for name, value in re.findall(r"^FLAT (\w+) (\S+)$", text, re.M):
        if name in ("unread_names", "reference"):
            continue
        if value == "none":
            # No path of that kind: a port figure stays open, a register figure is a fault
            if name.startswith("reg_"):
                raise CheckError(f"{mode} {corner}: no path between registers for {name} in {log}")
            values[name] = float("inf")
            continue
        try:
            values[name] = float(value)
        except ValueError:
            raise CheckError(f"{mode} {corner}: unreadable figure {name} '{value}'")
    for name in ("cells", "wns", "tns", "whs", "ths", "reg_wns", "reg_whs", "port_in_wns", "port_out_wns",
                 "port_in_whs", "port_out_whs", "unread_inputs"):
        if name not in values:
            raise CheckError(f"{mode} {corner}: no figure {name} in {log}")
    values["port_wns"] = min(values["port_in_wns"], values["port_out_wns"])
    values["port_whs"] = min(values["port_in_whs"], values["port_out_whs"])
    checks = text[text.index("FLAT unread_names"):text.index("FLAT checked")]
    # Unconstrained endpoints, less the inputs that no cell reads
    listed = re.search(r"There (?:are|is) \d+ unconstrained endpoints?\.?\n((?:  \S+\n)*)", checks)
    names = listed.group(1).split() if listed else []
    values["unconstrained"] = sum(int(number) for number in
                                  re.findall(r"There (?:are|is) (\d+) unconstrained endpoints?", checks))
    values["unread_unconstrained"] = len([name for name in names if name in values["unread"]])
    values["unconstrained"] -= values["unread_unconstrained"]
    values["unclocked"] = sum(int(number) for number in
                              re.findall(r"There (?:are|is) (\d+) (?:register/latch pins|unclocked)", checks))
    # Spare flops (spare_NN_flop, at the top or in a lane) have their clock
    # pin held by their group's tie cell, which the gated-flop check proves;
    # they are counted apart. Any other unclocked pin stays a fault.
    listed = re.search(r"There (?:are|is) \d+ unclocked register/latch pins?\.?\n((?:  \S+\n)*)", checks)
    clock_pins = listed.group(1).split() if listed else []
    if values["unclocked"] and len(clock_pins) != values["unclocked"]:
        raise CheckError(f"{mode} {corner}: {values['unclocked']} unclocked register pins but "
                         f"{len(clock_pins)} listed in {log}")
    values["spare_unclocked"] = len([pin for pin in clock_pins
                                     if re.fullmatch(r"(?:u_lane\d+/)?spare_\d+_flop/CLK", pin)])
    values["unclocked"] -= values["spare_unclocked"]
    values["warnings"] = [line for line in checks.splitlines() if line.startswith("Warning")
                          and not re.search(r"There (?:are|is) \d+ unconstrained endpoints?", line)
                          and not re.search(r"There (?:are|is) \d+ unclocked register/latch pins?", line)]
    values["split_loads"] = sum(int(number) for number in
                                re.findall(r"STA-3192\].*: (\d+) loads? of \d+ nets?", text))
    return values


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the cluster across its lanes")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-parasitics", help="folder of the top's SPEF, one per corner")
    parser.add_argument("--lane-parasitics", help="folder of the lane's SPEF, one per corner")
    parser.add_argument("--no-parasitics", action="store_true", help="time the netlists without wires")
    parser.add_argument("--ideal-clocks", action="store_true", help="netlists without clock trees")
    parser.add_argument("--top", default="vdec_cluster")
    parser.add_argument("--constraints", default="constraints", help="folder of the top's SDC, one per mode")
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
        for netlist in (arguments.top_netlist, arguments.lane_netlist):
            if not Path(netlist).is_file():
                raise CheckError(f"netlist {netlist} not found")
        lanes = lane_instances(parse_netlists([arguments.lane_netlist, arguments.top_netlist]), arguments.top)
        for mode in MODES:
            for corner in CORNERS:
                results[(mode, corner)] = run(mode, corner, arguments, lanes, out)
    except CheckError as error:
        print(f"flat_timing: FAIL {error}")
        return 1

    report = [
        "Flat timing of the cluster (ps)",
        f"Netlists    {arguments.top_netlist}, {arguments.lane_netlist} at {', '.join(lanes)}",
        f"Parasitics  {'extracted' if arguments.top_parasitics else 'none'}"
        f", clocks {'ideal' if arguments.ideal_clocks else 'propagated'}",
        "",
        f"{'Mode':<11} {'Corner':<6} {'Cells':>7} {'WNS':>9} {'TNS':>11} {'WHS':>9} {'THS':>11} "
        f"{'Reg WNS':>9} {'Reg WHS':>9} {'Port WNS':>9} {'Port WHS':>9} "
        f"{'Unconstrained':>13} {'Unclocked':>9} {'Split loads':>11}",
    ]
    figures = []
    faults = []
    notes = []
    for (mode, corner), values in results.items():
        report.append(f"{mode:<11} {corner:<6} {values['cells']:>7.0f} {values['wns']:>9.1f} {values['tns']:>11.1f} "
                      f"{values['whs']:>9.1f} {values['ths']:>11.1f} {values['reg_wns']:>9.1f} "
                      f"{values['reg_whs']:>9.1f} {values['port_wns']:>9.1f} {values['port_whs']:>9.1f} "
                      f"{values['unconstrained']:>13} {values['unclocked']:>9} {values['split_loads']:>11}")
        for name in ("wns", "tns", "whs", "reg_wns", "reg_whs", "port_wns", "port_whs"):
            figures.append(f"FIGURE flat_{mode}_{corner.lower()}_{name}_ps {values[name]:.1f}")
        figures.append(f"FIGURE flat_{mode}_{corner.lower()}_unconstrained {values['unconstrained']}")
        figures.append(f"FIGURE flat_{mode}_{corner.lower()}_split_loads {values['split_loads']}")
        if values["reg_wns"] < 0 or values["reg_whs"] < 0:
            faults.append(f"{mode} {corner}: negative slack between registers "
                          f"(WNS {values['reg_wns']:.1f}, WHS {values['reg_whs']:.1f})")
        if values["port_wns"] < 0 or values["port_whs"] < 0:
            faults.append(f"{mode} {corner}: negative slack on port paths "
                          f"(WNS {values['port_wns']:.1f}, WHS {values['port_whs']:.1f})")
        if values["unread_unconstrained"]:
            notes.append(f"{mode} {corner}: {values['unread_unconstrained']} unread inputs left out of the "
                         f"unconstrained endpoints")
        if values["spare_unclocked"]:
            notes.append(f"{mode} {corner}: {values['spare_unclocked']} spare flops' clock pins, held by "
                         f"their tie cells, left out of the unclocked register pins")
        if values["unconstrained"] or values["unclocked"]:
            faults.append(f"{mode} {corner}: {values['unconstrained']} unconstrained endpoints, "
                          f"{values['unclocked']} unclocked register pins")
        if values["warnings"] and not (values["unconstrained"] or values["unclocked"]):
            faults.append(f"{mode} {corner}: {values['warnings'][0]}")
    report += [""] + (faults or ["No negative slack on any path and no unconstrained endpoint."])
    if notes:
        report += [""] + notes
    references = sorted({line for values in results.values() for line in values["references"]})
    if references:
        report += ["", "Port budgets count from the pin nearest the mean arrival at the top's own registers:"]
        report += [f"  {line}" for line in references]
    if any(values["split_loads"] for values in results.values()):
        report += ["", "Split loads sit inside a lane on its port nets, whose wire from the top's driver",
                   "is in neither extraction, so paths through lane ports miss that part of their delay."]
    (out / "flat_timing.rpt").write_text("\n".join(report) + "\n")
    (out / "flat_timing.figures").write_text("\n".join(figures) + "\n")
    print("\n".join(report))
    print("\n".join(figures))
    if faults:
        print(f"flat_timing: FAIL {len(faults)} faults")
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
