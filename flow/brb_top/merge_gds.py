# -----------------------------------------------------------------------------
# merge_gds.py  Partition layouts into the top's GDS
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.top)
top = layout.top_cell()

# The partitions' GDS repeat the kit's cells that the top already holds. Each
# cell of the same name is replaced, not added to, so that no shape is drawn
# twice.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell

for path in args.partition:
    partition = db.Layout()
    partition.read(path)
    name = partition.top_cell().name
    if layout.cell(name) is None:
        sys.exit(f"merge_gds: the top places no cell {name} from {path}")
    layout.read(path, options)
    print(f"merge_gds: {name} from {path}")

# Every cell that the top places must now hold a layout, but the kit's
# memories, which have none
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fake")]
if empty:
    sys.exit(f"merge_gds: cells without a layout: {' '.join(sorted(empty))}")

orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if orphans:
    sys.exit(f"merge_gds: cells outside the top: {' '.join(sorted(orphans))}")

layout.write(args.out)
print(f"merge_gds: {args.out} written")
