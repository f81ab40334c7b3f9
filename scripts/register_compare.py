#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# register_compare.py  Cycle-by-cycle register values of two RTL trees
# -----------------------------------------------------------------------------
"""Run every bench run on a base RTL tree and on the working tree, and compare
the value of every register that both hold at every rising edge of the first
clock. A bit that is unknown in the base may take any value in the working
tree, unless --exact is given. Exit 0 if no register differs, 1 if one does,
and 2 if a run or a trace cannot be made or read."""

import argparse
import multiprocessing
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from register_trace import RunError, elaborate, simulate, sources, write_dump
from rtl_registers import NetlistError, trace_variables
from vcd_trace import Trace, TraceError, full_value

TREES = ("base", "work")

# Set before the worker processes fork, so that the elaborated designs are
# not copied into every job
SETUP = {}


# =============================================================================
# Comparison of two traces
# =============================================================================

def refines(base, work):
    """Whether the working tree's value agrees with the base bit for bit,
    an unknown base bit agreeing with anything."""
    if base == work:
        return True
    if len(base) != len(work):
        return False
    return all(b in "xz" or b == w for b, w in zip(base, work))


def shape(trace, scope, name):
    return sorted((variable.name, variable.width, variable.code)
                  for variable in trace_variables(trace, scope, name))


def compare_traces(paths, scope, clock, registers, exact, start_edge=0):
    traces = {tree: Trace(paths[tree]) for tree in TREES}
    problems = []
    layout = {}
    for name in registers:
        shapes = {tree: shape(traces[tree], scope, name) for tree in TREES}
        if not shapes["base"] or not shapes["work"]:
            problems.append(f"{name}: not in the {'base' if not shapes['base'] else 'working'} trace")
            continue
        if [item[:2] for item in shapes["base"]] != [item[:2] for item in shapes["work"]]:
            problems.append(f"{name}: elements or widths differ between the trees")
            continue
        layout[name] = shapes
    clock_codes = {}
    for tree in TREES:
        found = trace_variables(traces[tree], scope, clock)
        if len(found) != 1:
            problems.append(f"{clock}: {len(found)} variables in the {tree} trace")
        else:
            clock_codes[tree] = found[0].code
    if problems:
        raise TraceError("; ".join(problems))

    owners = {tree: {} for tree in TREES}
    for name, shapes in layout.items():
        for tree in TREES:
            for _, _, code in shapes[tree]:
                owners[tree].setdefault(code, []).append(name)
    codes = {tree: set(owners[tree]) | {clock_codes[tree]} for tree in TREES}
    widths = {tree: {} for tree in TREES}
    for name, shapes in layout.items():
        for tree in TREES:
            for _, width, code in shapes[tree]:
                widths[tree][code] = width

    values = {tree: {} for tree in TREES}
    streams = {tree: traces[tree].steps(codes[tree]) for tree in TREES}
    pending = {tree: next(streams[tree], None) for tree in TREES}
    dirty = set()
    first = {}
    edges = 0
    last_time = 0

    def register_value(tree, name):
        return [values[tree].get(code, "x" * width) for _, width, code in layout[name][tree]]

    while pending["base"] is not None or pending["work"] is not None:
        times = [pending[tree][0] for tree in TREES if pending[tree] is not None]
        now = min(times)
        steps = {}
        for tree in TREES:
            if pending[tree] is not None and pending[tree][0] == now:
                steps[tree] = pending[tree][1]
                pending[tree] = next(streams[tree], None)
            else:
                steps[tree] = []

        rising = {}
        for tree in TREES:
            code = clock_codes[tree]
            new = [value for changed, value in steps[tree] if changed == code]
            rising[tree] = bool(new) and new[-1] == "1" and values[tree].get(code) == "0"
        if rising["base"] != rising["work"]:
            raise TraceError(f"the clock edges of the two runs part at {now / 1000:.3f} ns")

        # Values before the edge are those that the last edge left
        if rising["base"]:
            edges += 1
            if start_edge and edges == start_edge + 1:
                dirty = set(layout)
            if edges <= start_edge:
                dirty = set()
            for name in dirty:
                if name in first:
                    continue
                base = register_value("base", name)
                work = register_value("work", name)
                same = base == work if exact else all(refines(b, w) for b, w in zip(base, work))
                if not same:
                    first[name] = (now, edges, "".join(base), "".join(work))
            dirty = set()

        for tree in TREES:
            for code, value in steps[tree]:
                if code == clock_codes[tree]:
                    values[tree][code] = value
                    continue
                value = full_value(value, widths[tree][code])
                if values[tree].get(code) != value:
                    values[tree][code] = value
                    dirty.update(owners[tree][code])
        last_time = now

    for trace in traces.values():
        trace.close()
    return first, edges, last_time


# =============================================================================
# One run on both trees
# =============================================================================

