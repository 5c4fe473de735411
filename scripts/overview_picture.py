import os
import re

import klayout.db as db
import klayout.lay as lay


def read_def(path):
    options = db.LoadLayoutOptions()
    options.lefdef_config.special_routing_suffix = ".SUPPLY"
    options.lefdef_config.special_routing_datatype = 5
    options.lefdef_config.lef_files = os.environ["LEFS"].split()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(path, options)
    return layout


def macros(cell):
    return [inst for inst in cell.each_inst() if inst.cell.name.startswith("fakeram")]


routed = read_def(os.environ["DEF"])
top = routed.top_cell()
die = top.dbbox()
width = int(os.environ.get("WIDTH", "700"))
partition_name = os.environ.get("PARTITION", "kvsu_bank")
partitions = [inst for inst in top.each_inst() if inst.cell.name == partition_name]
if not partitions:
    raise RuntimeError(f"no instance of {partition_name} in {os.environ['DEF']}")

picture = db.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell(top.name)
styles = {}


def layer(name, fill, edge, pattern, line=1):
    styles[name] = (len(styles) + 1, fill, edge, pattern, line)
    return picture.layer(styles[name][0], 0, name)


def box(layer_index, dbox):
    canvas.shapes(layer_index).insert(db.DBox(dbox))


# The text font draws one-pixel strokes, so each label is drawn four times half a pixel apart,
# which makes it bold enough to read at the picture's width.
def label(layer_index, text, centre, height, vertical=False):
    nudge = die.width() / width / 2
    for dx, dy in ((0, 0), (nudge, 0), (0, nudge), (nudge, nudge)):
        place = db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(centre.x + dx, centre.y + dy))
        shape = db.DText(text, place, height, 2)
        shape.halign = db.DText.HAlignCenter
        shape.valign = db.DText.VAlignCenter
        canvas.shapes(layer_index).insert(shape)


# drawn bottom to top
partition_area = layer("partition area", 0xf2f5fa, 0xf2f5fa, 0)
wires = layer("signal wires", 0xc9ced6, 0xc9ced6, 0)
partition_sram = layer("partition srams", 0x9fb3cf, 0x5d7598, 0)
descriptor_sram = layer("descriptor srams", 0xe39b45, 0x9c5a12, 0)
region = layer("spine and east column", 0xffffff, 0x6b6b6b, 1, 2)
partition_edge = layer("partitions", 0xffffff, 0x1f3f73, 1, 3)
text = layer("labels", 0x202020, 0x202020, 0)
outline = layer("die", 0xffffff, 0x000000, 1, 2)

# signal wires of the top, faint
metals = os.environ.get("METALS", "2 3 4 5 6 7").split()
for index in routed.layer_indexes():
    info = routed.get_info(index)
    match = re.fullmatch(r"M(\d+)", info.name or "")
    if match and match.group(1) in metals and info.datatype == 0:
        canvas.shapes(wires).insert(top.shapes(index))

# partitions with the srams of their own layout, named in their logic band
sram_boxes = []
if os.environ.get("PARTITION_DEF"):
    partition_layout = read_def(os.environ["PARTITION_DEF"])
    sram_boxes = [inst.dbbox() for inst in macros(partition_layout.top_cell())]
names = []
for inst in partitions:
    area = inst.dbbox()
    box(partition_area, area)
    box(partition_edge, area)
    row = db.DBox()
    for sram in sram_boxes:
        row += sram.transformed(inst.dcplx_trans)
        box(partition_sram, sram.transformed(inst.dcplx_trans))
    if row.empty():
        band = area
    elif row.center().y > area.center().y:
        band = db.DBox(area.left, area.bottom, area.right, row.bottom)
    else:
        band = db.DBox(area.left, row.top, area.right, area.top)
    names.append((inst.property("name") or inst.cell.name, band.center()))

# descriptor srams of the top
descriptors = [inst.dbbox() for inst in macros(top)]
for sram in descriptors:
    box(descriptor_sram, sram)

# spine between the partition rows, east column beyond the partitions
left = min(inst.dbbox().left for inst in partitions)
right = max(inst.dbbox().right for inst in partitions)
south = [inst.dbbox() for inst in partitions if inst.dbbox().center().y < die.center().y]
north = [inst.dbbox() for inst in partitions if inst.dbbox().center().y >= die.center().y]
spine = db.DBox(left, max(item.top for item in south), right, min(item.bottom for item in north))
east_column = db.DBox(right, die.bottom, die.right, die.top)
box(region, spine)
box(region, east_column)
box(outline, die)

# labels
size = die.width() / 28
for name, centre in names:
    label(text, name, centre, size)
label(text, "spine", db.DPoint(spine.left + spine.width() / 6, spine.center().y), size * 0.8)
label(text, "east column", east_column.center(), min(size * 0.7, east_column.width() * 0.6), vertical=True)
if descriptors:
    group = db.DBox()
    for sram in descriptors:
        group += sram
    label(text, "descriptor srams", db.DPoint(group.center().x, spine.bottom + (group.bottom - spine.bottom) / 2), size * 0.55)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.clear_layers()
for name, (number, fill, edge, pattern, line) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = edge
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)

view.max_hier()
frame = die.enlarged(die.width() / 200, die.width() / 200)
view.save_image_with_options(os.environ["PNG"], width, round(width * frame.height() / frame.width()), 0, 3, 0, frame, False)
