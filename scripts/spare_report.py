#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_report.py  Spare-cell clusters of a level's final DEF
# -----------------------------------------------------------------------------
"""Report and check the spare-cell clusters of one level.

Standard cells are the components whose LEF class is CORE, except CORE SPACER
(fill and decap cells) and CORE WELLTAP (tap cells). Tie cells and the spare
cells themselves count. Distances are Manhattan, between cell centres, from
every placed standard cell that is no spare to the nearest cell of each
function in a complete cluster, and to the nearest complete cluster as a whole
(the farthest of its function cells). Exit 0 if every rule holds, 1 if one
fails and 2 if an input cannot be read.

With --assignment, the DEF is a metal-only ECO's and the file lists every pin
of each spare that the ECO used, with its net after the ECO. A listed spare
must have each pin on its listed net, an unlisted one must stay tied with its
output open, and a listed one must not. The distance from every placed cell,
used spares included, to the nearest free spare of each function is reported
and not judged. Net names are compared without the DEF's escapes.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

import numpy as np

REACH_UM = 20.0

# Cluster roles, their masters and functions. The tie cell serves the cluster
# and is no function of its own.
ROLES = {
    "flop":       ("SDFHx1_ASAP7_75t_R",  "scan flip-flop"),
    "clock_gate": ("ICGx1_ASAP7_75t_R",   "clock gate"),
    "buffer":     ("BUFx2_ASAP7_75t_R",   "buffer"),
    "inverter_0": ("INVx1_ASAP7_75t_R",   "inverter"),
    "inverter_1": ("INVx1_ASAP7_75t_R",   "inverter"),
    "nand_0":     ("NAND2xp33_ASAP7_75t_R", "nand2"),
    "nand_1":     ("NAND2xp33_ASAP7_75t_R", "nand2"),
    "nor_0":      ("NOR2xp33_ASAP7_75t_R", "nor2"),
    "nor_1":      ("NOR2xp33_ASAP7_75t_R", "nor2"),
    "aoi":        ("AOI22xp33_ASAP7_75t_R", "aoi22"),
    "oai":        ("OAI22xp33_ASAP7_75t_R", "oai22"),
    "xor":        ("XOR2xp5_ASAP7_75t_R", "xor2"),
    "tie":        ("TIELOx1_ASAP7_75t_R", None),
}
FUNCTIONS = list(dict.fromkeys(function for _, function in ROLES.values() if function))
TIE_PIN   = "L"
ASSIGNMENT_FIELDS = ["instance", "cluster", "function", "master", "pin", "net"]

SPARE_NAME   = re.compile(r"spare_(\d+)_(\w+)$")
ORIENTS      = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS   = {"PLACED", "FIXED", "COVER"}
OTHER_FIELDS = {"UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "PROPERTY",
                "REGION", "EEQMASTER", "MASKSHIFT"}


class ReadError(Exception):
    pass


# =============================================================================
# LEF
# =============================================================================

def read_lef(path, macros):
    """Class, size in um and signal pins {name: direction} of each macro."""
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise ReadError(f"LEF {path} cannot be read: {error.strerror}")
    found = 0
    macro = pin = None
    in_properties = False
    for number, line in enumerate(lines, 1):
        tokens = line.split("#", 1)[0].replace(";", " ").split()
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = tokens != ["END", "PROPERTYDEFINITIONS"]
        elif keyword == "MACRO" and macro is None:
            name = tokens[1]
            macro = macros[name] = {"name": name, "class": None, "size": None, "pins": {}}
            found += 1
        elif macro is None:
            continue
        elif keyword == "CLASS" and pin is None:
            macro["class"] = tokens[1:]
        elif keyword == "SIZE":
            try:
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: SIZE of {macro['name']} cannot be parsed")
        elif keyword == "PIN":
            pin = tokens[1]
            macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif keyword in ("DIRECTION", "USE") and pin is not None:
            macro["pins"][pin][keyword.lower()] = tokens[1]
        elif keyword == "END" and len(tokens) > 1:
            if tokens[1] == pin:
                pin = None
            elif tokens[1] == macro["name"]:
                if macro["class"] is None or macro["size"] is None:
                    raise ReadError(f"{path}: macro {macro['name']} has no CLASS or SIZE")
                macro = None
    if macro is not None:
        raise ReadError(f"{path}: macro {macro['name']} has no END")
    if not found:
        raise ReadError(f"{path} holds no macro")


# =============================================================================
# DEF
# =============================================================================

def parse_component(tokens):
    """Name, master, placement status and location of a COMPONENTS statement."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError
    component = {"name": tokens[1], "master": tokens[2], "status": "UNPLACED",
                 "x": 0, "y": 0, "orient": "N"}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError
        field = tokens[index + 1]
        if field in PLACEMENTS:
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                raise ValueError
            component.update(status=field, x=int(tokens[index + 3]), y=int(tokens[index + 4]),
                             orient=tokens[index + 6])
            index += 7
        elif field in OTHER_FIELDS:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ValueError
    return component


