# ============================================================================
# picture.py : PNG of a placed or routed DEF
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
view.zoom_fit()
view.save_image(picture, 1000, 1000)