def compare_run(job):
    index, plusargs = job
    setup = SETUP
    arguments = SETUP["options"]
    run_dir = os.path.join(arguments["out"], "runs", f"{index:02d}")
    os.makedirs(run_dir, exist_ok=True)
    result = {"index": index, "plusargs": plusargs, "error": None, "passed": {}, "first": {},
              "edges": 0, "seconds": 0.0}
    started = time.time()
    try:
        paths = {}
        for tree in TREES:
            source, design = setup[tree]
            vcd_path = os.path.join(run_dir, f"{tree}.vcd")
            if os.path.exists(vcd_path):
                os.remove(vcd_path)
            dump = write_dump(source, design, run_dir, vcd_path, registers=setup["common"], gates=False,
                              name=f"{tree}_dump")
            log, passed, status = simulate(source, dump, plusargs, run_dir, name=tree)
            result["passed"][tree] = passed
            if not passed:
                raise RunError(f"the bench fails on the {tree} tree (exit {status}), log in {log}")
            if not os.path.exists(vcd_path):
                raise RunError(f"no trace from the {tree} tree, log in {log}")
            paths[tree] = vcd_path
        first, edges, _ = compare_traces(paths, setup["base"][0]["scope"], setup["clock"],
                                         setup["common"], arguments["exact"], arguments["start_edge"])
        result["first"] = first
        result["edges"] = edges
        if not arguments["keep"]:
            for path in paths.values():
                os.remove(path)
    except (RunError, TraceError, OSError) as error:
        result["error"] = str(error)
    result["seconds"] = time.time() - started
    return result


def shown(value, limit=40):
    """A value as hex where it is known, else in binary, cut to a length."""
    if set(value) <= {"0", "1"}:
        text = f"{int(value, 2):x}" if value else ""
        text = "h" + text
    else:
        text = "b" + value
    return text if len(text) <= limit else text[:limit] + "..."


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json", help="design description of the working tree")
    parser.add_argument("--base-root", required=True, help="folder of the base tree")
    parser.add_argument("--work-root", help="folder of the working tree's design files "
                        "(default: the design description's)")
    parser.add_argument("--base-design", help="description that lists the base's files "
                        "(default: the base's own design.json, else the working tree's)")
    parser.add_argument("--runs", help="runs to compare, counted from 1, such as 1,3 (default: all)")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--exact", action="store_true", help="unknown bits must match too")
    parser.add_argument("--start-edge", type=int, default=0,
                        help="compare from the clock edge after this one on, such as past a first reset")
    parser.add_argument("--keep", action="store_true", help="keep the traces")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    work_root = os.path.dirname(os.path.abspath(arguments.design))
    base_root = os.path.abspath(arguments.base_root)
    base_design = arguments.base_design
    if base_design is None and os.path.isfile(os.path.join(base_root, "design.json")):
        base_design = os.path.join(base_root, "design.json")

    try:
        base_source = sources(arguments.design, rtl_root=base_root, bench_root=work_root, files_from=base_design)
        work_source = sources(arguments.design, rtl_root=arguments.work_root or work_root, bench_root=work_root)
        base = elaborate(base_source, os.path.join(out_dir, "base"))
        work = elaborate(work_source, os.path.join(out_dir, "work"))
    except (RunError, NetlistError, OSError) as error:
        print(f"register-compare: {error}")
        return 2

    runs = list(enumerate(work_source["runs"], start=1))
    if arguments.runs:
        chosen = {int(item) for item in arguments.runs.split(",")}
        if not chosen <= {index for index, _ in runs}:
            print(f"register-compare: runs {arguments.runs} are not among the {len(runs)} runs")
            return 2
        runs = [(index, plusargs) for index, plusargs in runs if index in chosen]

    common = sorted(set(base.registers) & set(work.registers))
    only_base = sorted(set(base.registers) - set(work.registers))
    only_work = sorted(set(work.registers) - set(base.registers))
    widths = [name for name in common if base.registers[name].width != work.registers[name].width]
    common = [name for name in common if name not in widths]

    print(f"register-compare: base {base_root}, working tree {work_source['rtl_root']}")
    print(f"register-compare: {len(common)} registers in both, {len(only_base)} only in the base, "
          f"{len(only_work)} only in the working tree, {len(widths)} of other width")
    for name in only_base:
        print(f"  only in the base          {name} ({base.registers[name].bits} bits)")
    for name in only_work:
        print(f"  only in the working tree  {name} ({work.registers[name].bits} bits)")
    for name in widths:
        print(f"  width differs             {name} ({base.registers[name].width} and "
              f"{work.registers[name].width} bits)")

    SETUP.update({"base": (base_source, base), "work": (work_source, work), "common": common,
                  "clock": work_source["clocks"][0],
                  "options": {"out": out_dir, "exact": arguments.exact, "keep": arguments.keep,
                              "start_edge": arguments.start_edge}})
    setup = SETUP
    with multiprocessing.get_context("fork").Pool(max(1, arguments.jobs)) as pool:
        results = pool.map(compare_run, runs, chunksize=1)

    differing = set()
    failed = 0
    report = []
    for result in results:
        label = f"run {result['index']:2d} '{result['plusargs']}'"
        if result["error"]:
            failed += 1
            report.append(f"{label}: FAILED TO RUN: {result['error']}")
            continue
        report.append(f"{label}: {result['edges']} edges, {len(result['first'])} registers differ "
                      f"({result['seconds']:.0f} s)")
        for name, (at, edge, base_value, work_value) in sorted(result["first"].items(),
                                                               key=lambda item: item[1][0]):
            differing.add(name)
            report.append(f"  {name}: first at {at / 1000:.3f} ns (edge {edge}), "
                          f"base {shown(base_value)}, working {shown(work_value)}")
    for line in report:
        print(line)
    with open(os.path.join(out_dir, "report.txt"), "w") as out:
        out.write("\n".join(report) + "\n")

    if failed:
        print(f"REGISTER COMPARE ERROR: {failed} of {len(results)} runs could not be compared")
        return 2
    if differing or widths:
        print(f"REGISTER COMPARE FAIL: {len(differing)} registers differ in value and {len(widths)} in width "
              f"over {len(results)} runs")
        return 1
    print(f"REGISTER COMPARE PASS: {len(common)} registers equal at every edge of "
          f"{setup['clock']} in {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