def read_def(path):
    """Design name, units, components and the pin connections of every net."""
    try:
        file = open(path, errors="replace")
    except OSError as error:
        raise ReadError(f"DEF {path} cannot be read: {error.strerror}")
    design = units = None
    components, nets = [], {}
    declared = {}
    section = None
    statement, start = [], 0
    net = None
    skipping = False
    with file:
        for number, line in enumerate(file, 1):
            tokens = line.split()
            if not tokens:
                continue

            # Outside the two sections
            if section is None:
                try:
                    if tokens[0] == "DESIGN" and len(tokens) > 1:
                        design = tokens[1]
                    elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(tokens[3])
                    elif tokens[0] in ("COMPONENTS", "NETS") and len(tokens) == 3:
                        section = tokens[0]
                        declared[section] = int(tokens[1])
                    elif tokens[:2] == ["END", "DESIGN"]:
                        break
                except (ValueError, IndexError):
                    raise ReadError(f"{path}:{number}: line cannot be parsed: {line.strip()[:120]}")
                continue
            if tokens == ["END", section] and not statement and net is None:
                section = None
                continue

            # Components, one statement each
            if section == "COMPONENTS":
                if not statement:
                    start = number
                statement += tokens
                if statement[-1] != ";":
                    continue
                try:
                    components.append(parse_component(statement[:-1]))
                except (ValueError, IndexError):
                    raise ReadError(f"{path}:{start}: component cannot be parsed: {' '.join(statement)[:120]}")
                statement = []
                continue

            # Nets: the connections up to the first field; wiring is skipped
            if skipping:
                if ";" in tokens:
                    skipping, net = False, None
                continue
            index = 0
            if net is None:
                if tokens[0] != "-" or len(tokens) < 2:
                    raise ReadError(f"{path}:{number}: net cannot be parsed: {line.strip()[:120]}")
                net, start = tokens[1], number
                nets[net] = []
                index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    try:
                        close = tokens.index(")", index)
                    except ValueError:
                        close = -1
                    if close < index + 3:
                        raise ReadError(f"{path}:{number}: connection of net {net} cannot be parsed")
                    nets[net].append((tokens[index + 1], tokens[index + 2]))
                    index = close + 1
                elif token == ";":
                    net = None
                    index += 1
                elif token == "+":
                    skipping = ";" not in tokens[index:]
                    if not skipping:
                        net = None
                    break
                else:
                    raise ReadError(f"{path}:{number}: net {net} cannot be parsed at '{token}'")
        else:
            raise ReadError(f"{path} has no END DESIGN")
    if design is None or units is None:
        raise ReadError(f"{path} has no DESIGN or UNITS line")
    for section, items in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise ReadError(f"{path} has no {section} section")
        if declared[section] != len(items):
            raise ReadError(f"{path} declares {declared[section]} {section} and holds {len(items)}")
    return design, units, components, nets


# =============================================================================
# Assignment
# =============================================================================

def plain(net):
    return net.replace("\\", "")


