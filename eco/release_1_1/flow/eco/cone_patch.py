#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : fan-in cones of changed registers for a netlist ECO
# ============================================================================

import argparse
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
CONSTANT = re.compile(r"^1'b([01])$")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def read_directions(lefs):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path, assigns=False):
    """Ports and instances of a flat structural netlist. Assignments are
    allowed only where the connectivity is not traced."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index("module"):text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword == "module" or keyword == "wire" or keyword == "assign":
            if keyword == "assign" and not assigns:
                raise NetlistError("%s: assign statements are not handled: %s" % (path, statement[:80]))
            continue
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = None
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                rest = match.group(3)
            for name in re.split(r"\s*,\s*", rest.strip()):
                if not name:
                    continue
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = keyword
                else:
                    ports[name] = keyword
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError("%s: statement not understood: %s" % (path, statement[:80]))
        master, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin joined to a concatenation, most significant bit first
                items = [item.strip() for item in split_concatenation(net[1:-1])]
                for index, item in enumerate(reversed(items)):
                    pins["%s[%d]" % (pin, index)] = clean(item)
            elif net:
                pins[pin] = clean(net)
        instances[name] = (master, pins)
    return ports, instances


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net.replace(" ", "")


def split_concatenation(text):
    """Items of a concatenation, with escaped names kept whole."""
    items, current, escaped = [], [], False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ",":
            items.append("".join(current))
            current = []
        else:
            current.append(char)
    items.append("".join(current))
    return items


def split_statements(body):
    """Statements of a module body, with escaped names kept whole."""
    statements, current, escaped = [], [], False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return statements


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, ports, instances, outputs):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            if master not in outputs:
                raise NetlistError("no LEF view of %s (%s)" % (master, name))
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}

    def master(self, name):
        return self.instances[name][0]

    def is_register(self, name):
        return bool(FLOP.match(self.master(name)))

    def is_clocked(self, name):
        """Registers, clock gates and macros: what a clock net may reach."""
        master = self.master(name)
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL"))

    def signature(self, net):
        """Structural hash of the logic that drives a net, down to registers,
        ports and macro pins. Drive strength, threshold voltage, buffers and
        inverter pairs are left out, so that a resized gate or a new buffer
        tree does not count as a change."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            if CONSTANT.match(top):
                self.signatures[top] = "const" + top[-1]
                stack.pop()
                continue
            if self.ports.get(top) == "input":
                self.signatures[top] = "port " + top
                stack.pop()
                continue
            if top not in self.driver:
                self.signatures[top] = "open " + top
                stack.pop()
                continue
            inst, pin = self.driver[top]
            master, pins = self.instances[inst]
            if SEQUENTIAL.match(master) or not master.endswith(("_R", "_L", "_SL")):
                self.signatures[top] = "source %s/%s" % (inst, pin)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if n != top and (inst, p) != self.driver.get(n))
            waiting = [n for p, n in inputs if n not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            function = re.sub(r"x\d+(p\d+)?_ASAP7_75t_(R|L|SL)$", "", master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                self.signatures[top] = self.signatures[inputs[0][1]]
            elif function == "INV" and len(inputs) == 1:
                below = self.signatures[inputs[0][1]]
                self.signatures[top] = below[1:] if below.startswith("~") else "~" + below
            else:
                text = "%s.%s(%s)" % (function, pin, ",".join("%s=%s" % (p, self.signatures[n]) for p, n in inputs))
                self.signatures[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]


# ----------------------------------------------------------------------------
# Changed registers and clock gates
# ----------------------------------------------------------------------------
def register_inputs(design, name):
    master, pins = design.instances[name]
    if FLOP.match(master):
        return {"D": pins.get("D", "")}
    if CLOCK_GATE.match(master):
        return {"ENA": pins.get("ENA", "")}
    return {}


def clock_group(design, name):
    """Registers on the clock net of a register, itself included."""
    net = design.instances[name][1].get("CLK", "")
    return sorted(inst for inst, pin in design.loads.get(net, []) if pin == "CLK" and design.is_register(inst))


def read_patterns(path):
    patterns = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            patterns.append(re.compile(line))
    return patterns


def compare(old, new, placed, patterns):
    """New registers and clock gates, and the registers that the patterns
    name. Registers whose input logic differs in structure between the two
    netlists, but are not named, are counted for the report: synthesis
    restructures logic that the change does not touch."""
    added, changed, restructured = [], [], 0
    for name, (master, pins) in sorted(new.instances.items()):
        if not FLOP.match(master):
            continue
        if name not in placed:
            added.append(name)
            continue
        if name not in old.instances:
            raise NetlistError("%s is placed but not in the old netlist" % name)
        if any(pattern.search(name) for pattern in patterns):
            changed.append(name)
        elif old.signature(old.instances[name][1]["D"]) != new.signature(pins["D"]):
            restructured += 1
    for pattern in patterns:
        if not any(pattern.search(name) for name in changed):
            raise NetlistError("pattern %s names no register" % pattern.pattern)

    # Clock gates are matched by what they clock, since synthesis makes up
    # their names. A gate that clocks only new registers is new.
    gates_added = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not CLOCK_GATE.match(master):
            continue
        members = [inst for inst, pin in new.loads.get(pins.get("GCLK", ""), []) if new.is_clocked(inst)]
        if not any(inst in placed for inst in members):
            gates_added.append(name)
    return added, changed, gates_added, restructured


# ----------------------------------------------------------------------------
# Cone import
# ----------------------------------------------------------------------------
def new_name(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def source_of(design, net, placed, imported, queue):
    """Where a net of the new netlist comes from in the placed design."""
    if CONSTANT.match(net):
        raise NetlistError("constant %s in a cone; tie cells are expected" % net)
    if design.ports.get(net) == "input":
        return ["port", net]
    if net not in design.driver:
        raise NetlistError("net %s has no driver" % net)
    inst, pin = design.driver[net]
    master = design.master(inst)
    if inst in placed:
        if SEQUENTIAL.match(master) or not master.endswith(("_R", "_L", "_SL")):
            return ["pin", inst, pin]
    if inst not in imported:
        imported.add(inst)
        queue.append(inst)
    return ["net", new_name(net)]


def build_patch(new, placed, added, changed, gates_added):
    imported = set(added) | set(gates_added)
    queue = list(added) + list(gates_added)
    cells = []
    connections = []

    # Targets whose inputs come from the new logic
    targets = [(name, pin, net) for name in added + changed for pin, net in register_inputs(new, name).items()]
    targets += [(name, "ENA", new.instances[name][1]["ENA"]) for name in gates_added]

    sources = {}
    for owner, pin, net in targets:
        sources[net] = source_of(new, net, placed, imported, queue)
        if owner in added or owner in gates_added:
            continue
        connections.append({"instance": owner, "pin": pin, "source": sources[net]})

    while queue:
        inst = queue.pop()
        master, pins = new.instances[inst]
        # Registers keep their names, so that equivalence pairs them
        cell_name = inst if FLOP.match(master) else new_name(inst)
        cell = {"name": cell_name, "master": master, "pins": {}}
        for pin, net in sorted(pins.items()):
            if (inst, pin) == new.driver.get(net):
                cell["pins"][pin] = ["drives", new_name(net)]
            elif pin == "CLK" and SEQUENTIAL.match(master):
                cell["pins"][pin] = clock_source(new, inst, net, placed, gates_added)
            elif pin == "SE" and CLOCK_GATE.match(master):
                cell["pins"][pin] = ["scan_enable"]
            else:
                cell["pins"][pin] = source_of(new, net, placed, imported, queue)
        cells.append(cell)
    cells.sort(key=lambda cell: cell["name"])
    return cells, connections


def clock_source(design, inst, net, placed, gates_added):
    """A new register's clock: a kept register's clock net, a new clock
    gate, or the clock tree near it."""
    if design.ports.get(net) == "input":
        return ["tree", net]
    siblings = [other for other, pin in design.loads.get(net, [])
                if pin == "CLK" and other in placed and design.is_register(other)]
    if siblings:
        return ["clock_of"] + sorted(siblings)
    driver = design.driver.get(net, (None, None))[0]
    if driver in gates_added:
        return ["net", new_name(net)]
    raise NetlistError("%s: clock %s has no kept register and no new gate" % (inst, net))


def tcl_value(value):
    """A Tcl word for a value: lists and dictionaries as lists, names in braces."""
    if isinstance(value, dict):
        return "{%s}" % " ".join("%s %s" % (tcl_value(key), tcl_value(item)) for key, item in value.items())
    if isinstance(value, (list, tuple)):
        return "{%s}" % " ".join(tcl_value(item) for item in value)
    text = str(value)
    if re.search(r"[{}\\]", text):
        raise NetlistError("name %s cannot be written as a Tcl word" % text)
    return "{%s}" % text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--placed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="patterns of the changed registers")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    args = parser.parse_args()

    try:
        outputs = read_directions(args.lef)
        old = Design(*read_netlist(args.old), outputs)
        new = Design(*read_netlist(args.new), outputs)
        placed_ports, placed_instances = read_netlist(args.placed, assigns=True)
        if sorted(placed_ports.items()) != sorted(new.ports.items()):
            raise NetlistError("the ports of the patched netlist differ from the routed database's")
        placed = set(placed_instances)
        added, changed, gates_added, restructured = compare(old, new, placed, read_patterns(args.changed))
        cells, connections = build_patch(new, placed, added, changed, gates_added)
    except (NetlistError, KeyError) as error:
        print("FAIL cone_patch: %s" % error)
        return 1

    dead_registers = sorted(name for name in placed_instances
                            if FLOP.match(placed_instances[name][0]) and name not in new.instances)
    if dead_registers:
        print("FAIL cone_patch: registers of the database gone from the patched netlist: %s"
              % " ".join(dead_registers[:8]))
        return 1

    patch = {"registers_added": added, "registers_changed": changed,
             "gates_added": gates_added,
             "cells": cells, "connections": connections}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as handle:
        handle.write("# Written by cone_patch.py from %s\n" % args.new)
        handle.write("set patch %s\n" % tcl_value(patch))

    print("registers added:   %d" % len(added))
    print("registers changed: %d  %s" % (len(changed), " ".join(changed[:20])))
    print("clock gates added: %d" % len(gates_added))
    print("registers restructured by synthesis alone, left as placed: %d" % restructured)
    print("cells to place:    %d (%d registers, %d clock gates, %d logic)"
          % (len(cells), len(added), len(gates_added), len(cells) - len(added) - len(gates_added)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
