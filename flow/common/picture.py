# ============================================================================
# picture.py : PNG of a placed or routed DEF
# ============================================================================
# klayout -zz -r picture.py -rd layout=F.def -rd picture=F.png -rd lefs="A.lef B.lef"

import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# Spare cell groups, marked in red
cellview = view.cellview(0)
marker = cellview.layout().layer(999, 0)
units = 1000.0
with open(layout) as text:
    for row in text:
        if row.startswith("UNITS DISTANCE MICRONS"):
            units = float(row.split()[3])
        found = re.match(r"^\s*-\s+spare_\d+_nand2\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", row)
        if found:
            x, y = float(found.group(1)) / units, float(found.group(2)) / units
            cellview.cell.shapes(marker).insert(pya.DBox(x - 1.0, y - 1.5, x + 6.0, y + 1.8))
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.source_layer == 999:
        properties.fill_color = 0xE02020
        properties.frame_color = 0xE02020
        properties.dither_pattern = 0
        view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(picture, 1000, 1000)
