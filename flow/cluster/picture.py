# ============================================================================
# picture.py : wide PNG of the placed cluster top
# ============================================================================
# klayout -zz -r picture.py -rd layout=F.def -rd picture=F.png -rd lefs="A.lef B.lef"

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# The grid from M5 up would hide the floorplan under it
for layer in view.each_layer():
    if layer.source_name in ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"):
        layer.visible = False

view.zoom_fit()
box = view.cellview(0).cell.dbbox()
view.save_image(picture, 2400, int(2400 * box.height() / box.width()) + 60)
