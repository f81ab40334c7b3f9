# -----------------------------------------------------------------------------
# layout_image.py  Picture of a placed or routed level
# -----------------------------------------------------------------------------

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--gds")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--layers", default="", help="GDS layer numbers to show, all by default")
args = parser.parse_args()

if bool(args.def_file) == bool(args.gds) or (args.def_file and not args.lef):
    parser.error("give a DEF with its LEF files, or a GDS")

layout = db.Layout()
if args.gds:
    layout.read(args.gds)
else:
    # Read the DEF with its LEF views
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True

    # The power grid would cover the placement
    lefdef.produce_special_routing = False
    lefdef.macro_resolution_mode = 1
    layout.read(args.def_file, options)

# One view of the whole top cell, with every layer shown
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

# Device layers of the cells cover the whole core in a GDS, so a picture of
# one shows the metals and the cell outlines alone
if args.layers:
    shown = {int(number) for number in args.layers.split(",")}
    entry = view.begin_layers()
    while not entry.at_end():
        node = entry.current()
        node.visible = node.source_layer in shown
        entry.next()
view.zoom_fit()

top = layout.top_cell().dbbox()
height = max(1, int(args.width * top.height() / top.width()))
view.save_image(args.png, args.width, height)
print(f"image {args.png}: {args.width} x {height} pixels of {top.width():.1f} x {top.height():.1f} um")
