#!/usr/bin/env python3
# ============================================================================
# map_check.py : connections and reach of a metal-only mapping
# ============================================================================

import argparse
import math
import re
import sys

import cone_model

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_\d+_low$")
CLOCK_OR_SCAN = {"CLK", "GCLK", "SE", "SI"}
FROZEN_LAYERS = {"M5", "M6", "M7", "M8", "M9"}
COUNTER = cone_model.COUNTER


def read_def(path):
    units, places, layers = 1000, {}, {}
    section, current = None, None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
        elif section == "NETS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                layers[current] = set()
            if current is not None:
                layers[current].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", line))
    if not places:
        raise cone_model.ModelError("%s has no placed components" % path)
    return places, layers


def read_bound(path):
    text = open(path).read()
    match = re.search(r'figure\s*=\s*"nets_rerouted"\s*\n\s*max\s*=\s*(\d+)', text)
    if not match:
        raise cone_model.ModelError("%s has no nets_rerouted goal" % path)
    return int(match.group(1))


def connectivity(instances):
    nets = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net:
                nets.setdefault(net, set()).add((name, pin))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Connections and reach of a mapping on the routed top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True, help="routed DEF of the 1.2 top")
    parser.add_argument("--map", required=True)
    parser.add_argument("--signoff", required=True, help="ECO sign-off configuration with the nets_rerouted goal")
    parser.add_argument("--kit", default=cone_model.os.path.join(cone_model.os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    faults, notes = [], []
    try:
        cells = cone_model.read_cells(arguments.kit)
        instances = cone_model.read_netlist(arguments.netlist)
        before = connectivity(instances)
        places, layers = read_def(arguments.layout)
        bound = read_bound(arguments.signoff)
        touched = cone_model.apply_map(instances, arguments.map, cells)
    except (cone_model.ModelError, OSError, ValueError) as error:
        print("map_check: FAIL: %s" % error)
        return 1
    after = connectivity(instances)

    def direction(name, pin):
        base = cone_model.base_name(instances[name][0])
        return cells.get(base, {}).get(pin, (None, None))[0]

    # Pins of clocks and scan stay as routed
    for name, pin, net in touched:
        if pin in CLOCK_OR_SCAN:
            faults.append("%s/%s is a clock or scan pin" % (name, pin))
        match = SPARE.match(name)
        if match and match.group(2) in ("flop", "gate"):
            faults.append("%s is a spare %s, which needs a chain and a clock branch" % (name, match.group(2)))

    # One driver a net, and a load on every driven net that changed
    changed = sorted(net for net in set(before) | set(after) if before.get(net, set()) != after.get(net, set()))
    for net in changed:
        pins = after.get(net, set())
        drivers = [(name, pin) for name, pin in pins if direction(name, pin) == "output"]
        loads = [(name, pin) for name, pin in pins if direction(name, pin) == "input"]
        if len(drivers) > 1:
            faults.append("net %s has %d drivers" % (net, len(drivers)))
        if loads and not drivers and net not in ("m_axis_tready",):
            faults.append("net %s has loads but no driver: %s" % (net, " ".join("%s/%s" % load for load in sorted(loads))))
        if drivers and not loads:
            faults.append("%s/%s drives nothing (net %s)" % (drivers[0][0], drivers[0][1], net))

    # Every pin of a used spare cell is mapped, none left on its tie net
    used = sorted({name for name, pin, net in touched if SPARE.match(name)})
    for name in used:
        base = cone_model.base_name(instances[name][0])
        for pin, (kind, function) in cells[base].items():
            net = instances[name][1].get(pin)
            if kind == "input" and (net is None or TIE_NET.match(net)):
                faults.append("%s/%s is left on the tie net %s" % (name, pin, net))
            if kind == "output" and net is None:
                faults.append("%s/%s drives nothing" % (name, pin))

    # A pin moved off a tie net onto a driven net, and tie nets left without loads
    for net in changed:
        if TIE_NET.match(net):
            loads = len(after.get(net, set())) - 1
            notes.append("tie net %s keeps %d loads" % (net, loads))
            if loads <= 0:
                faults.append("tie net %s drives nothing" % net)

    # Wires on frozen layers of nets that lose a pin
    for net in changed:
        lost = before.get(net, set()) - after.get(net, set())
        upper = sorted(layers.get(net, set()) & FROZEN_LAYERS)
        if lost and upper:
            notes.append("net %s loses %s and has wires on frozen %s, so it may be cut back but not routed again whole"
                         % (net, ",".join("%s/%s" % pin for pin in sorted(lost)), ",".join(upper)))

    # Reach: pin boxes of the changed nets, and each group's distance from the counter
    counter_x = sum(places[name][0] for name in COUNTER) / len(COUNTER)
    counter_y = sum(places[name][1] for name in COUNTER) / len(COUNTER)
    print("%-22s %6s %8s  %s" % ("net", "pins", "box um", "layers in 1.2"))
    total = 0.0
    for net in changed:
        points = [places[name] for name, pin in after.get(net, set()) if name in places]
        box = (max(x for x, y in points) - min(x for x, y in points) + max(y for x, y in points) - min(y for x, y in points)) if points else 0.0
        total += box
        print("%-22s %6d %8.1f  %s" % (net, len(after.get(net, set())), box, ",".join(sorted(layers.get(net, set()))) or "new"))
    print("%-22s %6s %8.1f" % ("total", "", total))
    for group in sorted({SPARE.match(name).group(1) for name in used}):
        x, y = places["spare_%s_tie" % group]
        notes.append("group %s at (%.1f, %.1f) um, %.1f um from the counter's centre (%.1f, %.1f)"
                     % (group, x, y, abs(x - counter_x) + abs(y - counter_y), counter_x, counter_y))

    notes.append("%d nets change pins, against the goal's bound of %d" % (len(changed), bound))
    if len(changed) > bound:
        faults.append("%d nets change pins, above the nets_rerouted bound of %d" % (len(changed), bound))
    missing = [name for name, pin, net in touched if name not in places]
    if missing:
        faults.append("instances without a place in the DEF: %s" % ",".join(sorted(set(missing))))

    for note in notes:
        print("note: %s" % note)
    for fault in faults:
        print("fault: %s" % fault)
    print("map_check: %s, %d used spare cells, %d map lines, %d faults"
          % ("FAIL" if faults else "PASS", len(used), len(touched), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
