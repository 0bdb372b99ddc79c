#!/usr/bin/env python3
# ============================================================================
# check_lane_floorplan.py : placed lane against its floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

from gated_flops import Design, Module, NetlistError, read_lef
from scan_shift_sim import chains_of

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
PIN_SIDES = [("seg_", "north"), ("drain_", "south"), ("scan_", "north"), ("cfg_", "north"), ("stat_", "north")]
MACRO_EDGES = [("fakeregfile", "north"), ("fakeram", "south")]
ORIENTATIONS = {"N": "R0", "FN": "MY"}
LAYER = re.compile(r"^M(\d+)$")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def section(text, name, optional=False):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        if optional:
            return []
        raise NetlistError("the DEF has no %s section" % name)
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    text = open(path).read().replace("\\", "")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise NetlistError("the DEF has no units or die area")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [],
              "components": {}, "pins": {}, "nets": {}, "wire_layers": {}}

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, rows, step_x, step_y = match.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count) * int(step_x) / scale))

    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if words[0] != "-" or len(words) < 3:
            raise NetlistError("cannot parse component %r" % entry[:60])
        layout["components"][words[1]] = (words[2], place and (int(place.group(2)) / scale,
                                                              int(place.group(3)) / scale, place.group(4)))

    for entry in section(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        layout["pins"][name] = (layer and layer.group(1), place and (int(place.group(2)) / scale,
                                                                     int(place.group(3)) / scale),
                                net and net.group(1), "SPECIAL" in entry)

    for kind in ("NETS", "SPECIALNETS"):
        for entry in section(text, kind, optional=kind == "SPECIALNETS"):
            name = entry.split()[1]
            if kind == "NETS":
                layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+)", entry):
                layout["wire_layers"].setdefault(layer, set()).add(kind)
    return layout


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_settings(paths):
    values, signal_layers = {}, []
    for path in paths:
        text = re.sub(r"\\\n", " ", open(path).read())
        for match in re.finditer(r"^\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$", text, re.M):
            name, operator, value = match.groups()
            if operator != "?=" or name not in values:
                values[name] = value.split("#")[0].strip()
        signal_layers += re.findall(r"set_routing_layers\b.*-signal\s+\S+-(M\d+)", text)
    return values, signal_layers


