#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# damage_def.py  Copy of a DEF with one spare cluster damaged
# -----------------------------------------------------------------------------
"""Write a copy of a DEF for the spare report's self-test. drop-cluster
removes the components and the tie net of one cluster and corrects the
section counts. move-input moves input A of the cluster's nand_0 from the tie
net onto the first net that reaches no spare cell. The cluster is the one farthest from its nearest
neighbour unless --cluster names one."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.split(".")[0])
parser.add_argument("damage", choices=["drop-cluster", "move-input"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cluster", type=int)
arguments = parser.parse_args()

with open(arguments.source) as file:
    lines = file.read().splitlines(keepends=True)

# The cluster farthest from its nearest neighbour, by the mean of its cells'
# origins, leaves the widest gap. With one cluster the level has none left.
cluster = arguments.cluster
if cluster is None:
    origins = {}
    for line in lines:
        match = re.match(r"\s*- spare_(\d+)_\w+ \S+ .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            origins.setdefault(int(match.group(1)), []).append((int(match.group(2)), int(match.group(3))))
    if not origins:
        sys.exit(f"damage_def: {arguments.source} has no placed spare cell")
    centres = {number: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for number, cells in origins.items()}

    def gap(number):
        x, y = centres[number]
        return min((abs(x - other_x) + abs(y - other_y) for other, (other_x, other_y) in centres.items()
                    if other != number), default=0)
    cluster = max(sorted(centres), key=gap)

# The tie net is the net of the tie cell's output
tie_output = f"( spare_{cluster}_tie L )"
tie_net = None
net = None
for line in lines:
    words = line.split()
    if words[:1] == ["-"]:
        net = words[1]
    if tie_output in line:
        tie_net = net
if tie_net is None:
    sys.exit(f"damage_def: {arguments.source} has no net on {tie_output}")

own_cell = re.compile(rf"\s*- spare_{cluster}_\w+ ")
tie_start = re.compile(rf"\s*- {re.escape(tie_net)}\s")
connection = f"( spare_{cluster}_nand_0 A )"
output = []
section = None
dropping = False
removed = {"COMPONENTS": 0, "NETS": 0}
moved_to = None
taken = False

for line in lines:
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
        section = words[0]
    elif words[:1] == ["END"]:
        section = None

    # Whole statements of the cluster, to their closing semicolon
    if arguments.damage == "drop-cluster" and section and not dropping:
        dropping = bool((own_cell if section == "COMPONENTS" else tie_start).match(line))
    if dropping:
        removed[section] += line.lstrip().startswith("-")
        dropping = not line.rstrip().endswith(";")
        continue

    if arguments.damage == "move-input" and section == "NETS":
        if connection in line:
            line = line.replace(connection + " ", "").replace(connection, "")
            taken = True
        elif moved_to is None and words[:1] == ["-"] and words[1] != tie_net and "spare_" not in line:
            moved_to = words[1]
            line = line.replace(moved_to, f"{moved_to} {connection}", 1)
    output.append(line)

# Section counts
for index, line in enumerate(output):
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
        output[index] = f"{words[0]} {int(words[1]) - removed[words[0]]} ;\n"

if arguments.damage == "drop-cluster" and not removed["COMPONENTS"]:
    sys.exit(f"damage_def: {arguments.source} has no cluster {cluster}")
if arguments.damage == "move-input" and (moved_to is None or not taken):
    sys.exit(f"damage_def: {arguments.source} has no {connection} on {tie_net}")
with open(arguments.target, "w") as file:
    file.writelines(output)
if arguments.damage == "drop-cluster":
    print(f"damage_def: cluster {cluster} of {arguments.source} is gone in {arguments.target} "
          f"({removed['COMPONENTS']} components, {removed['NETS']} net)")
else:
    print(f"damage_def: spare_{cluster}_nand_0 A of {arguments.source} is on net {moved_to} "
          f"in {arguments.target}")
