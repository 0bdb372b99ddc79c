#!/usr/bin/env python3
# ============================================================================
# lane_enable_timing.py : lane-enable paths and lane clocks at SS and FF
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import FLOW_HOME, ROOT, CheckError, kit_libraries, parasitics, tcl_list  # noqa: E402

CORNERS = ("SS", "FF")
LANES = range(4)
KIT_LEFS = FLOW_HOME / "platforms/asap7/lef"
CELL_LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
TOP_MACROS = ("fakeregfile_128x64", "fakeram_256x128")
LANE_MACROS = ("fakeregfile_64x64", "fakeram_256x64")

ENABLE_REGISTER = "u_distributor.g_lane?{lane}?.u_gearbox.lane_clk_en*"
CAPTURE_REGISTER = "enable_capture*"


def existing(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} not found")
    return str(path)


# ============================================================================
# Lane timing view
# ============================================================================
def clock_tree_path(library, kind):
    """Rising-edge table of the clock pin's clock tree path in a Liberty view,
    as (slews, delays)."""
    text = Path(library).read_text()
    pin = re.search(r'pin\("?clk"?\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        raise CheckError(f"{library}: no pin clk")
    block = re.search(rf"timing_type : {kind};\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)", pin.group(1))
    if not block:
        raise CheckError(f"{library}: no {kind} on pin clk")
    template = re.search(rf"lu_table_template\({block.group(1)}\)\s*\{{[^}}]*index_1\(\"([^\"]+)\"\)", text)
    if not template:
        raise CheckError(f"{library}: no template {block.group(1)}")
    slews = [float(value) for value in template.group(1).split(",")]
    delays = [float(value) for value in block.group(2).split(",")]
    if len(slews) != len(delays):
        raise CheckError(f"{library}: {kind} table and its template differ in size")
    return slews, delays


def interpolate(table, slew):
    slews, delays = table
    if not slews[0] <= slew <= slews[-1]:
        raise CheckError(f"clock slew {slew} ps lies outside the view's table")
    for index in range(len(slews) - 1):
        if slews[index] <= slew <= slews[index + 1]:
            share = (slew - slews[index]) / (slews[index + 1] - slews[index])
            return delays[index] + share * (delays[index + 1] - delays[index])
    return delays[-1]


# ============================================================================
# Sessions
# ============================================================================
def session(name, corner, setup, out):
    stem = out / f"{name}_{corner}"
    Path(f"{stem}.paths.rpt").unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update(setup)
    environment["ENABLE_OUT"] = str(stem)
    log = Path(f"{stem}.log")
    status = subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(ROOT / "flow/cluster/lane_enable_timing.tcl"),
                             str(log)], cwd=ROOT, env=environment).returncode
    text = log.read_text() if log.is_file() else ""
    if status != 0 or "ENABLE DONE" not in text:
        raise CheckError(f"{name} {corner}: the timing script failed ({log})")
    # scan_en held low reaches the lanes' views as a constant (STA-3793), as
    # at sign-off; any other warning of the timer is a fault
    faults = [line for line in text.splitlines()
              if re.match(r"\[?ERROR|Error:|\[WARNING STA-|ENABLE_MISSING|ENABLE_UNROUTED", line)
              and "STA-3793" not in line]
    if faults:
        raise CheckError(f"{name} {corner}: {faults[0]} ({log})")

    result = {"clocks": {}, "paths": {}, "nets": {}, "ends": {}}
    for pin, late, early, slew in re.findall(r"^ENABLE_CLOCK (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        result["clocks"][pin] = (float(late), float(early), float(slew))
    for label, delay, slack, start, end in re.findall(r"^ENABLE_PATH (\S+) (max|min) (\S+) (\S+) (\S+)$", text, re.M):
        result["paths"][(label, delay)] = (float(slack), float(end) - float(start))
    for label, net, length in re.findall(r"^ENABLE_NET (\S+) (\S+) (\S+)$", text, re.M):
        result["nets"].setdefault(label, []).append((net, float(length)))
    for label, *values in re.findall(r"^ENABLE_ENDS (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        result["ends"][label] = [float(value) for value in values]
    return result


def expect(result, name, corner, labels, clocks):
    for label in labels:
        for delay in ("max", "min"):
            if (label, delay) not in result["paths"]:
                raise CheckError(f"{name} {corner}: no {delay} path {label}")
        if label not in result["ends"] or not result["nets"].get(label):
            raise CheckError(f"{name} {corner}: no routed nets or ends for {label}")
    for pin in clocks:
        if pin not in result["clocks"]:
            raise CheckError(f"{name} {corner}: no clock arrival at {pin}")


def main():
    parser = argparse.ArgumentParser(description="Lane-enable paths and lane clocks at SS and FF")
    parser.add_argument("--top-layout", default="build/signoff/vdec_cluster/layout/final.def")
    parser.add_argument("--top-parasitics", default="build/signoff/vdec_cluster/parasitics")
    parser.add_argument("--top-sdc", default="constraints/vdec_cluster.func.sdc")
    parser.add_argument("--lane-layout", default="build/signoff/vdec_lane/layout/final.def")
    parser.add_argument("--lane-parasitics", default="build/signoff/vdec_lane/parasitics")
    parser.add_argument("--lane-sdc", default="constraints/vdec_lane.func.sdc")
    parser.add_argument("--lane-views", default="build/lane/views")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    top_labels = [f"lane{lane}" for lane in LANES]
    top_paths = []
    for lane in LANES:
        top_paths += [f"lane{lane}", f"{ENABLE_REGISTER.format(lane=lane)}/CLK", f"u_lane{lane}/lane_clk_en"]
    top_clocks = [f"u_lane{lane}/clk" for lane in LANES]
    lane_clocks = [f"{CAPTURE_REGISTER}/CLK", "u_root_gate.u_icg/CLK"]
    results = {}
    try:
        cell_lefs = [existing(KIT_LEFS / name, "LEF") for name in CELL_LEFS]
        for corner in CORNERS:
            view = existing(Path(arguments.lane_views) / f"vdec_lane_{corner.lower()}.lib", "lane timing view")
            top = {
                "ENABLE_LEFS": tcl_list(cell_lefs + [existing(KIT_LEFS / f"{macro}.lef", "LEF") for macro in TOP_MACROS]
                                        + [existing(Path(arguments.lane_views) / "vdec_lane.lef", "lane abstract")]),
                "ENABLE_LIBS": tcl_list([str(path) for path in kit_libraries(corner)] + [view]),
                "ENABLE_DEF": existing(arguments.top_layout, "top layout"),
                "ENABLE_SPEF": parasitics(arguments.top_parasitics, corner),
                "ENABLE_SDC": existing(arguments.top_sdc, "constraints"),
                "ENABLE_PATHS": tcl_list(top_paths),
                "ENABLE_CLOCK_PINS": tcl_list(top_clocks),
            }
            results[("top", corner)] = session("top", corner, top, out)
            expect(results[("top", corner)], "top", corner, top_labels, top_clocks)

            lane = {
                "ENABLE_LEFS": tcl_list(cell_lefs + [existing(KIT_LEFS / f"{macro}.lef", "LEF") for macro in LANE_MACROS]),
                "ENABLE_LIBS": tcl_list(str(path) for path in kit_libraries(corner)),
                "ENABLE_DEF": existing(arguments.lane_layout, "lane layout"),
                "ENABLE_SPEF": parasitics(arguments.lane_parasitics, corner),
                "ENABLE_SDC": existing(arguments.lane_sdc, "constraints"),
                "ENABLE_PATHS": tcl_list(["capture", "lane_clk_en", f"{CAPTURE_REGISTER}/D"]),
                "ENABLE_CLOCK_PINS": tcl_list(lane_clocks),
            }
            results[("lane", corner)] = session("lane", corner, lane, out)
            expect(results[("lane", corner)], "lane", corner, ["capture"], lane_clocks)

            # Insertion inside each lane, from its view, at the slew the top's tree gives
            early = clock_tree_path(view, "min_clock_tree_path")
            late = clock_tree_path(view, "max_clock_tree_path")
            results[("inside", corner)] = {
                pin: (interpolate(early, values[2]), interpolate(late, values[2]))
                for pin, values in results[("top", corner)]["clocks"].items()}
    except CheckError as error:
        print(f"lane_enable_timing: FAIL {error}")
        return 1

    report = [
        "Lane-enable paths and lane clocks (ps, um)",
        f"Top     {arguments.top_layout}, parasitics {arguments.top_parasitics}",
        f"Lane    {arguments.lane_layout}, parasitics {arguments.lane_parasitics}",
        f"Views   {arguments.lane_views}",
        "",
        "Top: enable register to lane pin, timed with the lane's view",
        f"{'Lane':<6} {'Register x,y':>16} {'Pin x,y':>16} {'Distance':>9} {'Routed':>8}"
        f" {'Setup SS':>9} {'Hold SS':>8} {'Setup FF':>9} {'Hold FF':>8}",
    ]
    figures = []
    faults = []
    for lane in LANES:
        label = f"lane{lane}"
        x1, y1, x2, y2, routed = results[("top", "SS")]["ends"][label]
        slacks = [results[("top", corner)]["paths"][(label, delay)][0] for corner in CORNERS for delay in ("max", "min")]
        report.append(f"{lane:<6} {f'{x1:.1f},{y1:.1f}':>16} {f'{x2:.1f},{y2:.1f}':>16} {abs(x2 - x1) + abs(y2 - y1):>9.1f}"
                      f" {routed:>8.1f} {slacks[0]:>9.1f} {slacks[1]:>8.1f} {slacks[2]:>9.1f} {slacks[3]:>8.1f}")
        figures += [f"FIGURE lane_enable_{label}_routed_um {routed:.1f}",
                    f"FIGURE lane_enable_{label}_setup_ss_ps {slacks[0]:.1f}",
                    f"FIGURE lane_enable_{label}_hold_ff_ps {slacks[3]:.1f}"]
        faults += [f"{label}: negative slack {value:.1f} ps" for value in slacks if value < 0]

    x1, y1, x2, y2, routed = results[("lane", "SS")]["ends"]["capture"]
    report += ["", "Lane: pin to the free-running capture flop, timed with the lane's own budget",
               f"{'Pin x,y':>16} {'Flop x,y':>16} {'Distance':>9} {'Routed':>8} {'Delay SS':>9} {'Delay FF':>9}"
               f" {'Setup SS':>9} {'Hold FF':>8}"]
    delays = [results[("lane", corner)]["paths"][("capture", "max")][1] for corner in CORNERS]
    report.append(f"{f'{x1:.1f},{y1:.1f}':>16} {f'{x2:.1f},{y2:.1f}':>16} {abs(x2 - x1) + abs(y2 - y1):>9.1f}"
                  f" {routed:>8.1f} {delays[0]:>9.1f} {delays[1]:>9.1f}"
                  f" {results[('lane', 'SS')]['paths'][('capture', 'max')][0]:>9.1f}"
                  f" {results[('lane', 'FF')]['paths'][('capture', 'min')][0]:>8.1f}")

    report += ["", "Clock arrival at each lane's clk pin (top tree) and inside the lane (view's clock tree path)",
               f"{'Lane':<6} {'Corner':<6} {'Pin late':>9} {'Pin early':>9} {'Slew':>6} {'Inside min':>10}"
               f" {'Inside max':>10} {'Register max':>12}"]
    for lane in LANES:
        pin = f"u_lane{lane}/clk"
        for corner in CORNERS:
            late, early, slew = results[("top", corner)]["clocks"][pin]
            inside_early, inside_late = results[("inside", corner)][pin]
            report.append(f"{lane:<6} {corner:<6} {late:>9.1f} {early:>9.1f} {slew:>6.1f} {inside_early:>10.1f}"
                          f" {inside_late:>10.1f} {late + inside_late:>12.1f}")
            figures.append(f"FIGURE lane_clock_{lane}_{corner.lower()}_pin_ps {late:.1f}")
    for corner in CORNERS:
        capture, gate = (results[("lane", corner)]["clocks"][pin] for pin in lane_clocks)
        report.append(f"Inside the lane at {corner}: capture flop clock {capture[0]:.1f} ps, root gate clock"
                      f" {gate[0]:.1f} ps after the lane pin")

    report += [""] + (faults or ["No negative slack on the enable paths."])
    (out / "lane_enable_timing.rpt").write_text("\n".join(report) + "\n")
    (out / "lane_enable_timing.figures").write_text("\n".join(figures) + "\n")
    print("\n".join(report))
    if faults:
        print(f"lane_enable_timing: FAIL {len(faults)} faults")
        return 1
    print("lane_enable_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
