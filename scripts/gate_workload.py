#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_workload.py  Workload run with one level as a gate netlist
# -----------------------------------------------------------------------------
"""Run a bench run of a level's description with the level's module taken
from a gate netlist, and trace the nets of the level's instance."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from register_trace import DUMP_MODULE, RunError, simulate


def module_files(paths, module):
    pattern = re.compile(rf"^\s*module\s+{re.escape(module)}\b", re.MULTILINE)
    return [path for path in paths if pattern.search(open(path).read())]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's description, such as designs/brb_lane.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--run", type=int, default=1, help="bench run, counted from 1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    root = os.getcwd()
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    design = json.load(open(arguments.design))
    bench = design["bench"]
    top = design["top"]
    instance = bench.get("instance")
    if not instance:
        print(f"gate-workload: {arguments.design} names no instance of {top} in its bench")
        return 2

    # The kit's models cover the R cells only. The L and SL cells of the same
    # name have the same function, so the copy that is simulated takes them.
    netlist = os.path.join(out_dir, "netlist_r.v")
    text = open(arguments.netlist).read()
    if not re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.MULTILINE):
        print(f"gate-workload: {arguments.netlist} holds no module {top}")
        return 2
    with open(netlist, "w") as out:
        out.write(re.sub(r"\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b", r"\1_R", text))

    # The level's own module comes from the netlist, the rest from the RTL.
    # The kit's clock gate model stands in for the project's RTL one.
    level_files = [os.path.join(root, path) for path in design["files"]]
    replaced = module_files(level_files, top)
    if len(replaced) != 1:
        print(f"gate-workload: {len(replaced)} files define {top}")
        return 2
    cells = sorted(glob.glob(os.path.join(arguments.cells, "*.v")))
    cells = [path for path in cells if re.search(r"_(AO|INVBUF|OA|SEQ|SIMPLE)_RVT_", path)]
    if len(cells) != 5:
        print(f"gate-workload: expected five model files of the kit in {arguments.cells}, found {len(cells)}")
        return 2
    kit_modules = set()
    for path in cells:
        kit_modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.MULTILINE))
    macros = [path for path in sorted(glob.glob(os.path.join(root, "sim", "*.v")))
              if not set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.MULTILINE)) & kit_modules]
    source = {
        "rtl": [path for path in level_files if path not in replaced] + [netlist],
        "models": macros + cells,
        "bench": [os.path.join(root, path) for path in bench["files"]],
        "include": [os.path.join(root, path) for path in design.get("inc") or []],
        "defines": list(design.get("defines") or []),
        "bench_top": bench["top"],
        "period_ns": design["clocks"][0]["period_ns"],
        "bench_root": root,
    }

    # The level's nets alone: the cells' inner signals would multiply the
    # dump without adding a pin that the nets do not give
    vcd_path = os.path.join(out_dir, "workload.vcd")
    if os.path.exists(vcd_path):
        os.remove(vcd_path)
    dump = os.path.join(out_dir, f"{DUMP_MODULE}.sv")
    with open(dump, "w") as out:
        out.write(f"module {DUMP_MODULE};\n\n  initial begin\n    $dumpfile(\"{vcd_path}\");\n"
                  f"    $dumpvars(1, {bench['top']}.{instance});\n  end\n\nendmodule\n")

    plusargs = bench["plusargs"][arguments.run - 1]
    try:
        log, passed, status = simulate(source, dump, plusargs, out_dir, name="workload",
                                       simulator_variable="SIMULATE_GATES_TRACE")
    except RunError as error:
        print(f"gate-workload: {error}")
        return 2
    if not passed or not os.path.exists(vcd_path):
        print(f"gate-workload: run '{plusargs}' did not pass on the netlist (exit {status}), log in {log}")
        return 1
    print(f"gate-workload: run '{plusargs}' passed with {top} as gates, "
          f"{os.path.getsize(vcd_path) / 1e6:.0f} MB of {bench['top']}.{instance} traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
