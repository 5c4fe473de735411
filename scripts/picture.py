import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()

# cells and macros over the power grid; signal wires and vias hidden
for layer in view.each_layer():
    source = layer.source
    if any(name in source for name in ("VIA", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8")):
        layer.visible = False

width = int(os.environ.get("WIDTH", "900"))
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(os.environ["PNG"], width, height)
