#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_compare.py  Layer-by-layer XOR of two top-level GDS files
# -----------------------------------------------------------------------------
"""Compare the flattened top cell of two GDS files, one GDS layer
(layer/datatype) at a time, and fail when a layer outside the allowed list
changed.

Polygons, boxes and paths are compared by an XOR of hierarchical regions.
Texts are no mask data and are left out of the XOR, but a label that moved,
appeared or vanished marks a changed pin, so texts are compared by string and
placement and judged like the polygons of their layer. An allowed name covers
every datatype of its layer (drawing, pin, label, net and blockage), and
must be a name in the layer map. A layer in only one file is compared with an
empty layer, and one in neither is not listed. A layer in either file without
a name in the kit's layer map or in --layer stops the comparison.
Exit 0 if no layer outside the allowed list changed, 1 if one did, and 2 if a
file cannot be read or a layer has no name.
"""

import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class ReadError(Exception):
    pass


# =============================================================================
# Layer names
# =============================================================================

def split_name(words):
    """Layer name and purpose of a name such as 'M1 drawing' or 'M1.PIN'."""
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), "drawing"


def read_layer_names(properties, technology, extra):
    """Name and purpose of each layer/datatype. The layer properties name most
    layers; the technology's DEF map adds those that they leave unnamed."""
    names = {}
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError(f"layer properties {properties} cannot be read: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*)$", entry.findtext("name") or "")
        if source and label:
            names[int(source.group(1)), int(source.group(2))] = split_name(label.group(1).split())

    try:
        root = ElementTree.parse(technology).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError(f"technology {technology} cannot be read: {error}")
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping)
    if not names or not entries:
        raise ReadError(f"{properties} or {technology} holds no layer map")
    for name, layer, datatype in entries:
        names.setdefault((int(layer), int(datatype)), split_name(name.split(".")))

    for item in extra:
        match = re.fullmatch(r"(\d+)/(\d+)=([\w.]+)", item)
        if not match:
            raise ReadError(f"--layer {item} is not NUMBER/DATATYPE=NAME")
        names[int(match.group(1)), int(match.group(2))] = split_name(match.group(3).split("."))
    return names


# =============================================================================
# GDS
# =============================================================================

def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        raise ReadError(f"GDS {path} cannot be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"GDS {path} has {len(tops)} top cells, expected one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[info.layer, info.datatype] = index
    return layout, tops[0], layers


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 24), b""):
                digest.update(block)
    except OSError as error:
        raise ReadError(f"GDS {path} cannot be read: {error.strerror}")
    return digest.hexdigest()


def text_digests(layout, top, layers):
    """Digest of the flattened texts of each layer under the top cell. Each
    cell's digest covers its own texts and those of its children, placed by
    each instance, so equal digests mean equal flattened texts."""
    digests = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        entries = defaultdict(list)
        for key, layer in layers.items():
            for shape in cell.each_shape(layer, db.Shapes.STexts):
                text = shape.text
                entries[key].append(f"text {text.string!r} {text.trans}")
        for instance in cell.each_inst():
            child = digests[instance.cell_index]
            if not child:
                continue
            array = instance.cell_inst
            placement = str(array.cplx_trans)
            if array.is_regular_array():
                placement += f" {array.a} {array.b} {array.na} {array.nb}"
            for key, digest in child.items():
                entries[key].append(f"cell {digest} {placement}")
        digests[index] = {key: hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()
                          for key, lines in entries.items()}
    return digests[top.cell_index()]


