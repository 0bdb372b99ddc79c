#!/usr/bin/env python3
# ============================================================================
# activity.py : gate-level switching activity of one bench run
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = sorted((ROOT / "macros").glob("*.sv"))

# Bench runs and the figures that bound their windows
WINDOWS = {
    "workload": "window",
    "one_lane": "one_lane_window",
    "idle":     "idle",
}

# SRAM macros, their access enables and clocks
MACROS = {
    "fakeram_256x64":     {"enables": ["ce_in"], "clocks": ["clk"]},
    "fakeram_256x128":    {"enables": ["ce_in"], "clocks": ["clk"]},
    "fakeregfile_64x64":  {"enables": ["wen_in", "ren_in"], "clocks": ["wclk", "rclk"]},
    "fakeregfile_128x64": {"enables": ["wen_in", "ren_in"], "clocks": ["wclk", "rclk"]},
}

BENCH_SCOPE = "dut"


class CheckError(Exception):
    pass


# ============================================================================
# Structural netlists
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS_SKIPPED = {"supply0", "supply1", "tri", "reg"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"netlist {path} not found")
        try:
            modules.update(parse_netlist(path))
        except (IndexError, ValueError) as error:
            raise CheckError(f"{path}: unreadable or cut short ({error})")
    return modules


def parse_netlist(path):
    modules = {}
    words = tokens_of(Path(path).read_text())
    if not words:
        raise CheckError(f"netlist {path} is empty")
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise CheckError(f"{path}: expected '{word}' at '{' '.join(words[position:position + 8])}'")
        position += 1

    def until(word):
        nonlocal position
        start = position
        while words[position] != word:
            position += 1
        position += 1
        return words[start:position - 1]

    while position < len(words):
        if words[position] != "module":
            raise CheckError(f"{path}: unexpected '{' '.join(words[position:position + 8])}' outside a module")
        position += 1
        module = Module(unescape(words[position]))
        position += 1
        until(";")
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire") or word in KEYWORDS_SKIPPED:
                declaration = until(";")[1:]
                declaration = [item for item in declaration if item not in KEYWORDS_SKIPPED | {"wire"}]
                width = None
                if declaration and declaration[0] == "[":
                    msb, lsb = int(declaration[1]), int(declaration[3])
                    width = (msb, lsb)
                    declaration = declaration[5:]
                for name in declaration:
                    if name != ",":
                        module.ranges[unescape(name)] = width
            elif word == "assign":
                statement = until(";")[1:]
                split = statement.index("=")
                module.assigns.append((statement[:split], statement[split + 1:]))
            else:
                cell = unescape(word)
                position += 1
                if words[position] == "#":
                    position += 1
                    depth = 0
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = unescape(words[position])
                position += 1
                expect("(")
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = unescape(words[position])
                    position += 1
                    expect("(")
                    depth, start = 1, position
                    while depth:
                        depth += {"(": 1, ")": -1}.get(words[position], 0)
                        position += 1
                    pins[pin] = words[start:position - 1]
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


