#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_assignment.py  Spare assignments for the spare report's ECO self-test
# -----------------------------------------------------------------------------
"""Write the inputs of the spare report's ECO self-test. rewire copies a DEF
with input A of spare_N_nand_0 and of spare_N_inverter_0 moved from the tie
net onto the first net that joins two or more cells and no spare or port, and
writes the assignment that matches it (cluster N is the lowest unless
--cluster names one). drop-row copies an assignment without its first row on
a net other than the tie net, and drop-spare without every row of that row's
spare. add-unused copies an assignment with the rows of one more spare, the
first free one in the cluster of its first row, on the nets that the DEF gives
it."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from spare_report import ASSIGNMENT_FIELDS, ROLES, SPARE_NAME, TIE_PIN, read_def, read_lef  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__.split(".")[0])
parser.add_argument("edit", choices=["rewire", "drop-row", "drop-spare", "add-unused"])
parser.add_argument("--def", dest="def_path", help="DEF to read")
parser.add_argument("--lef", action="append", default=[], help="a LEF file, once each")
parser.add_argument("--assignment", help="assignment to read")
parser.add_argument("--out-def", help="DEF to write")
parser.add_argument("--out", required=True, help="assignment to write")
parser.add_argument("--cluster", type=int)
arguments = parser.parse_args()


def signal_pins(master):
    return [(pin, data["direction"]) for pin, data in macros[master]["pins"].items()
            if data["use"] not in ("POWER", "GROUND")]


def write_rows(rows):
    with open(arguments.out, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(ASSIGNMENT_FIELDS)
        writer.writerows([row[field] for field in ASSIGNMENT_FIELDS] for row in rows)


def read_rows(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file))


macros = {}
for path in arguments.lef:
    read_lef(path, macros)
if arguments.def_path:
    _, _, components, nets = read_def(arguments.def_path)
    masters = {component["name"]: component["master"] for component in components}
    pins_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net

# =============================================================================
# Rewired copy and its assignment
# =============================================================================

if arguments.edit == "rewire":
    clusters = sorted({int(match.group(1)) for match in map(SPARE_NAME.match, masters) if match})
    if not clusters:
        sys.exit(f"spare_assignment: {arguments.def_path} has no spare cell")
    cluster = arguments.cluster if arguments.cluster is not None else clusters[0]
    tie_net = pins_of.get(f"spare_{cluster}_tie", {}).get(TIE_PIN)
    target = next((net for net, connections in nets.items() if len(connections) >= 2
                   and not any(SPARE_NAME.match(instance) or instance == "PIN" for instance, _ in connections)),
                  None)
    if tie_net is None or target is None:
        sys.exit(f"spare_assignment: cluster {cluster} has no tie net, or no functional net was found")
    moved = [f"spare_{cluster}_nand_0", f"spare_{cluster}_inverter_0"]
    taken = [f"( {name} A )" for name in moved]

    output, in_nets, found = [], False, 0
    target_start = re.compile(rf"\s*- {re.escape(target)}(\s|$)")
    with open(arguments.def_path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            if in_nets:
                for connection in taken:
                    if connection in line:
                        line = line.replace(connection + " ", "").replace(connection, "")
                        found += 1
                if target_start.match(line):
                    line = line.replace(target, f"{target} {' '.join(taken)}", 1)
            output.append(line)
    if found != len(taken):
        sys.exit(f"spare_assignment: {' and '.join(taken)} are not both on {tie_net}")
    with open(arguments.out_def, "w") as file:
        file.writelines(output)

    rows = []
    for name in moved:
        role = SPARE_NAME.match(name).group(2)
        for pin, direction in signal_pins(masters[name]):
            net = target if pin == "A" else pins_of.get(name, {}).get(pin, "")
            rows.append({"instance": name, "cluster": cluster, "function": ROLES[role][1],
                         "master": masters[name], "pin": pin, "net": net})
    write_rows(rows)
    print(f"spare_assignment: A of {' and '.join(moved)} on net {target} in {arguments.out_def}, "
          f"{len(rows)} rows in {arguments.out}")

# =============================================================================
# Damaged copies of an assignment
# =============================================================================

elif arguments.edit in ("drop-row", "drop-spare"):
    rows = read_rows(arguments.assignment)
    drop = next((row for row in rows if row["net"] and row["net"] != f"spare_{row['cluster']}_low"), None)
    if drop is None:
        sys.exit(f"spare_assignment: {arguments.assignment} has no row on a net other than a tie net")
    if arguments.edit == "drop-row":
        rows.remove(drop)
        left_out = f"row {drop['instance']} {drop['pin']} {drop['net']}"
    else:
        rows = [row for row in rows if row["instance"] != drop["instance"]]
        left_out = f"every row of {drop['instance']}"
    write_rows(rows)
    print(f"spare_assignment: {left_out} left out of {arguments.out}")

else:
    rows = read_rows(arguments.assignment)
    listed = {row["instance"] for row in rows}
    cluster = int(rows[0]["cluster"])
    name = next((name for name in masters if (match := SPARE_NAME.match(name))
                 and int(match.group(1)) == cluster and ROLES.get(match.group(2), (None, None))[1]
                 and name not in listed), None)
    if name is None:
        sys.exit(f"spare_assignment: cluster {cluster} has no free spare")
    role = SPARE_NAME.match(name).group(2)
    for pin, _ in signal_pins(masters[name]):
        rows.append({"instance": name, "cluster": cluster, "function": ROLES[role][1],
                     "master": masters[name], "pin": pin, "net": pins_of.get(name, {}).get(pin, "")})
    write_rows(rows)
    print(f"spare_assignment: unused {name} added to {arguments.out}")
