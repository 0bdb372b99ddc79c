#!/usr/bin/env python3
# ============================================================================
# clock_def.py : copy of a routed DEF with its clock nets only
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with its clock nets and clock cells, lanes and SRAMs only")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

CLOCK_CELL = re.compile(r"^\s*-\s+(\S+)\s+(ICG\S*|BUF\S*|INV\S*|vdec_lane|fake\S+)\s")
lines = open(arguments.source).read().split("\n")

# Components: clock gates, the clock network's buffers and inverters by
# the names the tree builder gives them, lanes and SRAMs
kept_cells = []
in_cells = False
cell_entry = []
for text in lines:
    if re.match(r"^COMPONENTS \d+ ;", text):
        in_cells = True
        cells_header = len(kept_cells)
        kept_cells.append(text)
        continue
    if in_cells:
        if text.startswith("END COMPONENTS"):
            in_cells = False
            kept_cells[cells_header] = f"COMPONENTS {len([c for c in kept_cells if c.lstrip().startswith('- ')])} ;"
            kept_cells.append(text)
            continue
        cell_entry.append(text)
        if text.rstrip().endswith(";"):
            found = CLOCK_CELL.match(cell_entry[0])
            if found and (not found.group(2).startswith(("BUF", "INV")) or found.group(1).startswith(("clkbuf", "clock_"))):
                kept_cells.extend(cell_entry)
            cell_entry = []
        continue
    kept_cells.append(text)
lines = kept_cells
out = []
kept = 0
inside = False
entry = []
for text in lines:
    if not inside:
        if re.match(r"^NETS \d+ ;", text):
            inside = True
            header = len(out)
            out.append(text)
            continue
        out.append(text)
        continue
    if text.startswith("END NETS"):
        inside = False
        out[header] = f"NETS {kept} ;"
        out.append(text)
        continue
    entry.append(text)
    if text.rstrip().endswith(";"):
        if any("+ USE CLOCK" in part for part in entry):
            out.extend(entry)
            kept += 1
        entry = []
if inside or kept == 0:
    sys.exit(f"clock_def: no clock net or no end of NETS in {arguments.source}")
open(arguments.target, "w").write("\n".join(out))
print(f"clock_def: {kept} clock nets kept")