def flat_counts(layout, top, layers):
    """Flat numbers of shapes other than texts, and of texts, on each layer,
    from each cell's own shapes and its placements under the top cell."""
    placements = defaultdict(int)
    placements[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.size()
    counts = {}
    for key, layer in layers.items():
        shapes = texts = 0
        for index, copies in placements.items():
            own = layout.cell(index).shapes(layer)
            text_count = sum(1 for _ in own.each(db.Shapes.STexts))
            shapes += copies * (own.size() - text_count)
            texts += copies * text_count
        counts[key] = (shapes, texts)
    return counts


def flat_texts(top, layer):
    texts = Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[text.string, text.x, text.y] += 1
        shapes.next()
    return texts


# =============================================================================
# Comparison
# =============================================================================

def compare(arguments):
    """Report lines, faults and the rows of the changed layers."""
    names = read_layer_names(arguments.layer_properties, arguments.technology, arguments.layer)
    known = {name for name, _ in names.values()}
    allowed = arguments.allowed.split()
    unknown = [name for name in allowed if name not in known]
    if not allowed or unknown:
        raise ReadError(f"no layer in the layer map is named {' '.join(unknown) or 'in --allowed'}")

    started = time.time()
    hashes = {path: sha256(path) for path in (arguments.release, arguments.eco)}
    release, release_top, release_layers = read_gds(arguments.release)
    eco, eco_top, eco_layers = read_gds(arguments.eco)
    if release_top.name != eco_top.name:
        raise ReadError(f"top cells differ: {release_top.name} and {eco_top.name}")
    if abs(release.dbu - eco.dbu) > 1e-12:
        raise ReadError(f"database units differ: {release.dbu} and {eco.dbu} um")
    dbu = release.dbu

    # A layer without a name cannot be judged
    keys = sorted(set(release_layers) | set(eco_layers))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise ReadError(f"no name in the layer map for {' '.join(unnamed)}")

    # Missing layers made empty
    for layout, layers in ((release, release_layers), (eco, eco_layers)):
        for key in keys:
            if key not in layers:
                layers[key] = layout.layer(*key)

    release_counts = flat_counts(release, release_top, release_layers)
    eco_counts = flat_counts(eco, eco_top, eco_layers)
    release_texts = text_digests(release, release_top, release_layers)
    eco_texts = text_digests(eco, eco_top, eco_layers)

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    faults, rows, table = [], [], []
    for key in keys:
        name, purpose = names[key]
        label = f"{key[0]}/{key[1]}"
        first = db.Region(release_top.begin_shapes_rec(release_layers[key]), store)
        second = db.Region(eco_top.begin_shapes_rec(eco_layers[key]), store)
        difference = first ^ second
        area = difference.area() * dbu * dbu
        polygons = difference.count()

        changed_texts = 0
        if release_texts.get(key) != eco_texts.get(key):
            before = flat_texts(release_top, release_layers[key])
            after = flat_texts(eco_top, eco_layers[key])
            changed_texts = sum(((before - after) + (after - before)).values())

        changed = polygons > 0 or changed_texts > 0
        is_allowed = name in allowed
        if not changed:
            result = "same"
        elif is_allowed:
            result = "changed"
        else:
            result = "FAIL"
            faults.append(("layer", f"{name} {purpose} ({label}) changed: {area:.4f} um2 in {polygons} "
                                    f"polygons, {changed_texts} texts; only {' '.join(allowed)} may change"))
        extent = ""
        if polygons:
            box = difference.bbox().to_dtype(dbu)
            extent = f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
        counts = f"{release_counts[key][0]:>11}{eco_counts[key][0]:>11}{release_counts[key][1]:>10}{eco_counts[key][1]:>10}"
        table.append(f"{name:<15}{purpose:<10}{label:<9}{counts}"
                     f"{area:>14.4f}{polygons:>10}{changed_texts:>8}  {result:<9}{extent}")
        if changed:
            rows.append({"layer": name, "purpose": purpose, "gds": label,
                         "allowed": "yes" if is_allowed else "no",
                         "changed_area_um2": f"{area:.4f}", "changed_polygons": polygons,
                         "changed_texts": changed_texts, "result": result})
    seconds = time.time() - started

    lines = [f"Mask comparison of {release_top.name}", "",
             f"Release  {arguments.release}", f"         sha256 {hashes[arguments.release]}",
             f"ECO      {arguments.eco}", f"         sha256 {hashes[arguments.eco]}", "",
             f"Allowed layers  {' '.join(allowed)}, every datatype of each",
             f"Layers          {len(keys)} in either file, {len(rows)} changed", "",
             "Shapes (polygons, boxes and paths) and texts are flat counts in each file. The",
             "XOR gives the area and polygons of the merged difference, texts the labels",
             "added or removed, and the extent the box around the XOR in um.", "",
             f"{'':<34}{'Shapes':>22}{'Texts':>20}{'XOR':>24}",
             f"{'Layer':<15}{'Purpose':<10}{'GDS':<9}{'Release':>11}{'ECO':>11}{'Release':>10}{'ECO':>10}"
             f"{'um2':>14}{'Polygons':>10}{'Texts':>8}  {'Result':<9}Extent"]
    lines += table + ["", f"Compared in {seconds:.0f} s with {arguments.threads} threads", ""]
    summary = {"layers": len(keys), "seconds": seconds}
    return release_top.name, lines, faults, rows, summary


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--release", required=True, help="GDS of the released layout")
    parser.add_argument("--eco", required=True, help="GDS of the changed layout")
    parser.add_argument("--allowed", required=True, help="names of the layers that may change")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology")
    parser.add_argument("--layer", action="append", default=[], help="NUMBER/DATATYPE=NAME of a layer "
                        "that the kit's files do not name")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    try:
        design, lines, faults, rows, summary = compare(arguments)
        status = 1 if faults else 0
    except ReadError as error:
        design, lines, faults, rows, summary = None, [], [("read", str(error))], [], None
        status = 2

    prefix = f"mask_compare: {design} " if design else "mask_compare: "
    messages = [f"{prefix}FAIL {reason}: {text}" for reason, text in faults]
    closing = []
    if summary:
        changed = ", ".join(f"{row['layer']} {row['purpose']} ({row['gds']}) {float(row['changed_area_um2']):.4f} um2"
                            for row in rows) or "none"
        closing = [f"{prefix}{'FAIL' if faults else 'PASS'}, {len(rows)} of {summary['layers']} "
                   f"layers changed, allowed {arguments.allowed}; changed: {changed}; "
                   f"{summary['seconds']:.0f} s"]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + messages + closing) + "\n")
    with open(arguments.csv, "w") as table:
        fields = ["layer", "purpose", "gds", "allowed", "changed_area_um2", "changed_polygons",
                  "changed_texts", "result"]
        table.write(",".join(fields) + "\n")
        for row in rows:
            table.write(",".join(str(row[field]) for field in fields) + "\n")
    print("\n".join(messages + closing))
    sys.exit(status)


if __name__ == "__main__":
    main()
