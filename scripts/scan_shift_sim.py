#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

from gated_flops import FLOP, Design, NetlistError, check_cells, read_lef, read_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
SCAN_FLOP = re.compile(r"^SDF")
SPARE = re.compile(r"(^|[./])spare_")
PASS_THROUGH = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
AND_GATE = re.compile(r"^AND2x")
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim.tb.sv")


# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
def from_scan_enable(design, drivers, net):
    """True if the net is scan_en, directly or through buffers."""
    for step in range(1000):
        root = design.find(net)
        if root == "scan_en":
            return True
        if root not in drivers:
            return False
        cell, name, pins = design.cells[drivers[root][0]]
        if not PASS_THROUGH.match(cell):
            return False
        net = pins["A"]
    return False


def trace_chain(design, drivers, scan_in, scan_out):
    """Flops from scan_out back to scan_in, and the chain's inversion."""
    flops, inversion, net = [], 0, scan_out
    for step in range(1000000):
        root = design.find(net)
        if root == scan_in:
            return list(reversed(flops)), inversion
        if root not in drivers:
            raise NetlistError("%s: the path back from %s ends on %s, not %s" % (scan_out, scan_out, root, scan_in))
        cell, name, pins = design.cells[drivers[root][0]]
        pin = drivers[root][1]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversion ^= 1
            net = pins.get("SI", "")
        elif INVERTER.match(cell):
            inversion ^= 1
            net = pins["A"]
        elif PASS_THROUGH.match(cell):
            net = pins["A"]
        elif AND_GATE.match(cell) and from_scan_enable(design, drivers, pins.get("B", "")):
            # A gate that passes the chain only while scan_en is high
            net = pins["A"]
        elif AND_GATE.match(cell) and from_scan_enable(design, drivers, pins.get("A", "")):
            net = pins["B"]
        else:
            raise NetlistError("%s: the chain passes through %s (%s) pin %s" % (scan_out, name, cell, pin))
        if not net:
            raise NetlistError("%s: scan input of %s is open" % (scan_out, name))
    raise NetlistError("%s: the chain does not end" % scan_out)


def chains_of(design, library, count):
    drivers, loads = design.connections(library)
    chains, seen = [], {}
    for index in range(count):
        flops, inversion = trace_chain(design, drivers, "scan_in[%d]" % index, "scan_out[%d]" % index)
        if not flops:
            raise NetlistError("chain %d holds no flop" % index)
        for flop in flops:
            seen[flop] = seen.get(flop, 0) + 1
        chains.append((len(flops), inversion))

    # Every flop on exactly one chain, and spare flops on none
    problems = []
    for cell, name, pins in design.cells:
        spare = SPARE.search(name)
        if FLOP.match(cell) and not SCAN_FLOP.match(cell):
            problems.append("%s (%s) is not a scan flop" % (name, cell))
        elif SCAN_FLOP.match(cell) and seen.get(name, 0) != (0 if spare else 1):
            problems.append("%s is on %d chains" % (name, seen.get(name, 0)))
    if problems:
        raise NetlistError("%d flops off the rule, such as: %s" % (len(problems), "; ".join(problems[:5])))
    return chains


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def kit_headers(kit):
    """Port list and declarations of each kit module."""
    headers = {}
    for name in KIT_FILES:
        text = open(os.path.join(kit, name)).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            ports = match.group(2) or "()"
            declarations = re.findall(r"^\s*((?:input|output)\s[^;]*;)", match.group(3), re.M)
            headers[match.group(1)] = (ports, declarations)
    return headers


