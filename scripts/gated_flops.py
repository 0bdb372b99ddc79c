#!/usr/bin/env python3
# ============================================================================
# gated_flops.py : share of flops clocked through a clock gate
# ============================================================================

import argparse
import glob
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
SPARE = re.compile(r"(^|[./])spare_")
CLOCK_BUFFER = re.compile(r"^(BUF|HB\d|CKINV|INV)")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#])")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pins and classes
# ----------------------------------------------------------------------------
def read_lef(paths):
    cells = {}
    if not paths:
        paths = sorted(glob.glob(os.path.join(PLATFORM_LEF, "*.lef")))
    if not paths:
        raise NetlistError("no LEF found under " + PLATFORM_LEF)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "outputs": set(), "inputs": set(), "size": (0.0, 0.0),
                                    "pin_rects": []}
                elif macro and words[0] == "CLASS" and not cells[macro]["class"]:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE" and not pin:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, signal = words[1], True
                elif macro and pin and words[0] == "USE":
                    signal = words[1].rstrip(";") in ("SIGNAL", "CLOCK")
                elif macro and pin and words[0] == "DIRECTION":
                    kind = "outputs" if words[1].startswith("OUTPUT") else "inputs"
                    cells[macro][kind].add(pin)
                elif macro and pin and signal and words[0] == "RECT":
                    cells[macro]["pin_rects"].append(tuple(float(word) for word in words[1:5]))
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position, found = 0, []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise NetlistError("%s:%d: cannot parse %r" % (path, line, rest[:40]))
            return found
        word = match.group(1)
        found.append(word[1:] if word.startswith("\\") else word)
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            raise NetlistError("module %s: undeclared net %s" % (self.name, name))
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def constant_bits(word):
    size, value = word.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        text = "".join(c * 3 if c in "xXzZ" else format(int(c, 8), "03b") for c in digits)
    else:
        text = format(int(digits), "b")
    width = int(size) if size else len(text)
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + c.lower() for c in text]


def parse_expression(words, index, module):
    word = words[index]
    if word == "{":
        if words[index + 2] == "{":
            count = int(words[index + 1])
            inner, index = parse_expression(words, index + 2, module)
            if words[index] != "}":
                raise NetlistError("module %s: bad replication" % module.name)
            return inner * count, index + 1
        bits = []
        index += 1
        while True:
            part, index = parse_expression(words, index, module)
            bits += part
            if words[index] == "}":
                return bits, index + 1
            if words[index] != ",":
                raise NetlistError("module %s: bad concatenation near %s" % (module.name, words[index]))
            index += 1
    if "'" in word:
        return constant_bits(word), index + 1
    if re.match(r"^\d+$", word):
        return constant_bits("32'd" + word), index + 1
    if words[index + 1] == "[":
        high = int(words[index + 2])
        if words[index + 3] == "]":
            return ["%s[%d]" % (word, high)], index + 4
        low = int(words[index + 4])
        step = -1 if high >= low else 1
        return ["%s[%d]" % (word, bit) for bit in range(high, low + step, step)], index + 6
    return module.bits(word), index + 1


def parse_statement(words, module):
    head = words[0]
    if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
        index, width = 1, (None, None)
        if words[index] in ("wire", "reg", "logic"):
            index += 1
        if words[index] == "[":
            width = (int(words[index + 1]), int(words[index + 3]))
            index += 5
        for name in words[index:-1]:
            if name == ",":
                continue
            module.widths[name] = width
            if head in ("input", "output", "inout"):
                module.directions[name] = head
        return
    if head == "assign":
        left, index = parse_expression(words, 1, module)
        if words[index] != "=":
            raise NetlistError("module %s: bad assign" % module.name)
        right, index = parse_expression(words, index + 1, module)
        if len(left) != len(right) or words[index] != ";":
            raise NetlistError("module %s: assign of unequal widths" % module.name)
        module.assigns += list(zip(left, right))
        return
    if len(words) < 5 or words[2] != "(":
        raise NetlistError("module %s: cannot parse statement %s" % (module.name, " ".join(words[:6])))
    cell, name, pins, index = head, words[1], {}, 3
    while words[index] != ")":
        if words[index] == ",":
            index += 1
            continue
        if words[index] != ".":
            raise NetlistError("instance %s: only named connections are read" % name)
        pin = words[index + 1]
        if words[index + 3] == ")":
            pins[pin], index = [], index + 4
            continue
        pins[pin], index = parse_expression(words, index + 3, module)
        index += 1
    module.instances.append((cell, name, pins))


