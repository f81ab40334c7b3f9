#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# damage_gds.py  Copy of a GDS with one shape added deep in its tree
# -----------------------------------------------------------------------------
"""Write a copy of a GDS with a 25 nm square added to the first non-empty
cell below the top, for the assembly check's self-test."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cells = [layout.cell(index) for index in layout.top_cell().called_cells()]
cells = [cell for cell in cells if not cell.is_empty()]
if not cells:
    sys.exit(f"damage_gds: {source} has no cell below its top")
victim = min(cells, key=lambda cell: cell.name)
victim.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 100))
layout.write(target)
print(f"damage_gds: {victim.name} of {source} has one shape more in {target}")