def constant_bits(word):
    """Bits of a sized constant, most significant first, as 'const 0' and so on."""
    size, value = word.split("'", 1)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"constant {word} holds unknown bits")
    number = int(digits, base)
    return [f"const {(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]


def expression_bits(module, expression):
    """Bits of a connection, most significant first."""
    bits = []
    items = [item for item in expression if item not in ("{", "}")]
    position = 0
    while position < len(items):
        item = items[position]
        if item == ",":
            position += 1
            continue
        if "'" in item:
            bits.extend(constant_bits(item))
            position += 1
            continue
        name = unescape(item)
        position += 1
        if position < len(items) and items[position] == "[":
            if items[position + 2] == ":":
                msb, lsb = int(items[position + 1]), int(items[position + 3])
                position += 5
            else:
                msb = lsb = int(items[position + 1])
                position += 3
                bits.append(f"{name}[{msb}]")
                continue
        else:
            width = module.ranges.get(name)
            if width is None:
                bits.append(name)
                continue
            msb, lsb = width
        step = -1 if msb >= lsb else 1
        bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
    return bits


# ============================================================================
# SAIF
# ============================================================================
SAIF_TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")


class Scope:
    def __init__(self):
        self.nets = {}
        self.children = {}


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Returns (timescale in ps, duration in its units, root Scope)."""
    if not Path(path).is_file():
        raise CheckError(f"activity file {path} not found")
    try:
        return parse_saif(path)
    except (IndexError, ValueError) as error:
        raise CheckError(f"{path}: unreadable or cut short ({error})")


def parse_saif(path):
    words = SAIF_TOKEN.findall(Path(path).read_text())
    if not words:
        raise CheckError(f"activity file {path} is empty")
    root = Scope()
    header = {}
    stack = []
    position = 0

    def group():
        nonlocal position
        if words[position] != "(":
            raise CheckError(f"{path}: expected '(' at '{' '.join(words[position:position + 6])}'")
        position += 1
        head = words[position]
        position += 1
        return head

    head = group()
    if head != "SAIFILE":
        raise CheckError(f"{path}: not a SAIF file")
    scope = root
    while position < len(words):
        if words[position] == ")":
            position += 1
            if not stack:
                break
            scope = stack.pop()
            continue
        head = group()
        if head == "INSTANCE":
            name = saif_unescape(words[position])
            position += 1
            if words[position] not in ("(", ")"):
                position += 1
            stack.append(scope)
            scope = scope.children.setdefault(name, Scope())
        elif head == "NET":
            while words[position] == "(":
                position += 1
                name = saif_unescape(words[position])
                position += 1
                values = {}
                while words[position] == "(":
                    key, number = words[position + 1], words[position + 2]
                    if words[position + 3] != ")":
                        raise CheckError(f"{path}: net {name}: unreadable entry '{' '.join(words[position:position + 4])}'")
                    values[key] = int(number)
                    position += 4
                if words[position] != ")" or not {"T0", "T1", "TC"} <= values.keys():
                    raise CheckError(f"{path}: net {name}: missing T0, T1 or TC")
                position += 1
                scope.nets[name] = (values["T0"], values["T1"], values.get("TX", 0), values["TC"])
            position += 1
        elif head in ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION",
                      "DIVIDER", "TIMESCALE", "DURATION"):
            start = position
            while words[position] != ")":
                position += 1
            header[head] = words[start:position]
            position += 1
        else:
            raise CheckError(f"{path}: unexpected SAIF group '{head}'")
    if "TIMESCALE" not in header or "DURATION" not in header:
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    scale = "".join(header["TIMESCALE"])
    units = {"1ps": 1, "10ps": 10, "100ps": 100, "1ns": 1000, "1fs": 0.001}
    if scale not in units:
        raise CheckError(f"{path}: timescale {scale} not understood")
    return units[scale], int(header["DURATION"][0]), root


def find_scope(root, path):
    scope = root
    for name in path:
        if name not in scope.children:
            raise CheckError(f"scope {'/'.join(path)} not in the activity file")
        scope = scope.children[name]
    return scope


# ============================================================================
# Pin-level activity
# ============================================================================
class PinWriter:
    def __init__(self, modules, macro_names):
        self.modules = modules
        self.macro_names = macro_names
        self.pins = 0
        self.constant_pins = 0
        self.missing = []
        self.macros = []

    def scope(self, module, scope, path, lines):
        aliases = {}
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                aliases[target] = source
        for cell, name, pins in module.instances:
            if cell in self.modules:
                if name not in scope.children:
                    raise CheckError(f"instance {'/'.join(path + [name])} not in the activity file")
                lines.append(f"(INSTANCE {saif_escape(name)}")
                self.scope(self.modules[cell], scope.children[name], path + [name], lines)
                lines.append(")")
                continue
            entries = []
            record = {}
            for pin, expression in pins.items():
                bits = expression_bits(module, expression)
                for index, net in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if net not in scope.nets and net in aliases:
                        net = aliases[net]
                    if net.startswith("const "):
                        self.constant_pins += 1
                        record[pin_name] = net
                        continue
                    values = scope.nets.get(net)
                    if values is None:
                        self.missing.append("/".join(path + [name, pin_name]) + f" (net {net})")
                        continue
                    self.pins += 1
                    record[pin_name] = values
                    entries.append(f"({saif_escape(pin_name)} (T0 {values[0]}) (T1 {values[1]}) "
                                   f"(TX {values[2]}) (TC {values[3]}))")
            if entries:
                lines.append(f"(INSTANCE {saif_escape(name)}")
                lines.append("(NET")
                lines.extend(entries)
                lines.append(")")
                lines.append(")")
            if cell in self.macro_names:
                self.macros.append({"path": "/".join(path + [name]), "cell": cell, "pins": {
                    pin: record.get(pin) for pin in MACROS[cell]["enables"] + MACROS[cell]["clocks"]}})


def write_pin_saif(path, timescale_ps, duration, scope_path, top, modules, scope):
    writer = PinWriter(modules, set(MACROS))
    lines = []
    writer.scope(modules[top], scope, [], lines)
    head = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        "(DESIGN )",
        '(PROGRAM_NAME "activity.py")',
        "(DIVIDER / )",
        f"(TIMESCALE {int(timescale_ps)} ps)" if timescale_ps >= 1 else "(TIMESCALE 1 fs)",
        f"(DURATION {duration})",
    ]
    head += [f"(INSTANCE {saif_escape(name)}" for name in scope_path]
    tail = [")"] * (len(scope_path) + 1)
    Path(path).write_text("\n".join(head + lines + tail) + "\n")
    return writer


# ============================================================================
# Kit views and tool inputs
# ============================================================================
KIT_LIBS = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def kit_libraries(corner):
    """Liberty of every threshold voltage at one corner, then the macros'."""
    found = []
    for threshold in ("RVT", "LVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            matches = sorted(KIT_LIBS.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_2*.lib*"))
            if not matches:
                raise CheckError(f"no {corner} library of {group} {threshold} in {KIT_LIBS}")
            # FF has a newer SIMPLE RVT release beside the first: take the newest
            found.append(matches[-1])
    for macro in MACROS:
        library = KIT_LIBS / f"{macro}.lib"
        if not library.is_file():
            raise CheckError(f"{library} not found")
        found.append(library)
    return found


