import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_inst_names = True

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# the cells that the ECO added, from its list
added = set()
with open(os.environ["CELLS"]) as cells:
    for line in cells:
        if line.strip():
            added.add(line.split()[0].strip("{}").replace("\\", ""))

boxes = []
for inst in top.each_inst():
    name = inst.property(1)
    if name is not None and str(name).replace("\\", "") in added:
        boxes.append(inst.dbbox())
if not boxes:
    print("no added cell found in the layout")
    raise SystemExit(1)

# the added cells outlined on a layer of their own, over routing layers M2 to M4
marks = layout.layer(db.LayerInfo(1000, 0, "eco"))
for box in boxes:
    top.shapes(marks).insert(box.enlarged(0.05, 0.05))
view.add_missing_layers()

metals = os.environ.get("METALS", "2 3 4").split()
for layer in view.each_layer():
    source = layer.source.split("@")[0]
    name = source.split("/")[0].split(".")[0].upper()
    if source.startswith("eco") or source.startswith("1000/0"):
        layer.visible = True
        layer.fill_color = 0xff2020
        layer.frame_color = 0xff2020
        layer.dither_pattern = 0
    elif name.startswith("M") and name[1:].isdigit():
        layer.visible = name[1:] in metals
    else:
        layer.visible = False

region = boxes[0]
for box in boxes[1:]:
    region = region + box
region = region.enlarged(float(os.environ.get("MARGIN", "8")), float(os.environ.get("MARGIN", "8")))
width = int(os.environ.get("WIDTH", "900"))
height = max(1, int(width * region.height() / region.width()))
view.zoom_box(region)
view.save_image(os.environ["PNG"], width, height)
print(f"eco picture: {len(boxes)} added cells in {region.width():.1f} x {region.height():.1f} um")
