#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# assembly_check.py  Partitions of an assembled GDS against their own
# -----------------------------------------------------------------------------
"""Check that an assembled GDS holds each partition exactly as released.

Each partition's cell tree in every assembly must equal the partition's own
GDS, shape for shape, and each partition's GDS must have the hash that every
given sign-off report read. Exit 0 only if all agree, 1 on a difference and 2
on an input that cannot be read.
"""

import argparse
import hashlib
import json
import os
import sys

import klayout.db as db


def fail(message, status=2):
    print(f"assembly_check: FAIL, {message}")
    sys.exit(status)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_pairs(a, b):
    """Layer indexes of both layouts for every layer that either holds."""
    infos = {str(a.get_info(index)): a.get_info(index) for index in a.layer_indexes()}
    infos.update({str(b.get_info(index)): b.get_info(index) for index in b.layer_indexes()})
    return [(a.find_layer(info), b.find_layer(info), name) for name, info in sorted(infos.items())]


def cell_differences(a, cell_a, b, cell_b, layers):
    """What differs between two cells of the same name, their own content only."""
    found = []
    for index_a, index_b, name in layers:
        shapes_a = cell_a.shapes(index_a) if index_a is not None else None
        shapes_b = cell_b.shapes(index_b) if index_b is not None else None
        region_a = db.Region(shapes_a) if shapes_a is not None else db.Region()
        region_b = db.Region(shapes_b) if shapes_b is not None else db.Region()
        if not (region_a ^ region_b).is_empty():
            found.append(f"shapes on {name}")
        texts_a = sorted(str(shape.text) for shape in shapes_a.each() if shape.is_text()) if shapes_a else []
        texts_b = sorted(str(shape.text) for shape in shapes_b.each() if shape.is_text()) if shapes_b else []
        if texts_a != texts_b:
            found.append(f"texts on {name}")

    def instances(layout, cell):
        return sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                      for inst in cell.each_inst())
    if instances(a, cell_a) != instances(b, cell_b):
        found.append("instances")
    return found


def compare_tree(partition, assembly, name):
    """Cells of the partition's tree that differ in the assembly."""
    layers = layer_pairs(partition, assembly)
    top = partition.cell(name)
    differing = []
    cells = [partition.cell(index) for index in top.called_cells()] + [top]
    for cell in cells:
        other = assembly.cell(cell.name)
        if other is None:
            differing.append(f"{cell.name}: missing")
            continue
        found = cell_differences(partition, cell, assembly, other, layers)
        if found:
            differing.append(f"{cell.name}: {', '.join(found)}")
    return len(cells), differing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--assembly", action="append", required=True, help="assembled GDS")
    parser.add_argument("--partition", action="append", required=True, help="a partition's own GDS")
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json that read the partitions")
    parser.add_argument("--root", default=".", help="folder that the reports' paths count from")
    arguments = parser.parse_args()

    faults = 0
    assemblies = [(path, read(path)) for path in arguments.assembly]
    reports = []
    for path in arguments.report:
        if not os.path.isfile(path):
            fail(f"no report {path}")
        reports.append((path, json.load(open(path)).get("inputs", {})))

    for path in arguments.partition:
        partition = read(path)
        name = partition.top_cell().name
        digest = sha256(path)
        print(f"assembly_check: {name} {path} sha256 {digest}")

        for report_path, inputs in reports:
            read_by = [key for key in inputs if os.path.abspath(os.path.join(arguments.root, key)) ==
                       os.path.abspath(path)]
            if not read_by:
                print(f"assembly_check: {name}: {report_path} did not read {path}")
                faults += 1
            elif inputs[read_by[0]] != digest:
                print(f"assembly_check: {name}: {report_path} read another {path} ({inputs[read_by[0]][:12]})")
                faults += 1

        for assembly_path, assembly in assemblies:
            cell = assembly.cell(name)
            if cell is None:
                print(f"assembly_check: {name}: not in {assembly_path}")
                faults += 1
                continue
            count, differing = compare_tree(partition, assembly, name)
            verdict = "equal" if not differing else f"{len(differing)} cells DIFFER, such as {differing[:3]}"
            print(f"assembly_check: {name}: {verdict} in {assembly_path} ({count} cells compared)")
            faults += len(differing)

    if faults:
        print(f"assembly_check: FAIL, {faults} differences")
        sys.exit(1)
    print(f"assembly_check: PASS, {len(arguments.partition)} partitions equal in "
          f"{len(arguments.assembly)} assemblies")


if __name__ == "__main__":
    main()