def read_netlist(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("no netlist " + path)
        words = tokens(open(path).read(), path)
        index = 0
        while index < len(words):
            if words[index] != "module":
                raise NetlistError("%s: text outside a module: %s" % (path, words[index]))
            end = words.index(";", index)
            module = Module(words[index + 1])
            module.ports = [word for word in words[index + 3:end - 1] if word != ","]
            index = end + 1
            statement = []
            while words[index] != "endmodule":
                if words[index] == ";":
                    parse_statement(statement + [";"], module)
                    statement = []
                else:
                    statement.append(words[index])
                index += 1
            index += 1
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------
class Design:
    """Leaf cells of one level, with every net joined across hierarchy."""

    def __init__(self, modules, top, boxes=()):
        if top not in modules:
            raise NetlistError("no module %s in the netlist" % top)
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.boxes = set(boxes)
        self.expand(modules, self.top, "", self.boxes)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    # Constants, then top-level names, stand for a joined net
    @staticmethod
    def rank(net):
        return 0 if net.startswith("1'b") else 1 if "/" not in net else 2

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if self.rank(second) < self.rank(first):
                first, second = second, first
            self.parent[second] = first

    def net(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def expand(self, modules, module, prefix, boxes):
        for left, right in module.assigns:
            self.join(self.net(prefix, left), self.net(prefix, right))
        for cell, name, pins in module.instances:
            if cell in modules and cell not in boxes:
                child, inner = modules[cell], prefix + name + "/"
                for pin, bits in pins.items():
                    ports = child.bits(pin)
                    if len(ports) != len(bits):
                        raise NetlistError("instance %s: pin %s has %d bits, not %d" % (name, pin, len(bits), len(ports)))
                    for port, bit in zip(ports, bits):
                        self.join(inner + port, self.net(prefix, bit))
                self.expand(modules, child, inner, boxes)
            else:
                connected = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connected[pin] = self.net(prefix, bits[0])
                    else:
                        for offset, bit in enumerate(bits):
                            connected["%s[%d]" % (pin, len(bits) - 1 - offset)] = self.net(prefix, bit)
                self.cells.append((cell, prefix + name, connected))

    def connections(self, library):
        """Driver and loads of each net root, as (cell index, pin)."""
        drivers, loads = {}, {}
        for index, (cell, name, pins) in enumerate(self.cells):
            view = library.get(cell)
            for pin, net in pins.items():
                root = self.find(net)
                base = pin.split("[")[0]
                if view and (pin in view["outputs"] or base in view["outputs"]):
                    if root in drivers:
                        raise NetlistError("net %s has two drivers" % root)
                    drivers[root] = (index, pin)
                else:
                    loads.setdefault(root, []).append((index, pin))
        return drivers, loads


def check_cells(design, library):
    unknown = sorted({cell for cell, name, pins in design.cells
                      if cell not in library and cell not in design.boxes})
    if unknown:
        raise NetlistError("cells without a LEF view: " + ", ".join(unknown[:8]))


# ----------------------------------------------------------------------------
# Clock source of each flop
# ----------------------------------------------------------------------------
def clock_source(design, drivers, net):
    for depth in range(64):
        root = design.find(net)
        if root not in drivers:
            return "port" if root in design.top.directions or root.split("[")[0] in design.top.directions else "undriven"
        cell, name, pins = design.cells[drivers[root][0]]
        if GATE.match(cell):
            return "gate"
        if CLOCK_BUFFER.match(cell) and "A" in pins:
            net = pins["A"]
            continue
        return "logic"
    return "loop"


def count_level(paths, top, lefs, boxes):
    library = read_lef(lefs)
    design = Design(read_netlist(paths), top, boxes)
    check_cells(design, library)
    drivers, loads = design.connections(library)
    sources = {}
    spares = []
    for cell, name, pins in design.cells:
        if FLOP.match(cell):
            if "CLK" not in pins:
                raise NetlistError("flop %s has no clock connection" % name)
            source = clock_source(design, drivers, pins["CLK"])
            if SPARE.search(name):
                driver = drivers.get(design.find(pins["CLK"]))
                if driver is None or not design.cells[driver[0]][0].startswith("TIE"):
                    raise NetlistError("spare flop %s has a clock pin that no tie cell holds" % name)
                spares.append(name)
                continue
            sources.setdefault(source, []).append(name)
    return sources, spares


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates")
    parser.add_argument("--lane", nargs="+", required=True, help="lane netlist files")
    parser.add_argument("--top", nargs="+", required=True, help="top netlist files")
    parser.add_argument("--lane-module", default="vdec_lane")
    parser.add_argument("--top-module", default="vdec_cluster")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--minimum", type=float, default=90.0, help="percent")
    parser.add_argument("--list", action="store_true", help="name the ungated flops")
    options = parser.parse_args()

    try:
        levels = [
            ("lane", options.lanes, count_level(options.lane, options.lane_module, options.lef, ())),
            ("top", 1, count_level(options.top, options.top_module, options.lef, (options.lane_module,))),
        ]
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print("gated_flops: FAIL: cannot read the netlists: %s" % error)
        return 1

    # Figures
    failed = False
    cluster_gated = cluster_total = 0
    print("%-8s %6s %8s %8s %8s  %s" % ("level", "count", "flops", "gated", "share", "ungated by source"))
    for level, count, (sources, spares) in levels:
        total = sum(len(names) for names in sources.values())
        gated = len(sources.get("gate", []))
        if total == 0:
            print("gated_flops: FAIL: the %s netlist has no flops" % level)
            return 1
        share = 100.0 * gated / total
        failed |= share < options.minimum
        cluster_gated += count * gated
        cluster_total += count * total
        detail = ", ".join("%s %d" % (key, len(names)) for key, names in sorted(sources.items()) if key != "gate")
        print("%-8s %6d %8d %8d %7.2f%%  %s" % (level, count, total, gated, share, detail or "none"))
        if spares:
            print("%-8s %6s %8d spare flops, clock tied, not counted" % ("", "", len(spares)))
        if options.list:
            for key, names in sorted(sources.items()):
                if key != "gate":
                    for name in names:
                        print("    %s %s" % (key, name))
    share = 100.0 * cluster_gated / cluster_total
    failed |= share < options.minimum
    print("%-8s %6s %8d %8d %7.2f%%" % ("cluster", "", cluster_total, cluster_gated, share))

    verdict = "FAIL" if failed else "PASS"
    print("gated_flops: %s: cluster %.2f%%, limit %.0f%% per level and cluster" % (verdict, share, options.minimum))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