def parasitics(folder, corner):
    """The one SPEF of a corner in a level's folder of extractions."""
    if not folder:
        return ""
    matches = [path for path in Path(folder).glob("*.spef") if path.stem.upper().startswith(corner)]
    if len(matches) != 1:
        raise CheckError(f"expected one {corner} SPEF in {folder}, found {len(matches)}")
    return str(matches[0])


def tcl_list(words):
    return " ".join("{" + str(word) + "}" for word in words)


def lane_instances(modules, top, lane_module="vdec_lane"):
    if top not in modules:
        raise CheckError(f"no module {top} in the netlists")
    lanes = [name for cell, name, pins in modules[top].instances if cell == lane_module]
    if len(lanes) != 4:
        raise CheckError(f"expected four instances of {lane_module} in {top}, found {len(lanes)}")
    return lanes


# ============================================================================
# Runs
# ============================================================================
def read_design(path):
    if not Path(path).is_file():
        raise CheckError(f"design description {path} not found")
    design = json.loads(Path(path).read_text())
    for key in ("top", "files", "bench", "clocks"):
        if not design.get(key):
            raise CheckError(f"{path}: no '{key}'")
    return design


def cell_models(folder):
    """The kit's models once for each threshold voltage, RVT first, since the
    RVT files hold the primitives that the others use. The celldefine marks are
    taken off so that the cells' pins are seen in the activity, and the empty
    models of taps, fillers and decaps come along."""
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) < 5 or not (KIT_MODELS / "empty.v").is_file():
        raise CheckError(f"cell models not found in {KIT_MODELS}")
    sources.append(KIT_MODELS / "empty.v")
    folder.mkdir(parents=True, exist_ok=True)
    made = []
    for suffix in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            if suffix != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            text = re.sub(r"`(end)?celldefine", "", text)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            target = folder / f"{source.stem.replace('_RVT', '')}_{suffix}VT.v"
            target.write_text(f"// generated by scripts/activity.py from {source.name}\n" + text)
            made.append(target)
    return made