def read_assignment(path):
    """Rows of the ECO's assignment, and {instance: {pin: net}}."""
    try:
        file = open(path, newline="")
    except OSError as error:
        raise ReadError(f"assignment {path} cannot be read: {error.strerror}")
    with file:
        rows = list(csv.reader(file))
    if not rows or [field.strip() for field in rows[0]] != ASSIGNMENT_FIELDS:
        raise ReadError(f"{path} does not begin with the header {','.join(ASSIGNMENT_FIELDS)}")
    listed, pins = [], defaultdict(dict)
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(ASSIGNMENT_FIELDS) or not row[0].strip() or not row[4].strip():
            raise ReadError(f"{path}:{number}: row cannot be parsed: {','.join(row)[:120]}")
        entry = dict(zip(ASSIGNMENT_FIELDS, (field.strip() for field in row)))
        try:
            entry["cluster"] = int(entry["cluster"])
        except ValueError:
            raise ReadError(f"{path}:{number}: cluster '{entry['cluster']}' is no number")
        if entry["pin"] in pins[entry["instance"]]:
            raise ReadError(f"{path}:{number}: {entry['instance']} {entry['pin']} is listed twice")
        pins[entry["instance"]][entry["pin"]] = entry["net"]
        listed.append(entry)
    if not listed:
        raise ReadError(f"{path} lists no spare")
    return listed, dict(pins)


def check_rows(listed, spares):
    """Faults of rows that do not match the DEF's spare cells."""
    faults = []
    for entry in listed:
        name = entry["instance"]
        component = spares.get(name)
        if component is None:
            faults.append(("assignment", f"{name} is listed and is no spare cell of the DEF"))
            continue
        number, role = SPARE_NAME.match(name).groups()
        function = ROLES.get(role, (None, None))[1]
        if entry["cluster"] != int(number):
            faults.append(("assignment", f"{name} is listed in cluster {entry['cluster']}"))
        if entry["function"] != function:
            faults.append(("assignment", f"{name} is listed as {entry['function']}, "
                                         f"its function is {function or 'none'}"))
        if entry["master"] != component["master"]:
            faults.append(("assignment", f"{name} is listed as {entry['master']}, "
                                         f"the DEF places {component['master']}"))
    return faults


# =============================================================================
# Checks
# =============================================================================

def is_standard(macro):
    kind = macro["class"]
    return kind[0] == "CORE" and (len(kind) < 2 or kind[1] not in ("SPACER", "WELLTAP"))


