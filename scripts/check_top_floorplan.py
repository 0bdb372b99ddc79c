#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : cluster floorplan against its targets
# ============================================================================

import argparse
import re
import sys

MAX_CHANNEL_UM = 10.0
MIN_BAND_UM = 15.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SRAM_MASTERS = ("fakeram_256x128", "fakeregfile_128x64")
LANE_MASTER = "vdec_lane"
LANE_ORIENTS = ["N", "N", "FN", "FN"]
SRAM_ORIENTS = ("N", "FN")
DEF_ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                    "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        raise Failure(f"{path}: no SIZE for MACRO {macro}")
    return float(match.group(1)), float(match.group(2))


def make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def def_sections(path):
    """Die, components and pins of a DEF, in microns."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    def section(name):
        match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise Failure(f"{path}: no {name} section")
        entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
        if len(entries) != int(match.group(1)):
            raise Failure(f"{path}: {name} declares {match.group(1)} entries, holds {len(entries)}")
        return entries

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)$", entry, re.S)
        if not match:
            raise Failure(f"{path}: unreadable component: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", entry, re.S)
        if not match:
            raise Failure(f"{path}: unreadable pin: {entry[:80]}")
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\w+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        pins[name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    wired_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section_text(text, "NETS")))
    return die, components, pins, wired_layers


def section_text(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(args):
    errors = []
    lane_width, lane_height = lef_size(args.lane_lef, LANE_MASTER)
    settings = make_settings(args.config)
    die, components, pins, wired_layers = def_sections(args.die_def)
    die_west, die_south, die_east, die_north = die
    print(f"die {die_east - die_west:.3f} x {die_north - die_south:.3f} um, lane {lane_width} x {lane_height} um")

    # Lanes in a row
    lanes = []
    for name, inst in components.items():
        if inst["master"] == LANE_MASTER:
            match = re.search(r"lane\D*([0-3])\D*$", name)
            if not match:
                raise Failure(f"lane instance {name} has no lane number")
            lanes.append((int(match.group(1)), name, inst))
    lanes.sort()
    if [lane[0] for lane in lanes] != [0, 1, 2, 3]:
        raise Failure(f"expected lanes 0 to 3, found {[lane[1] for lane in lanes]}")
    for (index, name, inst), orient in zip(lanes, LANE_ORIENTS):
        if inst["status"] not in ("FIXED", "FIRM", "PLACED"):
            errors.append(f"{name} is not placed")
            continue
        if inst["orient"] != orient:
            errors.append(f"{name} is {DEF_ORIENT_NAMES.get(inst['orient'], inst['orient'])}, "
                          f"not {DEF_ORIENT_NAMES[orient]}")
        print(f"lane {index} {name:24s} at {inst['x']:9.3f} {inst['y']:8.3f} "
              f"{DEF_ORIENT_NAMES.get(inst['orient'], inst['orient'])}")
    if errors:
        raise Failure("; ".join(errors))
    rows = {lane[2]["y"] for lane in lanes}
    if len(rows) != 1:
        errors.append(f"lanes are not in one row: south edges at {sorted(rows)}")
    lane_south = lanes[0][2]["y"]
    lane_north = lane_south + lane_height

    # Bands
    south_band = lane_south - die_south
    north_band = die_north - lane_north
    print(f"south band {south_band:.3f} um, north band {north_band:.3f} um")
    for band, size in (("south", south_band), ("north", north_band)):
        if size < MIN_BAND_UM:
            errors.append(f"{band} band is {size:.3f} um, under {MIN_BAND_UM}")

    # Partitions west to east: lanes 0 and 1, the centre's macros, lanes 2 and 3
    srams = [(inst["x"], name, inst) for name, inst in components.items() if inst["master"] in SRAM_MASTERS]
    lane_edges = [(lane[2]["x"], lane[2]["x"] + lane_width) for lane in lanes]
    centre_west, centre_east = lane_edges[1][1], lane_edges[2][0]
    banks = [(x, name, inst) for x, name, inst in srams if inst["master"] == SRAM_MASTERS[0]]
    if len(banks) != 8:
        errors.append(f"expected 8 tensor banks, found {len(banks)}")
    for x, name, inst in srams:
        width, height = lef_size_of(args, inst["master"])
        if x < centre_west or x + width > centre_east:
            errors.append(f"{name} lies outside the centre region {centre_west:.3f} to {centre_east:.3f}")
    if not banks:
        raise Failure("; ".join(errors + ["no tensor banks"]))
    bank_width, _ = lef_size_of(args, SRAM_MASTERS[0])
    bank_west = min(x for x, _, _ in banks)
    bank_east = max(x for x, _, _ in banks) + bank_width
    channels = [
        ("u_lane0 to u_lane1", lane_edges[0][1], lane_edges[1][0]),
        ("u_lane1 to the centre", lane_edges[1][1], bank_west),
        ("the centre to u_lane2", bank_east, lane_edges[2][0]),
        ("u_lane2 to u_lane3", lane_edges[2][1], lane_edges[3][0]),
    ]
    for label, west, east in channels:
        width = east - west
        print(f"channel {label:24s} {width:7.3f} um")
        if width < 0:
            errors.append(f"{label} overlap by {-width:.3f} um")
        elif width > MAX_CHANNEL_UM:
            errors.append(f"channel {label} is {width:.3f} um, over {MAX_CHANNEL_UM}")
    print(f"centre region {centre_east - centre_west:.3f} um wide")

    # SRAM orientations
    for x, name, inst in sorted(srams):
        if inst["orient"] not in SRAM_ORIENTS:
            errors.append(f"{name} is {DEF_ORIENT_NAMES.get(inst['orient'], inst['orient'])}, not R0 or MY")
    print(f"{len(srams)} SRAMs, orientations {sorted({DEF_ORIENT_NAMES.get(s[2]['orient']) for s in srams})}")

    # Pin sides
    sides = {"north": 0, "south": 0, "west": 0}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            errors.append(f"pin {name} is not placed")
            continue
        if re.match(r"(s_axis_|clk$|rst_n$)", name):
            side, good = "north", abs(pin["y"] - die_north) < 0.5 and centre_west <= pin["x"] <= centre_east
        elif name.startswith("m_axis_"):
            side, good = "south", abs(pin["y"] - die_south) < 0.5 and centre_west <= pin["x"] <= centre_east
        elif re.match(r"(ring_|scan_)", name):
            side, good = "west", abs(pin["x"] - die_west) < 0.5
        else:
            errors.append(f"pin {name} belongs to no interface")
            continue
        if not good:
            errors.append(f"pin {name} at {pin['x']:.3f} {pin['y']:.3f} is not on the {side} edge"
                          + ("" if side == "west" else " within the centre"))
        sides[side] += 1
        if pin["layer"] not in SIGNAL_LAYERS:
            errors.append(f"pin {name} is on {pin['layer']}, outside M2 to M7")
    print("pins " + ", ".join(f"{count} {side}" for side, count in sides.items()))

    # Routing layers
    lowest = settings.get("MIN_ROUTING_LAYER")
    highest = settings.get("MAX_ROUTING_LAYER")
    if (lowest, highest) != ("M2", "M7"):
        errors.append(f"signal layers in {args.config} are {lowest} to {highest}, not M2 to M7")
    stray = sorted(wired_layers - set(SIGNAL_LAYERS) - {"M1"})
    if stray:
        errors.append(f"signal wires on {', '.join(stray)}")
    print(f"signal layers {lowest} to {highest}")

    if errors:
        raise Failure("\n  ".join(errors))


def lef_size_of(args, master):
    for path in args.macro_lef:
        try:
            return lef_size(path, master)
        except Failure:
            continue
    raise Failure(f"no LEF among {args.macro_lef} has MACRO {master}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="die_def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    try:
        check(args)
    except (Failure, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    print("PASS: cluster floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
