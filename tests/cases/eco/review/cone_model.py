#!/usr/bin/env python3
# ============================================================================
# cone_model.py : stall counter cone of the routed top as Verilog
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

COUNTER = ["u_config_copy.low_full$_DFFE_PP_"] + ["u_config_copy.stalls[%d]$_DFFE_PP_" % bit for bit in range(16)]
SNAPSHOT = ["u_config_copy.copy_status[%d]$_DFFE_PP_" % (208 + bit) for bit in range(16)]
GATES = ["clockgate$_405", "clockgate$_406", "clockgate$_407", "clockgate$_408"]

# Registers outside the cone that it reads, by the RTL signal that their output carries
OUTSIDE = {
    "u_output.m_axis_tvalid$_DFFE_PP_": "output_valid",
    "u_core_reset.stage2$_DFF_P_": "rst_n",
}
OUTSIDE_PORTS = {"m_axis_tready": "output_ready"}
OUTPUTS = {"Y", "QN", "GCLK", "L", "H", "CON", "SN"}


class ModelError(Exception):
    pass


def read_cells(kit):
    functions = {}
    for path in glob.glob(os.path.join(kit, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*(\w+)_ASAP7_75t_R\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk.split("\n    pin (")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions.setdefault(cell.group(1), pins)
    if not functions:
        raise ModelError("no Liberty cells under %s" % kit)
    return functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2)
        instances[name.lstrip("\\")] = [cell, connections]
    return instances


def apply_map(instances, path, cells):
    touched = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ModelError("%s:%d: not INSTANCE PIN NET" % (path, number))
        name, pin, net = fields
        if name not in instances:
            raise ModelError("%s:%d: no instance %s" % (path, number, name))
        base = base_name(instances[name][0])
        if pin not in cells.get(base, {}) and not base.startswith(("SDFH", "ICG")):
            raise ModelError("%s:%d: %s has no pin %s" % (path, number, instances[name][0], pin))
        instances[name][1][pin] = net
        touched.append((name, pin, net))
    return touched


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def verilog_function(function, pins):
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z]\w*)\b", lambda match: pins[match.group(1)], expression)


def net_name(net):
    return "n_" + re.sub(r"\W", "_", net)


def build(instances, cells):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                if net in drivers:
                    raise ModelError("net %s has two drivers, %s and %s" % (net, drivers[net][0], name))
                drivers[net] = (name, pin)

    registers = COUNTER + SNAPSHOT
    for name in registers + GATES:
        if name not in instances:
            raise ModelError("no instance %s" % name)
    roots = [instances[name][1]["D"] for name in registers] + [instances[name][1]["ENA"] for name in GATES]

    logic, leaves, seen, stack = [], {}, set(), list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in OUTSIDE_PORTS:
            leaves[net] = OUTSIDE_PORTS[net]
            continue
        if net not in drivers:
            raise ModelError("net %s in the cone has no driver" % net)
        name, pin = drivers[net]
        cell = instances[name][0]
        if name in registers:
            continue
        if name in OUTSIDE:
            leaves[net] = OUTSIDE[name]
            continue
        base = base_name(cell)
        if base not in cells or base.startswith(("SDF", "DFF", "ICG")):
            raise ModelError("cone reaches %s (%s) at net %s" % (name, cell, net))
        logic.append(name)
        for input_pin, input_net in instances[name][1].items():
            if input_pin not in OUTPUTS:
                stack.append(input_net)
    return drivers, logic, leaves


def gate_of(instances, drivers, flop):
    net = instances[flop][1]["CLK"]
    for step in range(6):
        name, pin = drivers[net]
        cell = base_name(instances[name][0])
        if cell.startswith("ICG"):
            return name
        if not cell.startswith("BUF"):
            raise ModelError("clock of %s passes %s" % (flop, name))
        net = instances[name][1]["A"]
    raise ModelError("no clock gate found for %s" % flop)


