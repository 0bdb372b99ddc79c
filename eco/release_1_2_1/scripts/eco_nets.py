#!/usr/bin/env python3
# ============================================================================
# eco_nets.py : nets that an ECO rerouted, with their wire lengths
# ============================================================================

import argparse
import re
import sys

NET = re.compile(r"^\s*-\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class NetError(Exception):
    pass


def read_nets(path):
    nets, units, current, inside = {}, None, None, False
    try:
        text = open(path)
    except OSError as error:
        raise NetError("cannot read %s: %s" % (path, error))
    with text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = NET.match(line)
            if match:
                current = match.group(1)
                nets[current] = []
            if current is not None:
                nets[current].append(line.strip())
    if units is None or not nets:
        raise NetError("%s has no units or no nets" % path)
    return units, nets


def length(lines, units):
    """Wire length of a net's regular routing, in microns"""
    total = 0
    for line in lines:
        match = re.search(r"(?:ROUTED|NEW)\s+\S+\s+(.*)", line)
        if not match:
            continue
        last = None
        for x, y in POINT.findall(match.group(1)):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / units


def pins(lines):
    head = " ".join(lines).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Nets whose wires differ between two routed DEFs")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--out", help="list of the nets, one a line")
    arguments = parser.parse_args()
    try:
        units, start = read_nets(arguments.start)
        _, final = read_nets(arguments.final)
    except NetError as error:
        print("eco_nets: FAIL: %s" % error)
        return 1

    rows = []
    for name in sorted(set(start) | set(final)):
        before, after = start.get(name), final.get(name)
        if before == after:
            continue
        if before is None:
            kind = "new"
        elif after is None:
            kind = "removed"
        else:
            kind = "pins" if pins(before) != pins(after) else "wires"
        rows.append((name, kind, length(before or [], units), length(after or [], units)))

    print("%-24s %-8s %10s %10s" % ("net", "change", "before_um", "after_um"))
    for name, kind, before, after in rows:
        print("%-24s %-8s %10.1f %10.1f" % (name, kind, before, after))
    new = [row for row in rows if row[1] == "new"]
    longest = max(new, key=lambda row: row[3]) if new else None
    print("eco_nets: %d nets rerouted (%d new, %d with other pins, %d moved only)%s" % (
        len(rows), len(new), len([row for row in rows if row[1] == "pins"]),
        len([row for row in rows if row[1] == "wires"]),
        ", longest new net %s %.1f um" % (longest[0], longest[3]) if longest else ""))
    if arguments.out:
        with open(arguments.out, "w") as listing:
            listing.write("".join("%s %s\n" % (name, kind) for name, kind, before, after in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
