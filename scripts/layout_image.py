# -----------------------------------------------------------------------------
# layout_image.py  Floorplan picture of a routed level
# -----------------------------------------------------------------------------

import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--macro-lef", action="append", default=[],
                    help="LEF of a macro, whose SIZE gives its box")
parser.add_argument("--partitions", default="", help="cell names of hardened partitions")
parser.add_argument("--routes", default="", help="GDS layers of the top cell's signal routes")
parser.add_argument("--pins", default="", help="GDS layers of the top cell's pins")
parser.add_argument("--boundary", type=int, default=235)
parser.add_argument("--spare-cells", metavar="DEF",
                    help="mark the spare-cell clusters that the level's DEF places")
parser.add_argument("--used-spares", metavar="CSV",
                    help="mark the spare cells that an ECO's assignment file uses")
parser.add_argument("--window", help="part of the die to draw, x0,y0,x1,y1 in um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu


def layer_list(text):
    return [int(number) for number in text.split(",") if number]


def find_layer(number, datatype):
    index = layout.find_layer(number, datatype)
    return index if index is not None and index >= 0 else None


# Macro outlines
# The GDS cells of the kit's macros are empty, so each macro's box comes from
# the SIZE statement of its LEF.
macro_sizes = {}
for path in args.macro_lef:
    text = open(path).read()
    found = re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not found:
        parser.error(f"{path} has no MACRO with a SIZE")
    for name, width, height in found:
        macro_sizes[name] = (float(width), float(height))

marker = layout.layer()
for name, (width, height) in macro_sizes.items():
    if layout.has_cell(name):
        layout.cell(name).shapes(marker).insert(db.DBox(0, 0, width, height))
macros = db.Region(top.begin_shapes_rec(marker))

# Partitions and die
partition_names = set(args.partitions.split(",")) - {""}
partitions = db.Region()
for instance in top.each_inst():
    if instance.cell.name in partition_names:
        partitions.insert(instance.bbox())

die = db.Region()
boundary = find_layer(args.boundary, 0)
if boundary is not None:
    die.insert(top.shapes(boundary))
if die.is_empty():
    die.insert(top.bbox())

# Standard cells of the top cell
# Fill, decap and tap cells are left out, so the picture shows where logic is
# placed.
logic = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name in macro_sizes or name in partition_names or name.startswith("VIA"):
        continue
    if re.match(r"(FILLER|DECAP|TAPCELL)", name):
        continue
    logic.insert(instance.bbox())

# Spare-cell clusters, from the DEF: the GDS keeps no instance names. Each
# cluster is marked by a square of 4 um around its cells, so that it shows at
# the scale of the whole level.
spare_cells = db.Region()
spare_places = {}
if args.spare_cells:
    units = 1000.0
    clusters = {}
    for line in open(args.spare_cells):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*- (spare_(\d+)_\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            name, number, master, x, y = match.groups()
            spare_places[name] = (master, float(x) / units, float(y) / units)
            clusters.setdefault(number, []).append((float(x) / units, float(y) / units))
    if not clusters:
        parser.error(f"no spare cell in {args.spare_cells}")
    for points in clusters.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spare_cells.insert(db.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0).to_itype(dbu))

# Used spare cells, each drawn at its place in the DEF with the extent of its
# master in the GDS
used_spares = db.Region()
used_names = set()
if args.used_spares:
    if not spare_places:
        parser.error("--used-spares needs --spare-cells")
    with open(args.used_spares, newline="") as table:
        reader = csv.DictReader(table)
        columns = ["instance", "cluster", "function", "master", "pin", "net"]
        if reader.fieldnames != columns:
            parser.error(f"{args.used_spares} has columns {reader.fieldnames}, not {columns}")
        for row in reader:
            used_names.add(row["instance"])
    if not used_names:
        parser.error(f"no used spare in {args.used_spares}")
    for name in sorted(used_names):
        if name not in spare_places:
            parser.error(f"used spare {name} is not a spare cell of {args.spare_cells}")
        master, x, y = spare_places[name]
        cell = layout.cell(master)
        if cell is None:
            parser.error(f"no cell {master} of {name} in {args.gds}")
        size = cell.dbbox()
        used_spares.insert(db.DBox(x, y, x + size.width(), y + size.height()).to_itype(dbu))

# Signal routes of the top cell
# A layer that the GDS lacks is skipped, as for the pins below.
# Power straps are far wider than any signal wire and would cover the
# floorplan, so shapes wider than 0.2 um are dropped.
strap_width = 0.2 / dbu
routes = {}
for number in layer_list(args.routes):
    index = find_layer(number, 0)
    if index is None:
        continue
    region = db.Region()
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if min(box.width(), box.height()) < strap_width:
            region.insert(shape.polygon)
    routes[number] = region

# Pins, drawn as squares of 2 um so that each edge's pins show as a band.
# The kit's layer map puts pin shapes on datatype 251.
pins = db.Region()
pin_size = int(1.0 / dbu)
for number in layer_list(args.pins):
    index = find_layer(number, 251)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        center = shape.bbox().center()
        pins.insert(db.Box(center.x - pin_size, center.y - pin_size,
                           center.x + pin_size, center.y + pin_size))

# Picture layout
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")


def add_layer(region, name, fill, frame, pattern, line_width):
    index = picture.layer(db.LayerInfo(name))
    canvas.shapes(index).insert(region)
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    return node


# Layers from the bottom of the picture up
# The partitions' frames are drawn above the macros, so that they stay visible
# where a macro column meets the partition's edge. The used spares come last
# with a frame 8 pixels wide, since a cell row is only about a pixel high in a
# picture of a whole channel.
SOLID = 0
HOLLOW = 1
route_colors = [0xb8a3dc, 0x8cc98c, 0x86c5c5, 0xb0b4d0]
nodes = [add_layer(die, "die", 0xf1dfb8, 0x000000, SOLID, 2),
         add_layer(partitions, "partitions", 0xe6eef8, 0xe6eef8, SOLID, 0)]
for number, color in zip(routes, route_colors):
    nodes.append(add_layer(routes[number], f"routes_{number}", color, color, HOLLOW, 1))
nodes += [add_layer(logic, "logic", 0xe07b1f, 0xe07b1f, SOLID, 0),
          add_layer(spare_cells, "spare_cells", 0x1a9e3c, 0x0d5c22, SOLID, 1),
          add_layer(macros, "macros", 0x8c949c, 0x4a525a, SOLID, 1),
          add_layer(pins, "pins", 0xc0282d, 0xc0282d, SOLID, 0),
          add_layer(partitions, "partition_frames", 0x1f3f7a, 0x1f3f7a, HOLLOW, 3),
          add_layer(used_spares, "used_spares", 0xe8101a, 0xe8101a, SOLID, 8)]

view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for node in nodes:
    view.insert_layer(view.end_layers(), node)

# A margin of 6 pixels keeps the die's frame and its pins inside the picture
die_box = die.bbox().to_dtype(dbu)
if args.window:
    x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
    die_box = db.DBox(x0, y0, x1, y1)
margin = 6 * die_box.width() / (args.width - 12)
box = die_box.enlarged(margin, margin)
height = max(1, round(args.width * box.height() / box.width()))
view.zoom_box(box)
view.save_image_with_options(args.png, args.width, height, 0, 2, 0, box, False)
print(f"image {args.png}: {args.width} x {height} pixels of {die_box.width():.1f} x {die_box.height():.1f} um, "
      f"{logic.count()} logic cells, {spare_cells.count()} spare-cell clusters, {macros.count()} macros, "
      f"{partitions.count()} partitions")
if args.used_spares:
    print(f"{len(used_names)} used spares of {args.used_spares} marked")