def write_model(path, module, instances, cells, drivers, logic, leaves):
    lines = ["// %s, generated by cone_model.py from the routed top" % module,
             "module %s (" % module,
             "  input  logic        clk,",
             "  input  logic        output_valid,",
             "  input  logic        output_ready,",
             "  input  logic        rst_n,",
             "  input  logic        take,",
             "  output logic [15:0] stalls,",
             "  output logic        low_full,",
             "  output logic [15:0] snapshot,",
             "  output logic [3:0]  enables",
             ");", ""]
    declared = set()

    def declare(net):
        if net not in declared:
            declared.add(net)
            lines.append("  logic %s;" % net_name(net))

    for net, signal in sorted(leaves.items()):
        declare(net)
        source = instances[drivers[net][0]][0] if net in drivers else "port"
        # Register outputs are inverted, since every flop of the top drives QN
        inverted = net in drivers and drivers[net][1] == "QN"
        lines.append("  assign %s = %s%s;" % (net_name(net), "~" if inverted else "", signal))

    state = {}
    for index, name in enumerate(COUNTER + SNAPSHOT):
        state[name] = "state[%d]" % index
    lines.append("  logic [32:0] state;")
    for name in COUNTER + SNAPSHOT:
        net = instances[name][1]["QN"]
        declare(net)
        lines.append("  assign %s = ~%s;" % (net_name(net), state[name]))

    for name in sorted(logic):
        cell, pins = instances[name]
        base = base_name(cell)
        for pin, net in pins.items():
            declare(net)
        for pin, (direction, function) in cells[base].items():
            if direction == "output":
                if function is None:
                    raise ModelError("%s has no function for %s" % (cell, pin))
                if pin not in pins:
                    continue
                mapping = {key: net_name(value) for key, value in pins.items()}
                missing = [key for key, (kind, _) in cells[base].items() if kind == "input" and key not in pins]
                if missing:
                    raise ModelError("%s leaves input %s open" % (name, ",".join(missing)))
                lines.append("  assign %s = %s; // %s %s" % (net_name(pins[pin]), verilog_function(function, mapping), cell, name))

    for name in GATES:
        declare(instances[name][1]["ENA"])
    lines.append("  assign enables = {%s};" % ", ".join(net_name(instances[name][1]["ENA"]) for name in reversed(GATES)))

    # Each flop loads D when its clock gate's enable is high (scan_en low)
    lines.append("")
    lines.append("  always_ff @(posedge clk) begin")
    for name in COUNTER:
        gate = gate_of(instances, drivers, name)
        lines.append("    if (%s) %s <= %s;" % (net_name(instances[gate][1]["ENA"]), state[name], net_name(instances[name][1]["D"])))
    for name in SNAPSHOT:
        lines.append("    if (take) %s <= %s;" % (state[name], net_name(instances[name][1]["D"])))
    lines.append("  end")
    lines.append("")
    lines.append("  assign low_full = %s;" % state[COUNTER[0]])
    lines.append("  assign stalls = {%s};" % ", ".join(state[name] for name in reversed(COUNTER[1:])))
    lines.append("  assign snapshot = {%s};" % ", ".join(state[name] for name in reversed(SNAPSHOT)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Stall counter cone of the routed top, with a mapping applied")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--map", help="INSTANCE PIN NET lines to apply first")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        cells = read_cells(arguments.kit)
        instances = read_netlist(arguments.netlist)
        if arguments.map:
            apply_map(instances, arguments.map, cells)
        drivers, logic, leaves = build(instances, cells)
        if sorted(set(leaves.values())) != ["output_ready", "output_valid", "rst_n"]:
            raise ModelError("cone reads %s" % sorted(leaves.values()))
        write_model(arguments.out, arguments.module, instances, cells, drivers, logic, leaves)
    except (ModelError, OSError, KeyError, ValueError) as error:
        print("cone_model: FAIL: %s" % error)
        return 1
    print("cone_model: %s, %d logic cells, reads %s" % (arguments.module, len(logic), ", ".join(sorted(set(leaves.values())))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
