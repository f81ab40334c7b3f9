#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# edit_gds.py  Copy of a GDS with one shape moved or added
# -----------------------------------------------------------------------------
"""Write a copy of a GDS for the mask comparison's self-test. move shifts one
shape of a layer east by --distance nm: the first of the top cell's own shapes
on that layer, or else the first of the cell of the top's first instance that
has the layer, in a copy of that cell that only this instance uses. A text is
moved only where the layer holds no other shape. add puts one 1 x 0.072 um box
on the layer at the centre of the top cell."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__.split(".")[0])
parser.add_argument("edit", choices=["move", "add"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", required=True, help="NUMBER/DATATYPE")
parser.add_argument("--distance", type=float, default=10.0, help="nm")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()
number, datatype = (int(field) for field in arguments.layer.split("/"))
layer = layout.find_layer(number, datatype)
if layer is None and arguments.edit == "add":
    layer = layout.layer(number, datatype)
if layer is None:
    sys.exit(f"edit_gds: {arguments.source} has no layer {arguments.layer}")
step = round(arguments.distance / 1000.0 / layout.dbu)


def first_shape(shapes):
    others = shapes.each(db.Shapes.SAll - db.Shapes.STexts)
    return next(iter(others), None) or next(iter(shapes.each(db.Shapes.STexts)))


if arguments.edit == "add":
    centre = top.bbox().center()
    width, height = round(1.0 / layout.dbu), round(0.072 / layout.dbu)
    box = db.Box(centre.x, centre.y, centre.x + width, centre.y + height)
    top.shapes(layer).insert(box)
    where = f"box {box.to_dtype(layout.dbu)} um added to {top.name}"

elif not top.shapes(layer).is_empty():
    shape = first_shape(top.shapes(layer))
    before = shape.dbbox()
    shape.transform(db.Trans(step, 0))
    where = f"{top.name} shape at {before} um moved by {arguments.distance} nm"

else:
    # A private copy of the cell, so that one placement alone changes
    instance = next((instance for instance in top.each_inst() if not instance.is_regular_array()
                     and not layout.cell(instance.cell_index).shapes(layer).is_empty()), None)
    if instance is None:
        sys.exit(f"edit_gds: no instance of {top.name} has its own shapes on {arguments.layer}")
    cell = layout.cell(instance.cell_index)
    copy = layout.create_cell(f"{cell.name}_MOVED")
    copy.copy_shapes(cell)
    for child in cell.each_inst():
        copy.insert(child.cell_inst)
    shape = first_shape(copy.shapes(layer))
    before = shape.dbbox()
    shape.transform(db.Trans(step, 0))
    instance.cell_index = copy.cell_index()
    where = (f"{cell.name} at {instance.dcplx_trans.disp} um: shape at {before} um in the cell "
             f"moved by {arguments.distance} nm")

layout.write(arguments.target)
print(f"edit_gds: {arguments.target} layer {arguments.layer}: {where}")
