import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
spare_file = sys.argv[3] if len(sys.argv) > 3 else None
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF AND DEF READING
# The kit's technology file carries the layer map. Its LEF path is relative to the flow's root, so the LEF list
# is given here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
)]
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.produce_net_names = False
lefdef.produce_inst_names = False
lefdef.produce_labels = False
options.lefdef_config = lefdef

design = db.Layout()
design.read(def_file, options)
top = design.top_cell()

# FLAT PICTURE LAYOUT
# The picture is drawn from a flat copy: one box for each cell, the SRAM outlines, the straps and the block pins.
# Drawing the design's own hierarchy puts a name label on every one of its 66,000 cells.
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
cells_layer = picture.layer(1, 0)
sram_layer = picture.layer(2, 0)
die_layer = picture.layer(3, 0)
# The SRAM's LEF cell holds no shape the reader keeps, so its outline is built from the LEF's SIZE.
with open(os.path.join(lef_dir, "fakeregfile_128x64.lef")) as lef:
    size = next(line.split() for line in lef if line.split()[:1] == ["SIZE"])
sram_box = db.DBox(0, 0, float(size[1]), float(size[3])).to_itype(design.dbu)
for instance in top.each_inst():
    if instance.cell.name == "fakeregfile_128x64":
        canvas.shapes(sram_layer).insert(sram_box.transformed(instance.trans))
    else:
        canvas.shapes(cells_layer).insert(instance.bbox())
die = top.bbox()
edge = 300
for side in (db.Box(die.left, die.bottom, die.right, die.bottom + edge), db.Box(die.left, die.top - edge, die.right, die.top),
             db.Box(die.left, die.bottom, die.left + edge, die.top), db.Box(die.right - edge, die.bottom, die.right, die.top)):
    canvas.shapes(die_layer).insert(side)

# Spare clusters as boxes 1 um wider on each side than the cells, so that each shows at the picture's scale
spare_layer = picture.layer(5, 0)
if spare_file:
    with open(spare_file) as spares:
        for line in spares:
            x0, y0, x1, y1 = (int(value) for value in line.split()[1:5])
            canvas.shapes(spare_layer).insert(db.Box(x0, y0, x1, y1).enlarged(1000, 1000))

straps = {50: 0x2050ff, 60: 0x10a040, 70: 0xe08000, 80: 0xd02020, 90: 0x9020c0}
strap_layers = {}
pin_layer = picture.layer(4, 0)
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.datatype == 0 and info.layer in straps:
        strap_layers[info.layer] = picture.layer(10 + info.layer // 10, 0)
        canvas.shapes(strap_layers[info.layer]).insert(top.shapes(index))
    elif info.datatype == 251 and info.layer in (40, 50):
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                canvas.shapes(pin_layer).insert(shape.bbox().enlarged(400, 400))

# VIEW
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def add_layer(index, frame, fill, dither, width=1, transparent=False):
    node = lay.LayerProperties()
    node.source = f"{picture.get_info(index).layer}/0@1"
    node.frame_color = 0xff000000 | frame
    node.fill_color = 0xff000000 | fill
    node.dither_pattern = dither
    node.width = width
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)


add_layer(cells_layer, 0xb8b8b8, 0xdcdcdc, 0)
for metal, index in sorted(strap_layers.items()):
    add_layer(index, straps[metal], straps[metal], 0 if metal < 80 else 9, 1, True)
add_layer(sram_layer, 0x000060, 0x8898ff, 0, 2)
add_layer(pin_layer, 0x000000, 0x000000, 0)
add_layer(spare_layer, 0xc00000, 0xff2020, 0, 1)
add_layer(die_layer, 0x000000, 0x000000, 0)

view.max_hier_levels = 1
view.zoom_fit()
box = canvas.bbox()
width = 1000
height = int(round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
