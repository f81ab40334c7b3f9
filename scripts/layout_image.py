# -----------------------------------------------------------------------------
# layout_image.py  Picture of a placed or routed level
# -----------------------------------------------------------------------------

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# Read the DEF with its LEF views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True

# The power grid would cover the placement
lefdef.produce_special_routing = False
lefdef.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)

# One view of the whole top cell, with every layer shown
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

top = layout.top_cell().dbbox()
height = max(1, int(args.width * top.height() / top.width()))
view.save_image(args.png, args.width, height)
print(f"image {args.png}: {args.width} x {height} pixels of {top.width():.1f} x {top.height():.1f} um")
