#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cells and registers of each top unit
# ============================================================================

import argparse
import collections
import glob
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
NEUTRAL = "-"

# Units in the order of the table; the first pattern that fits names the unit
UNITS = [
    (r"u_distributor\.g_lane\[(\d)\]\.u_gearbox\.", "gearbox {}"),
    (r"u_distributor\.", "distributor"),
    (r"g_lane\[(\d)\]\.u_drain\.", "drain engine {}"),
    (r"u_row_writer\.", "row writer"),
    (r"u_tensor_banks\.", "tensor banks"),
    (r"u_output\.", "output assembler"),
    (r"u_desc_queue\.", "descriptor queue"),
    (r"u_config_copy\.", "configuration copy"),
    (r"u_ring_node\.", "ring node"),
    (r"u_(core|ring)_reset\.", "reset synchronizers"),
    (r"(max_bytes|input_enable)\b", "cluster top"),
    (r"u_lane\d$", NEUTRAL),
]

# The banks store the writer's row and metadata without logic, so what ends
# at these pins is counted with the row writer
WRITER_PINS = [
    (r"u_tensor_banks\..*u_macro$", "wd_in"),
    (r"u_tensor_banks\.meta\[", "D"),
]

OUTPUT_PORTS = [
    (r"s_axis_", "distributor"),
    (r"m_axis_", "output assembler"),
    (r"ring_out_", "ring node"),
    (r"scan_out", "cluster top"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def read_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs


def read_netlist(path, cell_outputs):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    _, _, body = text.partition(");")
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction

    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = []
        for pin, expression in CONNECTION.findall(connections):
            for net in NET.findall(expression):
                if not re.match(r"\d+'", net):
                    pins.append((pin, re.sub(r"\s+", "", net.lstrip("\\"))))
        instances[name] = (master, pins)

    # Pins of instances without a LEF, the lanes, drive a net that nothing
    # else drives
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if pin in cell_outputs.get(master, ()):
                drivers[net] = name
    for net, direction in ports.items():
        if direction == "input":
            drivers.setdefault(net, None)
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        known = master in cell_outputs
        for pin, net in pins:
            if (known and pin in cell_outputs[master]) or (not known and net not in drivers):
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
        if not known:
            for net in outputs[name]:
                drivers[net] = name
    return instances, ports, drivers, loads, outputs


def is_cell(master):
    return "_ASAP7_75t_" in master


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
def attribute(instances, ports, drivers, loads, outputs):
    def inputs_of(name):
        return [net for _, net in instances[name][1] if net not in outputs[name]]

    unit = {name: unit_of(name) for name in instances}
    for name, (master, _) in instances.items():
        if unit[name] is None and not is_cell(master):
            unit[name] = NEUTRAL

    # Unnamed cells in data-flow order
    order, seen = [], set()
    for start in instances:
        if unit[start] is not None or start in seen:
            continue
        seen.add(start)
        stack = [(start, iter(inputs_of(start)))]
        while stack:
            name, inputs = stack[-1]
            for net in inputs:
                driver = drivers.get(net)
                if driver and unit[driver] is None and driver not in seen:
                    seen.add(driver)
                    stack.append((driver, iter(inputs_of(driver))))
                    break
            else:
                stack.pop()
                order.append(name)

    # Logic that reads the registers of one unit alone stays with that unit
    sources = {}
    for name in order:
        found = set()
        for net in inputs_of(name):
            driver = drivers.get(net)
            if driver is None:
                continue
            if unit[driver] is None:
                found |= sources.get(driver, set())
            elif unit[driver] != NEUTRAL:
                found.add(unit[driver])
        sources[name] = found
    for name in order:
        if len(sources[name]) == 1 and not GATE.match(instances[name][0]):
            unit[name] = next(iter(sources[name]))

    # Logic that joins several units goes with the unit that reads most of it
    sinks = {}

    def sink_units(name):
        if name in sinks:
            return sinks[name]
        found = collections.Counter()
        sinks[name] = found
        for net in outputs[name]:
            if ports.get(net) == "output":
                for pattern, label in OUTPUT_PORTS:
                    if re.match(pattern, net):
                        found[label] += 1
            for load, pin in loads[net]:
                if unit[load] is None:
                    found.update(sink_units(load))
                    continue
                label = unit[load]
                for pattern, writer_pin in WRITER_PINS:
                    if pin == writer_pin and re.match(pattern, load):
                        label = "row writer"
                if label != NEUTRAL:
                    found[label] += 1
        return found

    for name in reversed(order):
        if unit[name] is None:
            sink_units(name)
    for name in order:
        if unit[name] is None:
            found = sinks.get(name) or sink_units(name)
            unit[name] = found.most_common(1)[0][0] if found else "unattributed"
    return unit


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table_order(label):
    for index, (_, pattern) in enumerate(UNITS):
        if re.fullmatch(re.escape(pattern).replace(r"\{\}", r"\d"), label):
            return (index, label)
    return (len(UNITS), label)


def main():
    parser = argparse.ArgumentParser(description="Cells and registers of each unit of the synthesized top")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_*.lef")))
    if not lefs:
        sys.exit("unit_counts.py: no standard-cell LEF under " + PLATFORM_LEF)
    cell_outputs = read_outputs(lefs)
    instances, ports, drivers, loads, outputs = read_netlist(args.netlist, cell_outputs)
    unit = attribute(instances, ports, drivers, loads, outputs)

    rows = collections.defaultdict(collections.Counter)
    for name, (master, _) in instances.items():
        if not is_cell(master):
            continue
        row = rows[unit[name]]
        row["cells"] += 1
        if FLOP.match(master):
            row["registers"] += 1
        elif GATE.match(master):
            row["clock gates"] += 1
        elif re.match(r"(BUF|TIE)", master):
            row["buffers and ties"] += 1
        else:
            row["logic"] += 1

    columns = ("cells", "registers", "clock gates", "logic", "buffers and ties")
    print("%-24s" % "unit" + "".join("%18s" % column for column in columns))
    total = collections.Counter()
    for label in sorted(rows, key=table_order):
        total.update(rows[label])
        print("%-24s" % label + "".join("%18d" % rows[label][column] for column in columns))
    print("%-24s" % "total" + "".join("%18d" % total[column] for column in columns))
    if rows.get("unattributed"):
        sys.exit("unit_counts.py: %d cells feed no unit" % rows["unattributed"]["cells"])


if __name__ == "__main__":
    main()
