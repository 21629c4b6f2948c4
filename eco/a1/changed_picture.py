import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

METAL_COLOURS = {
    "M1": 0x8c564b,
    "M2": 0x1f5fd0,
    "M3": 0x20a020,
    "M4": 0xff8c00,
    "M5": 0x9b30d0,
    "M6": 0x10b0c0,
    "M7": 0xa0a000,
}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
IMAGE_WIDTH = 1000       # pixels
PIXEL = 100              # canvas units per pixel
PANEL_HEIGHT = 540       # pixels at most, so that a tall cluster keeps the image small
CHARACTER = 11           # pixels per character at the view's font size 2
MARGIN = 2000            # DEF units around each cluster's wiring


def fail(message):
    sys.exit(f"changed_picture: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_net(tokens):
    pins, points, vias = [], [], []
    section = "pins"
    point = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            section = "routing" if tokens[position + 1] in ROUTE_KEYWORDS else "other"
            position += 3 if section == "routing" else 2
            point = None
        elif section == "pins" and token == "(":
            pins.append(tokens[position + 1])
            position += 4
        elif section != "routing":
            position += 1
        elif token == "NEW":
            position += 2
            point = None
        elif token == "(":
            x, y = tokens[position + 1], tokens[position + 2]
            point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            points.append(point)
            position = tokens.index(")", position) + 1
        elif token == "RECT":
            position = tokens.index(")", position) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif token in ORIENTATIONS or token in ("TAPER", "VIRTUAL", ";"):
            position += 1
        else:
            vias.append(point)
            position += 1
    return pins, points, vias


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return db.Box(min(xs), min(ys), max(xs), max(ys))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
for path in (arguments.def_file, arguments.nets, arguments.spares):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# NET AND CELL LISTS
with open(arguments.nets) as stream:
    rerouted = [line.strip() for line in stream if line.strip()]
if not rerouted:
    fail(f"{arguments.nets} names no net")
if len(set(rerouted)) != len(rerouted):
    fail(f"{arguments.nets} names a net twice")

# A row whose distance reads "existing" is a cell of the design that the fix reused, not a spare.
in_use = {}
with open(arguments.spares) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 4:
            in_use[fields[1]] = fields[3] != "existing"
if not in_use:
    fail(f"{arguments.spares} names no cell")

# CELL SIZES
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
)]
sizes = {}
physical = set()
for lef_file in lef_files:
    macro = None
    with open(lef_file) as stream:
        for line in stream:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                macro = words[1] if words[0] == "MACRO" else None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[:1] == ["CLASS"] and " ".join(words[1:3]).rstrip(" ;") in PHYSICAL_CLASSES:
                physical.add(macro)

