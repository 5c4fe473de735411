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

# the metals in METALS (M1 and M2 by default) and, for a placement, the cells' outlines and
# implants; all vias hidden
metals = os.environ.get("METALS", "1 2").split()
for layer in view.each_layer():
    name = layer.source.split("@")[0].split("/")[0].split(".")[0].upper()
    if name.startswith("M") and name[1:].isdigit():
        layer.visible = name[1:] in metals
    elif name.startswith("V") or name == "PAD" or "METALS" in os.environ:
        layer.visible = False

width = int(os.environ.get("WIDTH", "900"))
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(os.environ["PNG"], width, height)