def centre(component, macro, units):
    width, height = (round(size * units) for size in macro["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def check_used(name, master, tie_net, connected, listed):
    """Faults of a spare that the assignment lists."""
    faults = []
    signal = {pin: data for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    for pin in signal:
        net = connected.get(pin)
        if pin not in listed:
            place = f"net {net}" if net else "no net"
            faults.append(("assignment", f"{name} {pin} is on {place}, and the assignment has no row for it"))
        elif plain(listed[pin]) != plain(net or ""):
            target = f"net {listed[pin]}" if listed[pin] else "no net"
            if net is not None and net == tie_net:
                faults.append(("connection", f"{name} {pin} is still on {tie_net}, the assignment puts it on {target}"))
            else:
                place = f"net {net}" if net else "no net"
                faults.append(("connection", f"{name} {pin} is on {place}, the assignment puts it on {target}"))
    for pin in listed:
        if pin not in signal:
            faults.append(("assignment", f"{name} {pin} is listed, and {master['name']} has no such signal pin"))
    tied = all(connected.get(pin) == tie_net for pin, data in signal.items() if data["direction"] == "INPUT")
    open_outputs = all(pin not in connected for pin, data in signal.items() if data["direction"] != "INPUT")
    if tied and open_outputs:
        faults.append(("assignment", f"{name} is listed but unused: its inputs are on {tie_net} "
                                     f"and its output is open"))
    return faults


def check_cluster(number, members, macros, pins_of, nets, assignment):
    """Faults of one cluster, each as (reason, text). The cluster's tie net is
    the net of its tie cell's output, whatever its name. A spare that the
    assignment lists is checked against its rows, every other spare must be
    tied."""
    faults = []
    missing = [role for role in ROLES if role not in members]
    if missing:
        faults.append(("incomplete", f"cluster {number} lacks {', '.join(missing)}"))
    tie_cell = f"spare_{number}_tie"
    tie_net = pins_of.get(tie_cell, {}).get(TIE_PIN)
    if tie_net is None:
        faults.append(("connection", f"{tie_cell} {TIE_PIN} drives no net"))
    for role, component in sorted(members.items()):
        name = component["name"]
        if role not in ROLES:
            faults.append(("unexpected", f"{name} is no role of a cluster"))
            continue
        expected = ROLES[role][0]
        if component["master"] != expected:
            faults.append(("master", f"{name} is {component['master']}, expected {expected}"))
            continue
        if component["status"] != "FIXED":
            faults.append(("placement", f"{name} is {component['status']}, expected FIXED"))
        connected = dict(pins_of.get(name, {}))
        if name in assignment:
            faults += check_used(name, macros[expected], tie_net, connected, assignment[name])
            continue
        for pin, data in macros[expected]["pins"].items():
            net = connected.pop(pin, None)
            if data["use"] in ("POWER", "GROUND") or name == tie_cell and pin == TIE_PIN:
                continue
            if data["direction"] == "INPUT":
                if net is None or net != tie_net:
                    place = f"net {net}" if net else "no net"
                    faults.append(("connection", f"{name} {pin} is on {place}, not on the net of {tie_cell}"))
            elif net is not None:
                faults.append(("connection", f"output {name} {pin} is on net {net}"))
        for pin, net in connected.items():
            faults.append(("connection", f"{name} {pin} is on net {net}, and {expected} has no such pin"))
    for instance, pin in nets.get(tie_net, []):
        owner = SPARE_NAME.match(instance)
        if owner is None or int(owner.group(1)) != number:
            faults.append(("connection", f"{tie_net} of {tie_cell} also reaches {instance} {pin}"))
    return faults


def nearest(points, groups):
    """Distance from each point to its nearest group of cells, taken to the
    farthest cell of the group, and that group's index. groups is (K, cells, 2)."""
    chunk = max(1, 1000000 // groups[:, :, 0].size)
    distance = np.empty(len(points))
    index = np.empty(len(points), dtype=int)
    for first in range(0, len(points), chunk):
        block = points[first:first + chunk]
        table = np.abs(block[:, None, None, :] - groups[None, :, :, :]).sum(axis=3).max(axis=2)
        index[first:first + chunk] = table.argmin(axis=1)
        distance[first:first + chunk] = table.min(axis=1)
    return distance, index


def analyse(def_path, lef_paths, share_limit, assignment_path):
    """Report lines, faults and the summary fields of one level."""
    macros = {}
    for path in lef_paths:
        read_lef(path, macros)
    design, units, components, nets = read_def(def_path)
    eco = assignment_path is not None
    listed, assignment = read_assignment(assignment_path) if eco else ([], {})
    unknown = sorted({component["master"] for component in components} - set(macros))
    if unknown:
        raise ReadError(f"masters in no LEF: {', '.join(unknown[:5])}")
    names = {component["name"] for component in components} | {"PIN"}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance not in names:
                raise ReadError(f"net {net} reaches {instance}, which is no component")

    # Spare cells and their connections
    clusters = defaultdict(dict)
    faults = []
    standard_area = spare_area = 0.0
    placed, placed_names = [], []
    for component in components:
        macro = macros[component["master"]]
        if not is_standard(macro):
            continue
        area = macro["size"][0] * macro["size"][1]
        standard_area += area
        match = SPARE_NAME.match(component["name"])
        if match:
            spare_area += area
            clusters[int(match.group(1))][match.group(2)] = component
        elif component["status"] != "UNPLACED":
            placed.append(centre(component, macro, units))
            placed_names.append(component["name"])
    spares = {component["name"]: component for members in clusters.values() for component in members.values()}
    spare_names = set(spares)
    for component in components:
        if SPARE_NAME.match(component["name"]) and component["name"] not in spare_names:
            faults.append(("master", f"{component['name']} is {component['master']}, which is no standard cell"))
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spare_names:
                pins_of[instance][pin] = net

    faults += check_rows(listed, spares)
    complete = []
    for number in sorted(clusters):
        found = check_cluster(number, clusters[number], macros, pins_of, nets, assignment)
        faults += found
        if not found:
            complete.append(number)
    if not clusters:
        faults.append(("missing", "no spare cell in the level"))

    # Used spares count as placed cells
    used = sorted((name for name in assignment if name in spares),
                  key=lambda name: (int(SPARE_NAME.match(name).group(1)), name))
    for name in used:
        placed.append(centre(spares[name], macros[spares[name]["master"]], units))
        placed_names.append(name)

    # Counts and area
    um = 1.0 / units
    lines = [f"Spare cells of {design}", "", f"DEF         {def_path}"]
    if eco:
        lines.append(f"Assignment  {assignment_path}")
    lines += ["", "Standard cells are the components of LEF class CORE other than CORE SPACER (fill",
              "and decap) and CORE WELLTAP (taps). Distances are Manhattan, between cell centres,",
              "from each placed standard cell that is no spare" + (", or a used one." if eco else "."), ""]
    lines += [f"{'Function':<16}{'Master':<22}{'Cells':>6}{'Complete':>10}" + (f"{'Used':>6}{'Free':>6}" if eco else "")]
    by_function = {}
    for function in FUNCTIONS + [None]:
        roles = [role for role, (_, owner) in ROLES.items() if owner == function]
        master = ROLES[roles[0]][0]
        cells = [clusters[number][role] for number in clusters for role in roles if role in clusters[number]]
        good = [(clusters[number][role], number) for number in complete for role in roles]
        free = [(component, number) for component, number in good if component["name"] not in assignment]
        by_function[function] = free
        line = f"{function or 'tie':<16}{master:<22}{len(cells):>6}{len(good):>10}"
        if eco:
            line += f"{sum(cell['name'] in assignment for cell in cells):>6}{len(free):>6}"
        lines.append(line)
        if function and not good and clusters:
            faults.append(("missing", f"no {function} in a complete cluster"))
    share = spare_area / standard_area if standard_area else 0.0
    lines += ["",
              f"Clusters          {len(clusters)}, {len(complete)} complete",
              f"Spare area        {spare_area:.2f} um2 of {standard_area:.2f} um2 of standard cells, "
              f"{100 * share:.2f} % (at most {share_limit:g} %)",
              f"Placed cells      {len(placed)} standard cells" + (f", {len(used)} of them used spares" if eco
                                                                 else " that are no spare"), ""]
    if 100 * share > share_limit:
        faults.append(("share", f"spare cells take {100 * share:.2f} % of the standard-cell area, "
                                f"more than {share_limit:g} %"))

    # Used spares
    if eco:
        used_clusters = sorted({int(SPARE_NAME.match(name).group(1)) for name in used})
        lines += [f"Used spares       {len(used)} in {len(used_clusters)} "
                  f"{'cluster' if len(used_clusters) == 1 else 'clusters'}", "",
                  f"{'Cluster':>7}  {'Function':<16}{'Spare':<24}Pins and nets after the ECO"]
        for name in used:
            number, role = SPARE_NAME.match(name).groups()
            nets_after = " ".join(f"{pin}={net or '-'}" for pin, net in sorted(assignment[name].items()))
            lines.append(f"{number:>7}  {ROLES.get(role, (None, None))[1] or '-':<16}{name:<24}{nets_after}")
        lines.append("")

    # Distances
    worst = None
    points = np.array(placed, dtype=float).reshape(-1, 2)
    if complete and len(points):
        kind = "free spare" if eco else "spare"
        lines.append(f"{'Function':<16}{'Farthest um':>12}  {'Nearest ' + kind:<22}{'At um':<20}Standard cell")
        rows = []
        for function in FUNCTIONS:
            good = by_function[function]
            if not good:
                rows.append((function, None, None, f"no {kind}"))
                continue
            targets = np.array([[centre(component, macros[component["master"]], units)] for component, _ in good])
            distance, index = nearest(points, targets)
            cell = int(distance.argmax())
            rows.append((function, distance[cell] * um, cell, good[index[cell]][0]["name"]))
        if not eco:
            groups = np.array([[centre(clusters[number][role], macros[ROLES[role][0]], units)
                                for role in ROLES if ROLES[role][1]] for number in complete])
            distance, index = nearest(points, groups)
            cell = int(distance.argmax())
            rows.append(("whole cluster", distance[cell] * um, cell, f"cluster {complete[index[cell]]}"))
        for function, farthest, cell, spare in rows:
            if farthest is None:
                lines.append(f"{function:<16}{'-':>12}  {spare}")
                continue
            x, y = points[cell] * um
            lines.append(f"{function:<16}{farthest:>12.2f}  {spare:<22}{f'{x:.2f} {y:.2f}':<20}{placed_names[cell]}")
            if not eco and farthest > REACH_UM:
                faults.append(("distance", f"{placed_names[cell]} at ({x:.2f}, {y:.2f}) is {farthest:.2f} um "
                                           f"from the nearest {function}, {spare}"))
        if eco:
            reached = [row for row in rows if row[1] is not None]
            worst = max(reached, key=lambda row: row[1]) if reached else None
            lines.append(f"The {REACH_UM:.0f} um reach is not judged on the ECO's layout.")
        else:
            worst = rows[-1]
    elif not len(points):
        faults.append(("missing", "no placed standard cell"))
    lines.append("")

    summary = {"level": design, "mode": "eco" if eco else "release", "result": "FAIL" if faults else "PASS",
               "clusters": len(clusters), "complete": len(complete), "spare_cells": len(spare_names),
               "used_spares": len(used), "spare_area_um2": round(spare_area, 3),
               "share_percent": round(100 * share, 3), "share_limit_percent": share_limit,
               "farthest_um": "" if worst is None else round(worst[1], 3),
               "farthest_to": "" if worst is None else worst[0]}
    return design, lines, faults, summary


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a LEF file, once each")
    parser.add_argument("--share-limit", type=float, required=True,
                        help="largest share of the standard-cell area in percent")
    parser.add_argument("--assignment", help="the ECO's spare assignment, CSV")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", help="one header line and one line of figures")
    arguments = parser.parse_args()

    try:
        level, lines, faults, summary = analyse(arguments.def_path, arguments.lef, arguments.share_limit,
                                                arguments.assignment)
        if arguments.assignment:
            level += " ECO"
        status = 1 if faults else 0
    except ReadError as error:
        level, lines, faults, summary = arguments.def_path, [], [("read", str(error))], None
        status = 2

    # At most 20 lines of each reason
    messages, counts = [], defaultdict(int)
    for reason, text in faults:
        counts[reason] += 1
        if counts[reason] <= 20:
            messages.append(f"spare_report: {level} FAIL {reason}: {text}")
    messages += [f"spare_report: {level} FAIL {reason}: {count - 20} more faults of this kind"
                 for reason, count in counts.items() if count > 20]
    closing = []
    if summary:
        farthest = "-" if summary["farthest_um"] == "" else f"{summary['farthest_um']:.2f}"
        used = f"{summary['used_spares']} used, " if arguments.assignment else ""
        reach = (f"farthest cell {farthest} um from a free {summary['farthest_to']} (not judged)"
                 if arguments.assignment else f"farthest cell {farthest} um from a whole cluster")
        closing = [f"spare_report: {level} {summary['result']}, {summary['clusters']} clusters "
                   f"({summary['complete']} complete), {summary['spare_cells']} spare cells, {used}"
                   f"{summary['share_percent']:.2f} % of the standard-cell area (at most "
                   f"{arguments.share_limit:g} %), {reach}"]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + messages + closing) + "\n")
    if arguments.csv:
        with open(arguments.csv, "w") as table:
            fields = summary or {"level": level, "result": "FAIL"}
            table.write(",".join(fields) + "\n" + ",".join(str(value) for value in fields.values()) + "\n")
    if len(messages) > 12:
        messages = messages[:12] + [f"spare_report: {level} and {len(messages) - 12} faults more"]
    print("\n".join(messages + closing))
    sys.exit(status)


if __name__ == "__main__":
    main()