# DEF PLACEMENT AND REROUTED NETS
# Only the statements of the rerouted nets are tokenized, which keeps the pass over the DEF to a few seconds.
placements = {}
statements = {}
wanted = set(rerouted)
with open(arguments.def_file) as stream:
    section = None
    statement = None
    for line in stream:
        if line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and (" PLACED " in line or " FIXED " in line):
            words = line.split()
            at = words.index("(")
            placements[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                statement = statements.setdefault(name, []) if name in wanted else None
            if statement is not None:
                statement.extend(line.replace("(", " ( ").replace(")", " ) ").split())
missing = [name for name in rerouted if name not in statements]
if missing:
    fail(f"{len(missing)} rerouted nets are missing from {arguments.def_file}: {' '.join(missing[:5])}")
missing = [name for name in in_use if name not in placements]
if missing:
    fail(f"cells in use are missing from {arguments.def_file}: {' '.join(missing)}")

nets = {}
for name in rerouted:
    pins, points, vias = read_net(statements[name][2:])
    if not points:
        fail(f"net {name} has no routing in {arguments.def_file}")
    nets[name] = {"pins": pins, "box": bounding_box(points), "vias": vias,
                  "cells": {instance for instance in pins if instance in in_use}}

# CLUSTERS
# Nets that meet at a cell in use form one cluster. A net that reaches no such cell (a spare group's tie-low net,
# a scan enable leaf) joins the cluster whose box it grows least.
parent = {name: name for name in rerouted}


def root(name):
    while parent[name] != name:
        name = parent[name]
    return name


first_net = {}
for name in rerouted:
    for instance in nets[name]["cells"]:
        if instance in first_net:
            parent[root(name)] = root(first_net[instance])
        else:
            first_net[instance] = name
members = {}
for name in rerouted:
    if nets[name]["cells"]:
        members.setdefault(root(name), []).append(name)
clusters = list(members.values())
if not clusters:
    fail("no rerouted net reaches a cell in use")


def cluster_box(names):
    box = db.Box()
    for name in names:
        box += nets[name]["box"]
    return box


def nearest(box):
    return min(clusters, key=lambda names: (cluster_box(names) + box).area() - cluster_box(names).area())


for name in rerouted:
    if not nets[name]["cells"]:
        nearest(nets[name]["box"]).append(name)

# More than three panels read poorly at this width, so the smallest clusters fold into their neighbours.
while len(clusters) > 3:
    smallest = min(clusters, key=len)
    clusters.remove(smallest)
    nearest(cluster_box(smallest)).extend(smallest)

# LAYOUT READING
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.net_property_name = "net"
lefdef.produce_labels = False
options.lefdef_config = lefdef
design = db.Layout()
design.read(arguments.def_file, options)
top = design.top_cell()
metals = {}
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.datatype == 0 and info.name in METAL_COLOURS:
        metals[info.name] = index

# PANELS
# Each panel is its cluster's wiring box plus the margin, scaled to the image width or to the panel height limit,
# and panels are stacked from north to south. A panel shows every rerouted net inside its window, whichever
# cluster the net belongs to.
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("changed")
layers = {key: picture.layer(number, 0) for number, key in enumerate(
    ["cells", "spares", "spare_frames", "reused", "vias", "frames", "text"] + list(METAL_COLOURS), 1)}


def label(text, x, y):
    shape = db.Text(text, db.Trans(x, y))
    shape.valign = db.VAlign.VAlignCenter
    canvas.shapes(layers["text"]).insert(shape)


layout_names = {unescape(name) for name in rerouted}
drawn = set()
used_metals = set()
panel_width = (IMAGE_WIDTH - 20) * PIXEL
title_height = 26 * PIXEL
cursor = -2 * PIXEL
windows = sorted(((cluster_box(names).enlarged(MARGIN, MARGIN), names) for names in clusters),
                 key=lambda item: -item[0].center().y)
for window, names in windows:
    scale = min(panel_width / window.width(), PANEL_HEIGHT * PIXEL / window.height())
    panel = db.Box(10 * PIXEL, cursor - title_height - round(window.height() * scale),
                   10 * PIXEL + round(window.width() * scale), cursor - title_height)
    to_panel = db.ICplxTrans(scale, 0, False, panel.left - window.left * scale, panel.bottom - window.bottom * scale)
    clip = db.Region(window)

    # Cell outlines
    outlines = db.Region()
    spares = db.Region()
    reused = db.Region()
    for instance, (master, x, y, orientation) in placements.items():
        if master in physical or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if not box.overlaps(window):
            continue
        if instance not in in_use:
            outlines.insert(box)
        elif in_use[instance]:
            spares.insert(box)
        else:
            reused.insert(box)
    canvas.shapes(layers["cells"]).insert((outlines & clip).transformed(to_panel))
    canvas.shapes(layers["spares"]).insert((spares & clip).transformed(to_panel))
    canvas.shapes(layers["spare_frames"]).insert((spares & clip).transformed(to_panel).sized(PIXEL))
    canvas.shapes(layers["reused"]).insert((reused & clip).transformed(to_panel).sized(PIXEL))

    # Rerouted wiring
    for metal, index in metals.items():
        wires = db.Region()
        for shape in top.shapes(index).each_overlapping(window):
            net = shape.property("net")
            if net in layout_names:
                wires.insert(shape.polygon)
                drawn.add(net)
        if not wires.is_empty():
            used_metals.add(metal)
            canvas.shapes(layers[metal]).insert((wires & clip).transformed(to_panel))

    # A via cut is under a pixel at these scales, so each via is drawn as a marker of a few pixels, smaller on a
    # coarse panel where the markers would hide the wires.
    marker = PIXEL if scale * 1000 >= 20 * PIXEL else 3 * PIXEL // 4
    for name in rerouted:
        for point in nets[name]["vias"]:
            if window.contains(db.Point(*point)):
                centre = to_panel * db.Point(*point)
                canvas.shapes(layers["vias"]).insert(db.Box(centre, centre).enlarged(marker, marker))

    # Frame, title and scale bar
    corners = [panel.p1, db.Point(panel.left, panel.top), panel.p2, db.Point(panel.right, panel.bottom), panel.p1]
    canvas.shapes(layers["frames"]).insert(db.Path(corners, 0))
    blocks = Counter(instance.split("/")[0] for name in names for instance in nets[name]["pins"] if "/" in instance)
    cells = set().union(*(nets[name]["cells"] for name in names))
    label(f"{blocks.most_common(1)[0][0] if blocks else 'top'}: {len(names)} nets, {len(cells)} cells in use, "
          f"({window.left / 1000:.1f}, {window.bottom / 1000:.1f}) to ({window.right / 1000:.1f}, "
          f"{window.top / 1000:.1f}) um", panel.left, cursor - title_height // 2)
    bar = next(length for length in (1000, 2000, 5000, 10000, 20000, 50000) if length * scale >= 40 * PIXEL)
    bar_text = f"{bar // 1000} um"
    bar_right = 10 * PIXEL + panel_width - (len(bar_text) * CHARACTER + 8) * PIXEL
    bar_y = cursor - title_height // 2
    canvas.shapes(layers["frames"]).insert(db.Path([db.Point(bar_right - round(bar * scale), bar_y),
                                                     db.Point(bar_right, bar_y)], 2 * PIXEL))
    label(bar_text, bar_right + 6 * PIXEL, bar_y)
    cursor = panel.bottom - 6 * PIXEL

missing = sorted(layout_names - drawn)
if missing:
    fail(f"{len(missing)} rerouted nets have no wiring on {' '.join(metals)}: {' '.join(missing[:5])}")

# LEGEND
legend = [(metal, metal) for metal in METAL_COLOURS if metal in used_metals]
legend += [("vias", "via"), ("spare_frames", "spare cell in use"), ("reused", "existing cell reused"),
           ("cells", "standard cell")]
legend_y = cursor - 12 * PIXEL
x = 10 * PIXEL
for key, text in legend:
    step = (30 + CHARACTER * len(text) + 18) * PIXEL
    if x + step > IMAGE_WIDTH * PIXEL:
        x = 10 * PIXEL
        legend_y -= 20 * PIXEL
    if key in METAL_COLOURS:
        swatch = db.Box(x, legend_y - PIXEL, x + 22 * PIXEL, legend_y + PIXEL)
    elif key == "vias":
        swatch = db.Box(x + 9 * PIXEL, legend_y - PIXEL, x + 12 * PIXEL, legend_y + 2 * PIXEL)
    else:
        swatch = db.Box(x + 3 * PIXEL, legend_y - 6 * PIXEL, x + 19 * PIXEL, legend_y + 6 * PIXEL)
    canvas.shapes(layers[key]).insert(swatch)
    if key == "spare_frames":
        canvas.shapes(layers["spares"]).insert(swatch)
    label(text, x + 30 * PIXEL, legend_y)
    x += step
image_box = db.Box(0, legend_y - 14 * PIXEL, IMAGE_WIDTH * PIXEL, 0)

# VIEW
# Layers are drawn in the order they are inserted, so the wiring goes over the cell fill and under the frames
# that mark the cells in use.
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-point-mode", "false")
view.set_config("default-font-size", "2")


def add_layer(key, frame, fill, dither, width=1):
    node = lay.LayerProperties()
    node.source = f"{picture.get_info(layers[key]).layer}/0@1"
    node.frame_color = 0xff000000 | frame
    node.fill_color = 0xff000000 | fill
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


add_layer("cells", 0xbcbcbc, 0xffffff, 0)
add_layer("spares", 0xff2020, 0xff2020, 0)
for metal, colour in METAL_COLOURS.items():
    add_layer(metal, colour, colour, 0, 2)
add_layer("vias", 0x303030, 0x303030, 0)
add_layer("spare_frames", 0xd00000, 0xd00000, 1, 2)
add_layer("reused", 0xff00c0, 0xff00c0, 1, 2)
add_layer("frames", 0x000000, 0x000000, 0)
# The view marks each text origin with a dot in the layer's frame colour, so that frame is white. The text
# itself takes the configured text colour.
add_layer("text", 0xffffff, 0xffffff, 0)

view.max_hier_levels = 1
view.zoom_box(image_box.to_dtype(picture.dbu))
view.save_image(arguments.output, IMAGE_WIDTH, image_box.height() // PIXEL)
print(f"changed_picture: {len(rerouted)} nets in {len(windows)} panels, {arguments.output}")
