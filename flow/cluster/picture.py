# ============================================================================
# picture.py : PNG of the cluster top with the lanes as abstracts
# ============================================================================
# klayout -zz -r picture.py -rd layout=F.def -rd picture=F.png -rd lefs="A.lef B.lef"

import re

import numpy
import pya

WIDTH = 1600

# Optional -rd gain=N multiplies the wires' gain, for a picture of a few
# nets such as the clock tree
WIRE_GAIN = float(globals().get("gain", 1.0))
SKIPPED = re.compile(r"^(VIA|FILLER|DECAP|TAPCELL)")

# Colour, gain on the covered share of a pixel, and opacity, drawn in order
LAYERS = [
    ("cells", (0.66, 0.66, 0.66), 1.5, 0.85),
    ("macros", (0.45, 0.53, 0.70), 1.0, 1.00),
    ("M1", (0.40, 0.40, 0.40), 3.0, 0.50),
    ("M2", (0.15, 0.38, 0.85), 3.0, 0.55),
    ("M3", (0.85, 0.22, 0.18), 3.0, 0.55),
    ("M4", (0.10, 0.60, 0.22), 3.0, 0.55),
    ("M5", (0.60, 0.22, 0.75), 3.0, 0.55),
    ("M6", (0.00, 0.62, 0.68), 3.0, 0.55),
    ("M7", (0.90, 0.58, 0.00), 3.0, 0.60),
]
NAMES = {"cells": "placed cells", "macros": "SRAM macros"}
LANE_FILL = (0.96, 0.96, 0.94)
LANE_EDGE = (0.13, 0.13, 0.13)
BAND_EDGE = (0.40, 0.40, 0.40)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Vias, pins, metal fill and the supply grid are left out, because at this
# scale they would cover the signal routing.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_via_geometry = False
config.produce_fills = False
config.produce_pins = False
config.produce_labels = False
config.produce_special_routing = False
config.instance_property_name = 1

source = pya.Layout()
source.read(layout, options)
design = source.top_cell()
dbu = source.dbu
die = design.bbox()

regions = {name: pya.Region() for name, _, _, _ in LAYERS}
lanes = {}
banks = {}
queue = None
for instance in design.each_inst():
    master = instance.cell.name
    if SKIPPED.match(master):
        continue
    box = instance.bbox()
    name = str(instance.property(1) or "")
    if master == "vdec_lane":
        lanes[name] = box
    elif master.startswith("fakeram"):
        found = re.search(r"g_group\\?\[(\d)\\?\]\.g_bank\\?\[(\d)", name)
        group, bank = int(found.group(1)), int(found.group(2))
        banks.setdefault(group, []).append((4 * group + bank, box))
        regions["macros"].insert(box)
    elif master.startswith("fakeregfile"):
        queue = box
        regions["macros"].insert(box)
    else:
        regions["cells"].insert(box)

for name in regions:
    found = source.find_layer(pya.LayerInfo(name))
    if found is not None:
        regions[name].insert(design.shapes(found))

# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------
# Each layer is drawn by the share of every pixel that it covers, so that
# dense routing shows as colour and a single wire as a tint. Rows run from
# the top of the picture.
frame = die.enlarged(int(4 / dbu))
frame.bottom = die.bottom - int(22 / dbu)
pixel = frame.width() / WIDTH
height = int(round(frame.height() / pixel))
step = pya.Vector(int(round(pixel)), int(round(pixel)))


def coverage(region):
    areas = region.rasterize(frame.p1, step, step, WIDTH, height)
    return numpy.flipud(numpy.clip(numpy.array(areas, dtype=float) / (step.x * step.y), 0.0, 1.0))


def column(x):
    return int(round((x - frame.left) / pixel))


def line(y):
    return int(round((frame.top - y) / pixel))


image = numpy.ones((height, WIDTH, 3))
for box in lanes.values():
    image[line(box.top):line(box.bottom), column(box.left):column(box.right)] = LANE_FILL

for name, colour, gain, opacity in LAYERS:
    if regions[name].is_empty():
        continue
    scale = gain * (WIRE_GAIN if name.startswith("M") else 1.0)
    alpha = (numpy.clip(coverage(regions[name]) * scale, 0.0, 1.0) * opacity)[:, :, None]
    image = image * (1 - alpha) + numpy.array(colour) * alpha


def outline(box, colour, width):
    top, bottom, left, right = line(box.top), line(box.bottom), column(box.left), column(box.right)
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour


# Spare cell groups, as red squares
units = 1000.0
with open(layout) as text:
    for row in text:
        if row.startswith("UNITS DISTANCE MICRONS"):
            units = float(row.split()[3])
        found = re.match(r"^\s*-\s+spare_\d+_nand2\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", row)
        if found:
            x = int(float(found.group(1)) / units / dbu)
            y = int(float(found.group(2)) / units / dbu)
            image[max(line(y) - 3, 0):line(y) + 4, max(column(x) - 3, 0):column(x) + 4] = (0.88, 0.12, 0.12)


# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------
# Text is drawn by KLayout's stroke font in a view of its own and laid over
# the raster in black, one pixel bold and ringed in white. KLayout marks each
# text origin with a dot, so the origin goes at the lower left, clear of the
# strokes, and the dot is taken out.
marks = pya.Layout()
marks.dbu = dbu
words = marks.create_cell("labels")
ink = marks.layer(1, 0)
origins = []


# Widths of the stroke font's letters, estimated
def advance(string, size):
    return size * sum(1.0 if letter.isupper() or letter.isdigit() else 0.62 if letter == " " else 0.8
                      for letter in string)


def label(string, centre, size, turned=False):
    rotation = pya.Trans.R90 if turned else pya.Trans.R0
    corner = centre - rotation * pya.Vector(int(advance(string, size) / dbu / 2), int(0.45 * size / dbu))
    shape = pya.Text(string, pya.Trans(rotation, corner.x, corner.y))
    shape.size = int(size / dbu)
    words.shapes(ink).insert(shape)
    origins.append((line(corner.y), column(corner.x)))


for name, box in sorted(lanes.items()):
    outline(box, LANE_EDGE, 3)
    label(name, box.center() + pya.Vector(0, int(5 / dbu)), 11.0)
    label("vdec_lane abstract", box.center() - pya.Vector(0, int(10 / dbu)), 5.5)

# North and south bands and the west strip, from the lanes' edges
if lanes:
    span = pya.Box()
    for box in lanes.values():
        span += box
    margin = int(1.08 / dbu)
    north = pya.Box(die.left + margin, span.top, die.right - margin, die.top - margin)
    south = pya.Box(die.left + margin, die.bottom + margin, die.right - margin, span.bottom)
    strip = pya.Box(die.left + margin, span.bottom, span.left, span.top)
    for box in (north, south, strip):
        outline(box, BAND_EDGE, 1)
    for box, string in ((north, "north band"), (south, "south band")):
        for name in ("u_lane0", "u_lane3"):
            if name in lanes:
                label(string, pya.Point(lanes[name].center().x, box.center().y), 6.5)
    label("west strip", strip.center(), 6.5, turned=True)

# Banks by number, 4 * group + position in the group
for group, boxes in sorted(banks.items()):
    span = pya.Box()
    for bank, box in boxes:
        span += box
        label(str(bank), pya.Point(box.center().x, box.top - int(5 / dbu)), 6.5)
    label("tensor banks %s" % "AB"[group], span.center(), 6.5)
if queue is not None:
    label("descriptor queue", pya.Point(queue.right + int(30 / dbu), queue.center().y), 5.5)

# Legend under the die
row = die.bottom - int(12 / dbu)
size = 6.0
square = int(size / dbu)
x = die.left + int(4 / dbu)
entries = [(NAMES.get(name, name), colour) for name, colour, _, _ in LAYERS] + [("lane abstract", LANE_FILL)]
for string, colour in entries:
    swatch = pya.Box(x, row - square // 2, x + square, row + square // 2)
    image[line(swatch.top):line(swatch.bottom), column(swatch.left):column(swatch.right)] = colour
    outline(swatch, BAND_EDGE, 1)
    width = advance(string, size)
    label(string, pya.Point(x + square + int((2 + width / 2) / dbu), row), size)
    x += square + int((width + 20) / dbu)

view = pya.LayoutView()
view.show_layout(marks, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.clear_layers()
node = pya.LayerPropertiesNode()
node.source = "1/0@1"
node.frame_color = 0x000000
node.fill_color = 0x000000
view.insert_layer(view.end_layers(), node)
drawn = view.get_pixels_with_options(WIDTH, height, 1, 1, 1.0, frame.to_dtype(dbu))

strokes = numpy.zeros((height, WIDTH), dtype=bool)
for y in range(height):
    for x in range(WIDTH):
        strokes[y, x] = (drawn.pixel(x, y) & 0xFF) < 128
for y, x in origins:
    strokes[max(y - 1, 0):y + 2, max(x - 1, 0):x + 2] = False


def grown(mask, reach):
    result = mask.copy()
    for dy in range(-reach, reach + 1):
        for dx in range(-reach, reach + 1):
            result[max(dy, 0):height + min(dy, 0), max(dx, 0):WIDTH + min(dx, 0)] |= \
                mask[max(-dy, 0):height + min(-dy, 0), max(-dx, 0):WIDTH + min(-dx, 0)]
    return result


bold = strokes | numpy.roll(strokes, 1, axis=1) | numpy.roll(strokes, -1, axis=0)
image[grown(bold, 3)] = (1.0, 1.0, 1.0)
image[bold] = (0.0, 0.0, 0.0)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
levels = numpy.clip(numpy.round(image * 255), 0, 255).astype(numpy.uint32)
colours = 0xFF000000 | (levels[:, :, 0] << 16) | (levels[:, :, 1] << 8) | levels[:, :, 2]
result = pya.PixelBuffer(WIDTH, height)
for y in range(height):
    for x in range(WIDTH):
        result.set_pixel(x, y, int(colours[y, x]))
result.write_png(picture)
