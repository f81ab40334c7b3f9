#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# patched_design.py  Design description of the patched top
# -----------------------------------------------------------------------------
"""Write the design description of the patched top from the frozen one.

Each file that the patched copy holds replaces the released file of the same
path, and each bench run that the patch changes replaces its released run.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="released design description")
    parser.add_argument("--sources", required=True, help="folder of the patched copy")
    parser.add_argument("--runs", required=True, action="append",
                        help="released and patched bench runs, 'OLD -> NEW' a line; files apply in order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))

    def patched(path):
        copy = os.path.join(arguments.sources, path)
        return copy if os.path.exists(copy) else path

    replaced = 0
    for section in (design, design["bench"]):
        for index, path in enumerate(section["files"]):
            section["files"][index] = patched(path)
            replaced += section["files"][index] != path
    if replaced == 0:
        sys.exit("patched_design: the patched copy replaces no file of the design")

    plusargs = design["bench"]["plusargs"]
    changes = []
    for runs in arguments.runs:
        lines = [line.strip() for line in open(runs) if line.strip() and not line.startswith("#")]
        if not lines:
            sys.exit(f"patched_design: {runs} lists no bench run")
        for change in lines:
            if " -> " not in change:
                sys.exit(f"patched_design: unparsed line in {runs}: {change}")
            released, patched_run = (part.strip() for part in change.split(" -> "))
            if released not in plusargs:
                sys.exit(f"patched_design: the bench has no run '{released}' to replace")
            plusargs[plusargs.index(released)] = patched_run
        changes += lines

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"patched_design: {replaced} files from {arguments.sources}, {len(changes)} bench runs changed")


if __name__ == "__main__":
    main()
