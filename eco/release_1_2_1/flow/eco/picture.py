# ============================================================================
# picture.py : PNG of the used spares and rerouted nets
# ============================================================================
# klayout -zz -r picture.py -rd layout=F.def -rd nets=N.txt -rd picture=F.png -rd lefs="A.lef B.lef"

import re

import numpy
import pya

WIDTH = 1600
SKIPPED = re.compile(r"^(VIA|FILLER|DECAP|TAPCELL)")
KEPT = (0.72, 0.72, 0.72)
ADDED = (0.85, 0.10, 0.10)
SPARE = (0.20, 0.62, 0.25)
LANE_FILL = (0.96, 0.96, 0.94)
LANE_EDGE = (0.13, 0.13, 0.13)
WIRES = (0.15, 0.38, 0.85)


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read(path, with_wires):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.macro_resolution_mode = 1
    config.produce_via_geometry = False
    config.produce_fills = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_special_routing = False
    config.produce_regular_routing = with_wires
    config.instance_property_name = 1
    config.net_property_name = 2
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def instances(layout):
    found = {}
    for instance in layout.top_cell().each_inst():
        master = instance.cell.name
        if not SKIPPED.match(master):
            found[str(instance.property(1) or "")] = (master, instance.bbox())
    return found


final = read(layout, True)
cells = instances(final)
dbu = final.dbu
die = final.top_cell().bbox()
rerouted = {line.split()[0] for line in open(nets) if line.strip()}
if not rerouted:
    raise SystemExit("picture: no rerouted nets in %s" % nets)

# Used spare cells: those on a net other than their group's tie net
used_names = set()
net = None
inside = False
for line in open(layout):
    if line.startswith("NETS "):
        inside = True
        continue
    if line.startswith("END NETS"):
        break
    if not inside:
        continue
    match = re.match(r"\s*-\s+(\S+)", line)
    if match:
        net = match.group(1)
    if net and not re.match(r"spare_\d+_low$", net):
        used_names.update(re.findall(r"\(\s*(spare_\d+_\w+)\s+\w+\s*\)", line.split("+")[0]))

lanes = [box for name, (master, box) in cells.items() if master == "vdec_lane"]
used = pya.Region()
spares = pya.Region()
others = pya.Region()
for name, (master, box) in cells.items():
    if master == "vdec_lane":
        continue
    if name in used_names:
        used.insert(box)
    elif name.startswith("spare_"):
        spares.insert(box)
    else:
        others.insert(box)

# Wires of the rerouted nets
wires = pya.Region()
for layer_index in final.layer_indexes():
    if final.get_info(layer_index).name not in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        continue
    for shape in final.top_cell().shapes(layer_index).each():
        if str(shape.property(2) or "") in rerouted:
            wires.insert(shape.polygon)
if used.is_empty() or wires.is_empty():
    raise SystemExit("picture: %d used spare cells and %d wire shapes found" % (used.count(), wires.count()))

frame = (used.bbox() + wires.bbox()).enlarged(int(12 / dbu)) & die

# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------
pixel = frame.width() / WIDTH
height = int(round(frame.height() / pixel))
step = pya.Vector(int(round(pixel)), int(round(pixel)))


def coverage(region):
    areas = region.rasterize(frame.p1, step, step, WIDTH, height)
    return numpy.flipud(numpy.clip(numpy.array(areas, dtype=float) / (step.x * step.y), 0.0, 1.0))


image = numpy.ones((height, WIDTH, 3))
for box in lanes:
    if box.overlaps(frame):
        alpha = coverage(pya.Region(box))[:, :, None]
        image = image * (1 - alpha) + numpy.array(LANE_FILL) * alpha
for region, colour, gain, opacity in ((others, KEPT, 1.5, 0.9), (spares, SPARE, 1.5, 0.9),
                                      (wires, WIRES, 3.0, 0.8), (used, ADDED, 1.5, 1.0)):
    alpha = (numpy.clip(coverage(region) * gain, 0.0, 1.0) * opacity)[:, :, None]
    image = image * (1 - alpha) + numpy.array(colour) * alpha

levels = numpy.clip(numpy.round(image * 255), 0, 255).astype(numpy.uint32)
colours = 0xFF000000 | (levels[:, :, 0] << 16) | (levels[:, :, 1] << 8) | levels[:, :, 2]
result = pya.PixelBuffer(WIDTH, height)
for y in range(height):
    for x in range(WIDTH):
        result.set_pixel(x, y, int(colours[y, x]))
result.write_png(picture)
print("picture: %d spare cells used, %d nets rerouted, frame %.1f x %.1f um at (%.1f, %.1f)"
      % (len(used_names), len(rerouted), frame.width() * dbu, frame.height() * dbu, frame.left * dbu, frame.bottom * dbu))