def package_files(design):
    """RTL files that hold packages alone, which the bench may import."""
    found = []
    for name in design["files"]:
        text = (ROOT / name).read_text()
        if re.search(r"^\s*package\b", text, re.M) and not re.search(r"^\s*module\b", text, re.M):
            found.append(ROOT / name)
    return found


def bench_plusargs(design, run):
    for entry in design["bench"].get("plusargs", []):
        words = entry.split()
        if f"+test={run}" in words:
            return words + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    raise CheckError(f"the bench has no run +test={run}")


def run_simulation(top, files, plusargs, folder, stem, gates=False, window=None):
    file_list = folder / f"{stem}.f"
    log = folder / f"{stem}.log"
    file_list.write_text("\n".join([str(path) for path in files] + plusargs) + "\n")
    command = [str(ROOT / "tools/activity_sim.sh")] + (["--gates"] if gates else [])
    command += [top, str(file_list), str(log)]
    if window:
        command += [str(window["saif"]), f"{top}.{BENCH_SCOPE}", str(window["from"]), str(window["until"])]
    status = subprocess.run(command, cwd=ROOT).returncode
    text = log.read_text() if log.is_file() else ""
    faults = [line for line in text.splitlines()
              if re.match(r"\s*(ERROR|FATAL|Error|Fatal|BENCH FAIL|%Error)", line) or "Assertion" in line]
    if faults:
        raise CheckError(f"{stem}: the run failed ({log}): {faults[0]}")
    if not window and (status != 0 or "BENCH PASS" not in text):
        raise CheckError(f"{stem}: the run did not pass (exit {status}, {log})")
    return text


def window_of(text, run, stem):
    prefix = WINDOWS[run]
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    try:
        start = float(figures[f"{prefix}_start_ns"])
        end = float(figures[f"{prefix}_end_ns"])
    except (KeyError, ValueError):
        raise CheckError(f"{stem}: the run printed no {prefix}_start_ns and {prefix}_end_ns")
    if not 0 < start < end:
        raise CheckError(f"{stem}: window {start} to {end} ns is empty")
    return start, end


def simulate_run(arguments, out, work):
    """Runs the bench on RTL for its window, then on the netlists over that
    window. Returns the net-level activity and the window."""
    design = read_design(ROOT / arguments.design)
    plusargs = bench_plusargs(design, arguments.run)
    bench_top = design["bench"]["top"]
    bench_files = [ROOT / name for name in design["bench"]["files"]]
    include = [f"+incdir+{ROOT / name}" for name in design["bench"].get("inc", []) + design.get("inc", [])]
    if design["top"] != arguments.top or bench_top != arguments.bench_top:
        raise CheckError(f"the design names {design['top']} in {bench_top}, not {arguments.top} in {arguments.bench_top}")

    # Window from the RTL run
    # The kit's models stand in for the clock gate cells of the RTL.
    models = cell_models(work / f"{arguments.run}_cells")
    rtl_files = models + [ROOT / name for name in design["files"]] + MACRO_MODELS + bench_files
    text = run_simulation(bench_top, rtl_files, include + plusargs, work, f"{arguments.run}_rtl", gates=True)
    start_ns, end_ns = window_of(text, arguments.run, f"{arguments.run}_rtl")

    # Netlist run up to the end of the window
    raw = work / f"{arguments.run}_nets.saif"
    raw.unlink(missing_ok=True)
    window = {"saif": raw, "from": round(start_ns * 1000), "until": round(end_ns * 1000)}
    netlists = [Path(arguments.lane_netlist), Path(arguments.top_netlist)]
    gate_files = package_files(design) + models + MACRO_MODELS + netlists + bench_files
    text = run_simulation(bench_top, gate_files, include + plusargs, work, f"{arguments.run}_gates",
                          gates=True, window=window)
    if f"{WINDOWS[arguments.run]}_start_ns" in text:
        gate_start = float(re.search(rf"^FIGURE {WINDOWS[arguments.run]}_start_ns (\S+)$", text, re.M).group(1))
        if abs(gate_start - start_ns) > 1e-3:
            raise CheckError(f"the netlist run's window starts at {gate_start} ns, the RTL run's at {start_ns} ns")
    return raw, start_ns, end_ns, design["clocks"][0]["period_ns"]