def write_flavours(design, kit, path):
    """Modules for the LVT and SLVT cells, each running the RVT model."""
    headers = kit_headers(kit)
    used = sorted({cell for cell, name, pins in design.cells if "_ASAP7_" in cell})
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_shift_sim.py: LVT and SLVT cells as RVT models\n")
        out.write("`timescale 1ns/1ps\n")
        for cell in used:
            if cell in headers:
                continue
            base = re.sub(r"_(L|SL|SRAM)$", "_R", cell)
            if base not in headers:
                raise NetlistError("no kit model for cell " + cell)
            ports, declarations = headers[base]
            names = [port.strip() for port in ports.strip("()").split(",") if port.strip()]
            connections = ", ".join(".%s(%s)" % (port, port) for port in names)
            out.write("module %s %s;\n" % (cell, ports))
            for declaration in declarations:
                out.write("  %s\n" % declaration.strip())
            out.write("  %s u_cell (%s);\nendmodule\n" % (base, connections))


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(design, top, chains, clocks, work, seed):
    cycles = max(length for length, inversion in chains) + 64
    generator = random.Random(seed)
    with open(os.path.join(work, "pattern.hex"), "w") as out:
        for cycle in range(cycles):
            out.write("%x\n" % generator.getrandbits(len(chains)))

    connections = []
    for port in design.top.ports:
        direction = design.top.directions[port]
        if port == "scan_in" or port == "scan_out":
            connections.append(".%s(%s)" % (port, port))
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in clocks:
            connections.append(".%s(clock)" % port)
        elif direction == "input":
            connections.append(".%s('0)" % port)
        else:
            connections.append(".%s()" % port)

    lengths = ", ".join(str(length) for length, inversion in chains)
    inversions = "".join(str(inversion) for length, inversion in reversed(chains))
    with open(os.path.join(work, "scan_shift_params.svh"), "w") as out:
        out.write("// Generated by scripts/scan_shift_sim.py for %s\n" % top)
        out.write("localparam int CHAINS = %d;\n" % len(chains))
        out.write("localparam int CYCLES = %d;\n" % cycles)
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        out.write("localparam logic [CHAINS-1:0] INVERSION = %d'b%s;\n" % (len(chains), inversions))
        out.write("localparam string PATTERN = \"%s\";\n" % os.path.join(work, "pattern.hex"))
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as out:
        out.write("// Generated by scripts/scan_shift_sim.py for %s\n" % top)
        out.write("%s u_dut (\n  %s\n);\n" % (top, ",\n  ".join(connections)))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("netlists", nargs="+", help="netlist files, the top's and its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--kit", default=KIT_VERILOG)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)

    # Chains
    try:
        library = read_lef(options.lef)
        design = Design(read_netlist(options.netlists), options.top)
        check_cells(design, library)
        chains = chains_of(design, library, options.chains)
        write_flavours(design, options.kit, os.path.join(work, "flavours.v"))
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print("scan_shift_sim: FAIL: %s" % error)
        return 1
    cycles = write_bench(design, options.top, chains, options.clocks, work, options.seed)
    for index, (length, inversion) in enumerate(chains):
        print("chain %2d  %5d flops  %s" % (index, length, "inverting" if inversion else "non-inverting"))

    # Simulation
    files = [os.path.join(options.kit, name) for name in KIT_FILES]
    files += [os.path.join(work, "flavours.v")] + [os.path.abspath(path) for path in options.models]
    files += [os.path.abspath(path) for path in options.netlists] + ["+incdir+" + work, TESTBENCH]
    with open(os.path.join(work, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")
    log = os.path.join(work, "sim.log")
    command = [os.path.join(ROOT, "tools/simulate.sh"), "--gates", "scan_shift_tb", os.path.join(work, "files.f"), log]
    try:
        status = subprocess.run(command, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        print("scan_shift_sim: FAIL: the simulation ran past %d s" % options.timeout)
        return 1
    text = open(log).read() if os.path.isfile(log) else ""
    results = re.findall(r"^chain (\d+) length (\d+) checked (\d+) errors (\d+)", text, re.M)
    verdict = re.search(r"^scan_shift: (PASS|FAIL)", text, re.M)
    for line in re.findall(r"^(?:chain \d+ length|error).*$", text, re.M)[:40]:
        print("  " + line)
    if status != 0 or not verdict or verdict.group(1) != "PASS" or len(results) != len(chains):
        print("scan_shift_sim: FAIL: simulation status %d, %d of %d chains reported (log %s)"
              % (status, len(results), len(chains), log))
        print("\n".join(text.splitlines()[-10:]))
        return 1
    print("scan_shift_sim: PASS: %d chains shifted %d cycles, each pattern arrived after its chain's length"
          % (len(chains), cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