def box_of(library, master, place):
    width, height = library[master]["size"]
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Placed lane against its floorplan and scan targets")
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, make and Tcl")
    parser.add_argument("--platform-settings", default=os.path.join(PLATFORM, "config.mk"))
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--utilization", type=float, nargs=2, default=[44.0, 54.0],
                        metavar=("MIN", "MAX"), help="percent, cells, taps and macros over the core")
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--channel", type=float, default=8.0, help="um of logic in front of SRAM pins")
    parser.add_argument("--edge", type=float, default=1.0, help="um from a core edge counted as flush")
    options = parser.parse_args()

    try:
        library = read_lef(options.lef)
        layout = read_def(options.def_file)
        values, signal_layers = read_settings([options.platform_settings] + options.settings)
        platform_values, unused = read_settings([options.platform_settings])
        values.update({name: value for name, value in platform_values.items() if name not in values})
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print("check_lane_floorplan: FAIL: cannot read the inputs: %s" % error)
        return 1
    failures = []

    def fail(message):
        failures.append(message)
        print("  FAIL  " + message)

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------
    components = layout["components"]
    unknown = sorted({master for master, place in components.values() if master not in library})
    unplaced = [name for name, (master, place) in components.items() if not place]
    if unknown or unplaced or not layout["rows"]:
        print("check_lane_floorplan: FAIL: unknown masters %s, %d unplaced, %d rows"
              % (unknown[:5], len(unplaced), len(layout["rows"])))
        return 1
    core = [min(x for site, x, y, width in layout["rows"]), min(y for site, x, y, width in layout["rows"]),
            max(x + width for site, x, y, width in layout["rows"]), 0.0]
    row_height = min(library[master]["size"][1] for master, place in components.values()
                     if library[master]["class"] == "CORE")
    core[3] = max(y for site, x, y, width in layout["rows"]) + row_height
    if "CORE_AREA" in values:
        core = [float(value) for value in values["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: (master, box_of(library, master, place)) for name, (master, place) in components.items()
              if library[master]["class"].startswith("BLOCK")}
    cells = {name: box_of(library, master, place) for name, (master, place) in components.items()
             if not library[master]["class"].startswith("BLOCK")}
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for master, box in macros.values())
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print("utilization      %6.2f %%  (cells %.0f um2, macros %.0f um2, core %.0f um2; cells over free core %.2f %%)"
          % (utilization, cell_area, macro_area, core_area, 100.0 * cell_area / (core_area - macro_area)))
    if not options.utilization[0] <= utilization <= options.utilization[1]:
        fail("utilization %.2f %% outside %.0f to %.0f %%" % (utilization, *options.utilization))

    # ------------------------------------------------------------------------
    # SRAMs: orientation, edge and pin channel
    # ------------------------------------------------------------------------
    if not macros:
        fail("no SRAM macro placed")
    for name, (master, box) in sorted(macros.items()):
        orientation = components[name][1][2]
        rects = library[master]["pin_rects"]
        width = library[master]["size"][0]
        pins_west = sum(rect[2] < width / 2 for rect in rects) * 2 > len(rects)
        facing = "west" if pins_west == (orientation == "N") else "east"
        edge = next((edge for prefix, edge in MACRO_EDGES if master.startswith(prefix)), None)
        gap = {"north": core[3] - box[3], "south": box[1] - core[1]}.get(edge, 0.0)
        print("macro %-34s %-20s %-3s pins %-4s  %s edge %.3f um" % (name, master, ORIENTATIONS.get(orientation, orientation),
                                                                    facing, edge, gap))
        if orientation not in ORIENTATIONS:
            fail("%s placed %s, not R0 or MY" % (name, orientation))
        if edge is None or abs(gap) > options.edge:
            fail("%s is %.3f um from the %s edge" % (name, gap, edge))
        pin_edge = box[0] if facing == "west" else box[2]
        flush = abs(pin_edge - (core[0] if facing == "west" else core[2])) <= options.edge
        strip = (pin_edge - options.channel, box[1], pin_edge, box[3]) if facing == "west" else \
                (pin_edge, box[1], pin_edge + options.channel, box[3])
        blocked = [other for other, (unused, other_box) in macros.items() if other != name and overlap(strip, other_box)]
        if not flush and (blocked or strip[0] < core[0] or strip[2] > core[2]):
            fail("%s pins face %s within %.1f um" % (name, blocked or "the core edge", options.channel))

    # ------------------------------------------------------------------------
    # Keep-outs around SRAMs
    # ------------------------------------------------------------------------
    # The keep-out is the rows' halo of the flow settings, and the rows cut
    # around each macro must leave it free of cells.
    try:
        halo_x, halo_y = float(values["MACRO_ROWS_HALO_X"]), float(values["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        print("check_lane_floorplan: FAIL: no MACRO_ROWS_HALO_X and _Y in the settings")
        return 1
    for name, (master, box) in sorted(macros.items()):
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        inside = [cell for cell, cell_box in cells.items() if overlap(keep_out, cell_box)]
        nearest = min((max(cell_box[0] - box[2], box[0] - cell_box[2], cell_box[1] - box[3], box[1] - cell_box[3])
                       for cell_box in cells.values()), default=float("inf"))
        print("keep-out %-31s %.2f x %.2f um, nearest cell %.3f um" % (name, halo_x, halo_y, nearest))
        if halo_x <= 0 or halo_y <= 0 or inside:
            fail("%s keep-out %.2f x %.2f um holds %d cells, such as %s"
                 % (name, halo_x, halo_y, len(inside), inside[:3]))

    # ------------------------------------------------------------------------
    # Pin sides
    # ------------------------------------------------------------------------
    die = layout["die"]
    counted = {}
    for pin, (layer, place, net, special) in sorted(layout["pins"].items()):
        side = next((side for prefix, side in PIN_SIDES if pin.startswith(prefix)), None)
        if side is None or special:
            continue
        if not place:
            fail("pin %s is not placed" % pin)
            continue
        distances = {"west": place[0] - die[0], "east": die[2] - place[0],
                     "south": place[1] - die[1], "north": die[3] - place[1]}
        actual = min(distances, key=distances.get)
        counted[side, actual == side] = counted.get((side, actual == side), 0) + 1
        if actual != side:
            fail("pin %s on the %s edge, not %s" % (pin, actual, side))
    for (side, right), count in sorted(counted.items()):
        print("pins %-6s %s %d" % (side, "on their edge" if right else "elsewhere", count))
    if not counted:
        fail("no seg_, drain_, scan_ or cfg_ pin found")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------
    top = int(LAYER.match(options.top_layer).group(1))
    limits = signal_layers + ([values["MAX_ROUTING_LAYER"]] if "MAX_ROUTING_LAYER" in values else [])
    if not limits:
        fail("the settings give no top routing layer")
    for limit in limits:
        if not LAYER.match(limit) or int(LAYER.match(limit).group(1)) > top:
            fail("signal routing allowed up to %s" % limit)
    pin_layers = {layer for layer, place, net, special in layout["pins"].values() if not special}
    for layer in sorted(pin_layers | set(layout["wire_layers"])):
        number = LAYER.match(layer or "")
        if not number:
            fail("layer %s is not a metal layer" % layer)
        elif int(number.group(1)) > top:
            fail("%s used by %s" % (layer, "pins" if layer in pin_layers else ", ".join(layout["wire_layers"][layer])))
    print("routing layers   settings %s, pins %s, wires %s" % (" ".join(limits), " ".join(sorted(pin_layers)),
                                                               " ".join(sorted(layout["wire_layers"])) or "none"))

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    design = Design.__new__(Design)
    design.parent, design.boxes, design.cells = {}, set(), []
    design.top = Module(layout.get("design", "lane"))
    net_names = {}
    for pin, (layer, place, net, special) in layout["pins"].items():
        design.top.directions[pin.split("[")[0]] = "port"
        if net:
            net_names[net] = pin
    members = {}
    for net, pairs in layout["nets"].items():
        for component, pin in pairs:
            if component != "PIN":
                members.setdefault(component, {})[pin] = net_names.get(net, net)
    for name, (master, place) in components.items():
        design.cells.append((master, name, members.get(name, {})))
    try:
        chains = chains_of(design, library, options.chains)
        for index, (length, inversion) in enumerate(chains):
            print("chain %d          %d flops, %s" % (index, length, "inverting" if inversion else "non-inverting"))
    except (NetlistError, KeyError) as error:
        fail("scan chains: %s" % error)

    verdict = "FAIL" if failures else "PASS"
    print("check_lane_floorplan: %s: %d findings in %s" % (verdict, len(failures), options.def_file))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
