#!/usr/bin/env python3
# ============================================================================
# clock_repair_effect.py : clock arrivals before and after the routed repair
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from activity import FLOW_HOME, CheckError, kit_libraries, tcl_list  # noqa: E402

LEVELS = {
    "lane": {"design": "vdec_lane", "sdc": "constraints/vdec_lane.func.sdc",
             "macros": ("fakeregfile_64x64", "fakeram_256x64")},
    "top":  {"design": "vdec_cluster", "sdc": "constraints/vdec_cluster.func.sdc",
             "macros": ("fakeregfile_128x64", "fakeram_256x128")},
}

# A repair buffer should end a long wire at a register or macro. One that
# drives a clock gate, a tree buffer or a lane moves a whole subtree.
SUBTREE = re.compile(r"^(ICG|BUF|CKINV|INV|vdec_lane)")


def arrivals(arguments, name, database, spef):
    settings = LEVELS[arguments.level]
    libraries = [str(path) for path in kit_libraries("SS")
                 if path.stem not in ("fakeregfile_64x64", "fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128")
                 or path.stem in settings["macros"]]
    if arguments.level == "top":
        view = Path(arguments.lane_views) / "vdec_lane_ss.lib"
        if not view.is_file():
            raise CheckError(f"{view} not found")
        libraries.append(str(view.resolve()))
    if not Path(database).is_file():
        raise CheckError(f"{database} not found")
    if spef and not Path(spef).is_file():
        raise CheckError(f"{spef} not found")
    out = Path(arguments.out)
    table = out / f"{name}.txt"
    log = out / f"{name}.log"
    for stale in (table, log):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CASE_PLATFORM": str(FLOW_HOME / "platforms/asap7"),
        "CASE_LIBS": tcl_list(libraries),
        "CASE_DATABASE": str(Path(database).resolve()),
        "CASE_SPEF": str(Path(spef).resolve()) if spef else "",
        "CASE_SDC": settings["sdc"],
        "CASE_OUT": str(table.resolve()),
    })
    status = subprocess.run([str(ROOT / "tools/timing_shell.sh"), str(HERE / "clock_latency.tcl"), str(log)],
                            cwd=ROOT, env=environment).returncode
    Path(f"{table}.spef").unlink(missing_ok=True)
    text = log.read_text() if log.is_file() else ""
    if status != 0 or not re.search(r"^LATENCY DONE$", text, re.M) or not table.is_file():
        raise CheckError(f"the timing script failed on {database} ({log})")
    result = {}
    for line in table.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"unreadable line '{line}' in {table}")
        result[words[0]] = float(words[1])
    count = re.search(r"^LATENCY_COUNT (\d+)$", text, re.M)
    if not count or int(count.group(1)) != len(result) or not result:
        raise CheckError(f"no clock pins, or a count that differs from the table, in {log}")
    buffers = []
    for match in re.finditer(r"^LATENCY_BUFFER (\S+) (\S+) (\S+) (\S+) (\S*)$", text, re.M):
        loads = [load.split(":") for load in match.group(5).split(",") if load]
        buffers.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4)), loads))
    spares = {match.group(1): match.groups()[1:] for match in
              re.finditer(r"^LATENCY_SPARE (\S+) (-?\d+) (-?\d+) (\S+)$", text, re.M)}
    return result, buffers, spares


