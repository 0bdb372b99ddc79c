#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare cell groups of a routed level and their reach
# ============================================================================

import argparse
import math

import numpy
import re
import sys

SPARE = re.compile(r"^\s*-\s+(spare_(\d+)_(\w+))\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
NET = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(spare_\S+)\s+(\S+)\s*\)")
OUTPUTS = {"Y", "QN", "GCLK", "H", "L"}
KINDS = ("nand2", "nor2", "inv0", "inv1", "buf0", "buf1", "aoi21", "oai21", "flop", "gate", "tie")


class TableError(Exception):
    pass


def read_def(path, site_height):
    units, rows, cells, pins = None, [], {}, {}
    net, inside = None, False
    try:
        text = open(path)
    except OSError as error:
        raise TableError("cannot read %s: %s" % (path, error))
    with text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = ROW.match(line)
            if match:
                site, x, y, count, lines, step_x, step_y = match.groups()
                rows.append((int(x), int(y), int(x) + int(count) * int(step_x), int(y)))
                continue
            match = SPARE.match(line)
            if match:
                name, group, kind, master, x, y = match.groups()
                cells.setdefault(int(group), []).append((kind, master, int(x), int(y)))
                continue
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                continue
            if inside:
                match = NET.match(line)
                if match:
                    net = match.group(1)
                for inst, pin in CONNECTION.findall(line.split("+")[0] if "+" in line else line):
                    if inst.startswith("spare_"):
                        pins.setdefault(inst, {})[pin] = net
    if units is None or not rows:
        raise TableError("%s has no units or no rows" % path)
    if not pins:
        raise TableError("%s connects no spare cell" % path)
    return units, rows, cells, pins


def main():
    parser = argparse.ArgumentParser(description="Spare groups of a routed DEF, with their reach over the rows")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="um from any row point to a group")
    parser.add_argument("--out", help="table to write, reStructuredText")
    arguments = parser.parse_args()

    try:
        units, rows, groups, pins = read_def(arguments.layout, 0)
        if not groups:
            raise TableError("%s holds no spare group" % arguments.layout)
        boxes = {}
        for group, cells in sorted(groups.items()):
            kinds = sorted(kind for kind, master, x, y in cells)
            if kinds != sorted(KINDS):
                raise TableError("group %d holds %s, not %s" % (group, ",".join(kinds), ",".join(KINDS)))
            xs = [x for kind, master, x, y in cells]
            ys = [y for kind, master, x, y in cells]
            boxes[group] = (min(xs), min(ys), max(xs), max(ys))
    except TableError as error:
        print("spare_table: FAIL: %s" % error)
        return 1

    # Used cells: an input off the group's tie net, or a driven output
    used = {}
    for group, cells in groups.items():
        tie = "spare_%02d_low" % group
        for kind, master, x, y in cells:
            if kind == "tie":
                continue
            connections = pins.get("spare_%02d_%s" % (group, kind), {})
            inputs = [net for pin, net in connections.items() if pin not in OUTPUTS]
            outputs = [net for pin, net in connections.items() if pin in OUTPUTS]
            if kind != "flop" and not inputs:
                raise_error = "spare_%02d_%s has no input on any net" % (group, kind)
                print("spare_table: FAIL: %s" % raise_error)
                return 1
            if any(net != tie for net in inputs) or outputs:
                used.setdefault(group, []).append(kind)

    # Reach: every second micron of every fourth row against the nearest
    # group, and against the nearest group whose cell of each kind is free
    points = []
    step = 2 * units
    for index, (x0, y, x1, y_end) in enumerate(sorted(rows, key=lambda row: (row[1], row[0]))):
        if index % 4 == 0:
            points.extend((x, y) for x in range(x0, x1 + 1, step))
    points = numpy.array(points, dtype=float)

    def reach(selected):
        if not selected:
            return float("inf"), None
        nearest = numpy.full(len(points), numpy.inf)
        for bx0, by0, bx1, by1 in selected:
            dx = points[:, 0] - numpy.clip(points[:, 0], bx0, bx1)
            dy = points[:, 1] - numpy.clip(points[:, 1], by0, by1)
            nearest = numpy.minimum(nearest, numpy.hypot(dx, dy))
        index = int(numpy.argmax(nearest))
        return nearest[index] / units, tuple(points[index])

    worst_um, worst_point = reach(list(boxes.values()))
    free = {}
    for kind in KINDS:
        if kind == "tie":
            continue
        selected = [box for group, box in boxes.items() if kind not in used.get(group, [])]
        free[kind] = (len(selected), reach(selected)[0])

    lines = ["Spare cell groups of the %s, generated by scripts/spare_table.py from its routed DEF." % arguments.level,
             "Each group holds %s. Places are the group's lower left corner, in um; used cells are those" % ", ".join(KINDS),
             "whose inputs have left the group's tie net.", "",
             "=====  ========  ========  ==============================",
             "Group  x         y         Used",
             "=====  ========  ========  =============================="]
    for group, (x0, y0, x1, y1) in sorted(boxes.items()):
        lines.append("%-5s  %-8.3f  %-8.3f  %s" % ("%02d" % group, x0 / units, y0 / units,
                                                    ", ".join(sorted(used.get(group, []))) or "-"))
    lines.append("=====  ========  ========  ==============================")
    lines.append("")
    lines.append("%d groups of %d cells, %d cells used. The farthest row point sampled lies %.1f um from a group." %
                 (len(boxes), len(KINDS), sum(len(kinds) for kinds in used.values()), worst_um))
    lines.append("")
    lines.append("Free cells by kind, with the farthest row point sampled from a group whose cell of that kind is free.")
    lines.append("")
    lines.append("=====  ===========  ===========")
    lines.append("Kind   Free groups  Farthest um")
    lines.append("=====  ===========  ===========")
    for kind, (count, distance) in free.items():
        lines.append("%-5s  %-11d  %-11.1f" % (kind, count, distance))
    lines.append("=====  ===========  ===========")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    for kind, (count, distance) in free.items():
        print("spare_table: %s free in %d groups, farthest row point %.1f um" % (kind, count, distance))

    verdict = "PASS" if worst_um <= arguments.reach else "FAIL"
    where = "" if worst_point is None else " at (%.1f, %.1f)" % (worst_point[0] / units, worst_point[1] / units)
    print("spare_table: %s: %s, %d groups, farthest row point %.1f um from a group%s, limit %.0f um"
          % (verdict, arguments.level, len(boxes), worst_um, where, arguments.reach))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
