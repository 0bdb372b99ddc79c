#!/usr/bin/env python3
# ============================================================================
# make_gds_cases.py : small GDS pairs for the layer comparison
# ============================================================================
# Writes a start layout and three changed copies into a folder: one with a
# new M2 wire and a via (routing only), one with a shape added on Active, and
# one with a standard cell moved.

import sys

import klayout.db as kdb


def layout(wire=False, active=False, moved=False):
    result = kdb.Layout()
    result.dbu = 0.001
    cell = result.create_cell("inverter")
    cell.shapes(result.layer(11, 0)).insert(kdb.Box(0, 0, 200, 270))
    cell.shapes(result.layer(19, 0)).insert(kdb.Box(80, 40, 120, 230))
    via = result.create_cell("VIA12")
    via.shapes(result.layer(19, 0)).insert(kdb.Box(-20, -20, 20, 20))
    via.shapes(result.layer(21, 0)).insert(kdb.Box(-9, -9, 9, 9))
    via.shapes(result.layer(20, 0)).insert(kdb.Box(-25, -9, 25, 9))
    top = result.create_cell("top")
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Point(1000 if moved else 0, 0))))
    top.shapes(result.layer(20, 0)).insert(kdb.Box(0, 500, 2000, 518))
    if wire:
        top.shapes(result.layer(20, 0)).insert(kdb.Box(100, 800, 1500, 818))
        top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(kdb.Point(100, 809))))
    if active:
        top.shapes(result.layer(11, 0)).insert(kdb.Box(3000, 0, 3200, 270))
    return result


folder = sys.argv[1]
for name, options in (("start", {}), ("wire", {"wire": True}), ("active", {"active": True}), ("moved", {"moved": True})):
    layout(**options).write("%s/%s.gds" % (folder, name))