def unit(pin):
    parts = pin.replace("\\", "").split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0].split("/")[0]


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals at SS before and after a level's routed repair stage")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--before", required=True, help="routed database before the repair stage")
    parser.add_argument("--after", required=True, help="final database")
    parser.add_argument("--lane-views", default="build/lane/views")
    parser.add_argument("--limit-ps", type=float, default=10.0, help="largest move allowed at a clock pin")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)

    try:
        before, _, spares_before = arrivals(arguments, "before", arguments.before, "")
        after, buffers, spares_after = arrivals(arguments, "after", arguments.after, "")
    except CheckError as error:
        print(f"clock_repair_effect: FAIL {arguments.level}: {error}")
        return 1

    faults = []
    common = sorted(set(before) & set(after))
    if len(common) < 0.99 * len(before):
        faults.append(f"only {len(common)} of {len(before)} clock pins found in both databases")
    # Both databases are extracted here with the same rules. A shift common
    # to every pin (the median) is taken off, so that the moves are skew.
    raw = sorted(after[pin] - before[pin] for pin in common)
    shift = raw[len(raw) // 2] if raw else 0.0
    moves = {pin: after[pin] - before[pin] - shift for pin in common}

    print(f"Clock arrival at SS (late, rising) at {len(common)} clock pins of {LEVELS[arguments.level]['design']}")
    print(f"before {arguments.before}, after {arguments.after}, both extracted here")
    print(f"Median move {shift:+.1f} ps, taken off every move below")
    print("")
    print(f"Repair buffers in the final database: {len(buffers)}")
    subtree = 0
    if buffers:
        print(f"  {'Buffer':<18} {'Cell':<20} {'From driver':>11} {'Input slew':>10}  Loads")
    for name, master, reach, slew, loads in buffers:
        kinds = sorted({cell for _, cell in loads})
        ahead = any(SUBTREE.match(cell) for cell in kinds)
        subtree += ahead
        print(f"  {name:<18} {master:<20} {reach:>8.1f} um {slew:>7.1f} ps  {','.join(pin for pin, _ in loads)[:60]}"
              f"{'  (ahead of a subtree)' if ahead else ''}")
    if subtree:
        faults.append(f"{subtree} repair buffers drive a clock gate, tree buffer or lane, so each adds a stage to a subtree")

    print("")
    print("Units with a pin moved by more than the limit (ps, after less before, less the median):")
    print(f"  {'Unit':<40} {'Pins':>6} {'Later':>7} {'Earlier':>8} {'Most':>8} {'Least':>8}")
    groups = collections.defaultdict(list)
    for pin, move in moves.items():
        groups[unit(pin)].append(move)
    for name, group in sorted(groups.items(), key=lambda item: -max(abs(value) for value in item[1])):
        later = len([value for value in group if value > arguments.limit_ps])
        earlier = len([value for value in group if value < -arguments.limit_ps])
        if later or earlier:
            print(f"  {name:<40} {len(group):>6} {later:>7} {earlier:>8} {max(group):>8.1f} {min(group):>8.1f}")
    far = [pin for pin, move in moves.items() if abs(move) > arguments.limit_ps]
    spread_before = max(before[pin] for pin in common) - min(before[pin] for pin in common)
    spread_after = max(after[pin] for pin in common) - min(after[pin] for pin in common)
    print("")
    print(f"Pins moved by more than {arguments.limit_ps:.1f} ps: {len(far)} "
          f"(latest {max(moves.values()):+.1f} ps, earliest {min(moves.values()):+.1f} ps)")
    print(f"Arrival spread over all pins: {spread_before:.1f} ps before, {spread_after:.1f} ps after")
    for pin in sorted(far, key=lambda pin: -abs(moves[pin]))[:10]:
        print(f"  {moves[pin]:+8.1f}  {before[pin]:8.1f} -> {after[pin]:8.1f}  {pin}")
    if far:
        faults.append(f"{len(far)} clock pins moved by more than {arguments.limit_ps:.1f} ps after the tree was built")

    # Spare cells stay where the spare table puts them
    moved = [name for name in spares_before if spares_after.get(name, ("",))[:2] != spares_before[name][:2]]
    print("")
    print(f"Spare cells: {len(spares_before)} before, {len(spares_after)} after, {len(moved)} moved or missing")
    if not spares_before or moved or len(spares_after) != len(spares_before):
        faults.append(f"spare cells {len(spares_before)} before and {len(spares_after)} after, {len(moved)} moved")

    print("")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"clock_repair_effect: {'FAIL' if faults else 'PASS'} {arguments.level}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