def main():
    parser = argparse.ArgumentParser(description="Gate-level activity of one bench run")
    parser.add_argument("--run", required=True, choices=sorted(WINDOWS))
    parser.add_argument("--design", default="designs/vdec_cluster.json")
    parser.add_argument("--top", default="vdec_cluster")
    parser.add_argument("--bench-top", default="vdec_tb")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--nets", help="net-level activity of an earlier run, in place of simulation")
    parser.add_argument("--window-ns", nargs=2, type=float, help="window of the earlier run")
    parser.add_argument("--period-ns", type=float, help="clock period of the earlier run")
    parser.add_argument("--out", required=True, help="folder of the results")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlists = [Path(arguments.lane_netlist), Path(arguments.top_netlist)]
        modules = parse_netlists(netlists)
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in the netlists")
        if arguments.nets:
            if not (arguments.window_ns and arguments.period_ns):
                raise CheckError("--nets needs --window-ns and --period-ns")
            raw = Path(arguments.nets)
            (start_ns, end_ns), period_ns = arguments.window_ns, arguments.period_ns
        else:
            raw, start_ns, end_ns, period_ns = simulate_run(arguments, out, work)

        # Pin-level activity
        timescale, duration, root = read_saif(raw)
        window_ps = round(end_ns * 1000) - round(start_ns * 1000)
        if abs(duration * timescale - window_ps) > timescale:
            raise CheckError(f"{raw}: lasts {duration * timescale} ps, the window {window_ps} ps")
        scope_path = [arguments.bench_top, BENCH_SCOPE]
        saif = out / f"{arguments.run}.saif"
        writer = write_pin_saif(saif, timescale, duration, scope_path, arguments.top, modules,
                                find_scope(root, scope_path))
        if writer.missing:
            raise CheckError(f"{len(writer.missing)} pins have no activity, such as {writer.missing[0]}")
        if not writer.macros:
            raise CheckError("no SRAM macro found in the netlists")

        summary = {
            "run": arguments.run,
            "window_start_ns": start_ns,
            "window_end_ns": end_ns,
            "timescale_ps": timescale,
            "duration": duration,
            "period_ns": period_ns,
            "pins": writer.pins,
            "constant_pins": writer.constant_pins,
            "netlists": [str(path) for path in netlists],
            "saif": str(saif),
            "macros": writer.macros,
        }
        (out / f"{arguments.run}.json").write_text(json.dumps(summary, indent=1) + "\n")
    except CheckError as error:
        print(f"activity {arguments.run}: FAIL {error}")
        return 1

    print(f"activity {arguments.run}: window {start_ns:.3f} to {end_ns:.3f} ns, {writer.pins} pins, "
          f"{len(writer.macros)} macros, {saif}")
    print(f"FIGURE activity_{arguments.run}_window_ns {end_ns - start_ns:.3f}")
    print(f"FIGURE activity_{arguments.run}_pins {writer.pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
