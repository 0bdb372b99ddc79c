#!/usr/bin/env python3
# ============================================================================
# gds_layer_diff.py : layers that differ between two GDS files
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import klayout.db as kdb

NAME = re.compile(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>")
MASK = re.compile(r"^(M\d|V\d|Pad)$")


def layer_names(path):
    names = {}
    with open(path) as properties:
        for match in NAME.finditer(properties.read()):
            layer, datatype, name, purpose = match.groups()
            names[(int(layer), int(datatype))] = "%s %s" % (name, purpose)
    if not names:
        raise ValueError("%s names no layers" % path)
    return names


def child_layers(layout, name):
    cell = layout.cell(name)
    keys = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError("%s has no cell %s" % (path, name))
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells" % (path, len(tops)))
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", help="top cell, if the files hold several")
    parser.add_argument("--layers", required=True, help="layer properties file that names the layers")
    parser.add_argument("--allow", default="", help="comma-separated masks that may differ, such as M1,V1")
    parser.add_argument("--out", help="table of the differing layers")
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layers)
        layouts, tops = [], []
        for path in (arguments.old, arguments.new):
            layout = kdb.Layout()
            layout.read(path)
            layouts.append(layout)
            tops.append(top_cell(layout, path, arguments.top))
    except (OSError, RuntimeError, ValueError) as error:
        print("gds_layer_diff: FAIL: %s" % error)
        return 1

    if layouts[0].dbu != layouts[1].dbu:
        print("gds_layer_diff: FAIL: database units differ")
        return 1

    # Cells by name, each compared on its own shapes and its placements, so
    # that a layer is read flat only where it differs
    rows = {}
    boxes = []
    cells = [{cell.name: cell for cell in layout.each_cell()} for layout in layouts]
    placements_differ = []
    for name in sorted(set(cells[0]) | set(cells[1])):
        pair = [cell_map.get(name) for cell_map in cells]
        if None in pair:
            placements_differ.append("cell %s is only in %s" % (name, arguments.old if pair[1] is None else arguments.new))
            continue
        # A placement that only one side has counts on the layers of the
        # placed cell: a via's are routing masks, any other cell's are not
        placed = []
        for cell in pair:
            placed.append(Counter((instance.cell.name, str(instance.cplx_trans)) for instance in cell.each_inst()))
        for side, extra in ((0, placed[0] - placed[1]), (1, placed[1] - placed[0])):
            for (child, trans), number in extra.items():
                layers = child_layers(layouts[side], child)
                masks = {names.get(key, "unnamed").split()[0] for key in layers}
                if not masks or not all(MASK.match(mask) for mask in masks):
                    placements_differ.append("cell %s places %s at %s in one file only" % (name, child, trans))
                    continue
                for instance in pair[side].each_inst():
                    if instance.cell.name == child and str(instance.cplx_trans) == trans:
                        boxes.append(instance.bbox())
                for key in layers:
                    count, area = rows.get(key, (0, 0.0))
                    rows[key] = (count + number, area)
        keys = set()
        for layout in layouts:
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        for key in keys:
            regions = []
            for layout, cell in zip(layouts, pair):
                index = layout.find_layer(kdb.LayerInfo(*key))
                region = kdb.Region()
                if index is not None:
                    region = kdb.Region(cell.shapes(index))
                regions.append(region)
            if regions[0].is_empty() and regions[1].is_empty():
                continue
            difference = regions[0] ^ regions[1]
            if not difference.is_empty():
                boxes.extend(polygon.bbox() for polygon in difference.each())
                count, area = rows.get(key, (0, 0.0))
                rows[key] = (count + difference.count(), area + difference.area() * layouts[0].dbu ** 2)
    # Flat shapes of every cell around each difference, so that a via landing
    # on a cell's own pin metal does not count as a change of that layer
    window = kdb.Region([box.enlarged(100, 100) for box in boxes])
    window.merge()
    exact = {}
    if not window.is_empty():
        for key in sorted(rows):
            regions = []
            for layout, top in zip(layouts, tops):
                index = layout.find_layer(kdb.LayerInfo(*key))
                region = kdb.Region()
                if index is not None:
                    for part in window.each():
                        region += kdb.Region(top.begin_shapes_rec_overlapping(index, part.bbox()))
                regions.append(region & window)
            difference = regions[0] ^ regions[1]
            if not difference.is_empty():
                exact[key] = (difference.count(), difference.area() * layouts[0].dbu ** 2)
    rows = [(key, names.get(key, "unnamed"), count, area) for key, (count, area) in sorted(exact.items())]
    for line in placements_differ:
        print("gds_layer_diff: FAIL: %s" % line)

    allowed = {name for name in arguments.allow.split(",") if name}
    lines = ["%d/%d %s: %d shapes, %.4f um2" % (key + (name, count, area)) for key, name, count, area in rows]
    text = "\n".join(lines) if lines else "no layer differs"
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write(text + "\n")

    failed = bool(placements_differ)
    for key, name, count, area in rows:
        mask = name.split()[0]
        if not MASK.match(mask):
            print("gds_layer_diff: FAIL: %d/%d %s is no metal or via layer" % (key + (name,)))
            failed = True
        elif allowed and mask not in allowed:
            print("gds_layer_diff: FAIL: %s differs, which only %s may" % (name, ",".join(sorted(allowed))))
            failed = True
    masks = sorted({name.split()[0] for key, name, count, area in rows})
    print("gds_layer_diff: %s: %d layers differ, masks %s" % ("FAIL" if failed else "PASS", len(rows), ",".join(masks) or "none"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
