#!/usr/bin/env python3
# ============================================================================
# frozen_table.py : sign-off's frozen table of the ECO
# ============================================================================

import argparse
import json
import sys

HEADER = """# ============================================================================
# vdec_cluster_eco.frozen.toml : frozen 1.0 layout of the ECO
# ============================================================================
# Written by flow/eco/frozen_table.py from the ECO stage's report; do not edit.

# The ECO starts from the routed 1.0 top. Ports, pins, outline, the places
# of the cells it keeps and the clock tree stay as they were.
"""

REASON = ("the patch adds the STALLS counter, its snapshot bits and their synchronizer "
          "(registers u_config_copy.stalls and low_full, u_config_copy.copy_status[223:208] and "
          "u_ring_node.u_status_sync.stage1 and stage2[223:208], new sinks of the clock tree behind "
          "clock gates), the new clock gates of the counter and the snapshot bits with their clock "
          "branch buffer, and the new read "
          "select of the ring response (cells eco_*); the %d cells of "
          "the 1.0 read select and its buffers that the change leaves without a load are removed")



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report of the ECO stage")
    parser.add_argument("--cones", required=True, help="patch description of cone_patch.py")
    parser.add_argument("--start", required=True, help="DEF of the routed 1.0 top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed = None
    for line in open(args.report):
        if line.startswith("removed:"):
            removed = line.split()[1:]
    if removed is None:
        print("FAIL frozen_table: no line of removed cells in %s" % args.report)
        return 1
    if any('"' in name or "\\" in name for name in removed):
        print("FAIL frozen_table: a removed cell's name needs quoting")
        return 1

    lines = [HEADER, "[frozen]"]
    lines.append('start  = "%s"' % args.start)
    lines.append('keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]')
    lines.append("except = [")
    added = json.load(open(args.cones))["registers_added"]
    names = sorted(added) + ["eco_*"] + sorted(removed)
    for start in range(0, len(names), 4):
        lines.append("    " + ", ".join('"%s"' % name for name in names[start:start + 4]) + ",")
    lines.append("]")
    lines.append('reason = "%s"' % (REASON % len(removed)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("frozen table: %d added registers and %d removed cells listed" % (len(added), len(removed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
