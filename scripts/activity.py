#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# activity.py  Register and clock-gate activity of a bench run
# -----------------------------------------------------------------------------
"""Share of cycles in which each register changes and each clock gate is open,
from a traced bench run of the RTL."""

import argparse
import os
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from register_trace import RunError, elaborate, simulate, sources, write_dump
from rtl_registers import NetlistError, trace_variables, unit_of
from vcd_trace import Trace, TraceError, full_value


# =============================================================================
# Trace analysis
# =============================================================================

def measure(design, trace, scope, clocks, reset, from_ns=None, to_ns=None):
    codes = {}
    problems = []

    def single(signal):
        found = trace_variables(trace, scope, signal)
        if len(found) != 1:
            problems.append(f"{signal}: {len(found)} variables in the trace")
            return None
        return found[0].code

    clock_codes = {clock: single(clock) for clock in clocks}
    reset_code = single(reset["port"])

    register_codes = {}
    for name, register in design.registers.items():
        found = trace_variables(trace, scope, name)
        width = sum(variable.width for variable in found)
        if width != register.width:
            problems.append(f"{name}: {register.width} bits in the RTL, {width} in the trace")
            continue
        register_codes[name] = [variable.code for variable in found]

    gate_codes = {}
    for cell, gate in design.gates.items():
        gate_codes[gate.name] = {pin: single(f"{cell}.{pin}") for pin in ("ENA", "SE", "GCLK")}
    control_codes = {}
    for cell, (_, controls) in design.macros.items():
        for pin in controls:
            control_codes[(cell, pin)] = single(f"{cell}.{pin}")
    if problems:
        raise TraceError("signals missing from the trace:\n  " + "\n  ".join(problems))

    owners = defaultdict(list)
    for name, code_list in register_codes.items():
        for code in code_list:
            owners[code].append(name)
    for clock, code in clock_codes.items():
        owners[code].append(("clock", clock))
    owners[reset_code].append(("reset",))
    for key, code in control_codes.items():
        owners[code].append(("control",) + key)
    for gate, pins in gate_codes.items():
        for pin, code in pins.items():
            owners[code].append(("gate", gate, pin))

    # Root clock of each register and gate
    gates = design.gate_by_name()

    def root(clock):
        seen = set()
        while clock in gates and clock not in seen:
            seen.add(clock)
            clock = gates[clock].clock
        return clock

    register_root = {name: root(register.clock) for name, register in design.registers.items()}
    gate_root = {name: root(name) for name in gate_codes}

    values = {}
    cycles = defaultdict(int)
    changed_cycles = defaultdict(int)
    last_counted = {}
    open_edges = defaultdict(int)
    enable_high = defaultdict(int)
    control_high = defaultdict(int)
    first_clock = clock_codes[clocks[0]]
    active_low = reset.get("active", "low") == "low"
    released_at = None
    start_ps = None if from_ns is None else from_ns * 1000
    end_ps = None if to_ns is None else to_ns * 1000
    last_time = 0

    for step_time, changes in trace.steps(set(owners)):
        last_time = step_time
        if end_ps is not None and step_time > end_ps:
            break
        rising = set()
        step_values = {}
        for code, value in changes:
            step_values[code] = value
        for code, value in step_values.items():
            if value == "1" and values.get(code) == "0":
                rising.add(code)

        # Reset release opens the window, unless a start time is given
        if reset_code in step_values and start_ps is None and released_at is None:
            level = step_values[reset_code]
            if (level == "1") == active_low and values.get(reset_code) == ("0" if active_low else "1"):
                released_at = step_time
        in_window = (step_time >= start_ps) if start_ps is not None else \
            (released_at is not None and step_time > released_at)

        if in_window:
            for clock, code in clock_codes.items():
                if code in rising:
                    cycles[clock] += 1
            for gate, pins in gate_codes.items():
                if pins["GCLK"] in rising:
                    open_edges[gate] += 1
                if clock_codes.get(gate_root[gate]) in rising and values.get(pins["ENA"]) == "1":
                    enable_high[gate] += 1
            if first_clock in rising:
                for key, code in control_codes.items():
                    if values.get(code) == "1":
                        control_high[key] += 1

        for code, value in step_values.items():
            if values.get(code) == value:
                continue
            values[code] = value
            if not in_window:
                continue
            for owner in owners[code]:
                if isinstance(owner, tuple):
                    continue
                clock_index = cycles[register_root[owner]]
                if last_counted.get(owner) != clock_index:
                    last_counted[owner] = clock_index
                    changed_cycles[owner] += 1

    if start_ps is None and released_at is None:
        raise TraceError(f"the reset {reset['port']} is never released in the trace")
    window_start = start_ps if start_ps is not None else released_at
    return {
        "cycles": dict(cycles),
        "changed": changed_cycles,
        "open": open_edges,
        "enable": enable_high,
        "control": control_high,
        "register_root": register_root,
        "gate_root": gate_root,
        "first_cycles": cycles.get(clocks[0], 0),
        "window_ns": (window_start / 1000, min(last_time, end_ps or last_time) / 1000),
    }


# =============================================================================
# Tables
# =============================================================================

def share(count, total):
    return count / total if total else 0.0


def write_tables(design, result, out_dir):
    cycles = result["cycles"]
    flops, register_count = design.flops_behind()
    rows = []
    for name, register in sorted(design.registers.items()):
        root = result["register_root"][name]
        changed = result["changed"].get(name, 0)
        change_share = share(changed, cycles.get(root, 0))
        rows.append((name, unit_of(name, 1), unit_of(name, 2), register.bits, register.clock, root,
                     changed, change_share, register.bits * change_share))

    with open(os.path.join(out_dir, "registers.tsv"), "w") as out:
        out.write("register\tunit\tblock\tbits\tclock\troot_clock\tchanged_cycles\tchange_share\tbits_x_share\n")
        for row in rows:
            out.write("\t".join([*map(str, row[:7]), f"{row[7]:.4f}", f"{row[8]:.2f}"]) + "\n")

    gate_rows = []
    for gate in sorted(design.gate_by_name()):
        root = result["gate_root"][gate]
        total = cycles.get(root, 0)
        gate_rows.append((gate, unit_of(gate + ".x", 1), design.gate_by_name()[gate].clock,
                          result["open"].get(gate, 0), share(result["open"].get(gate, 0), total),
                          share(result["enable"].get(gate, 0), total),
                          register_count.get(gate, 0), flops.get(gate, 0)))
    with open(os.path.join(out_dir, "gates.tsv"), "w") as out:
        out.write("gate\tunit\tclock\topen_cycles\topen_share\tenable_share\tregisters\tflops\n")
        for row in gate_rows:
            out.write("\t".join([*map(str, row[:4]), f"{row[4]:.4f}", f"{row[5]:.4f}", str(row[6]),
                                 str(row[7])]) + "\n")

    macro_rows = []
    for cell, (kind, controls) in sorted(design.macros.items()):
        for pin in controls:
            high = result["control"].get((cell, pin), 0)
            macro_rows.append((cell, unit_of(cell, 1), kind, pin, high, share(high, result["first_cycles"])))
    with open(os.path.join(out_dir, "macros.tsv"), "w") as out:
        out.write("macro\tunit\tcell\tpin\thigh_cycles\thigh_share\n")
        for row in macro_rows:
            out.write("\t".join([*map(str, row[:5]), f"{row[5]:.4f}"]) + "\n")

    # Units at the first and second level of the hierarchy
    with open(os.path.join(out_dir, "units.tsv"), "w") as out:
        out.write("depth\tunit\tregisters\tflops\tflops_ungated\tflops_gated\tgates\tchange_share\t"
                  "bit_changes_per_cycle\n")
        for depth, column in ((1, 1), (2, 2)):
            totals = defaultdict(lambda: [0, 0, 0, 0, 0, 0.0])
            for row in rows:
                entry = totals[row[column]]
                entry[0] += 1
                entry[1] += row[3]
                if row[4] == row[5]:
                    entry[2] += row[3]
                else:
                    entry[3] += row[3]
                entry[5] += row[8]
            for gate_row in gate_rows:
                totals[unit_of(gate_row[0] + ".x", depth)][4] += 1
            for unit, entry in sorted(totals.items()):
                out.write("\t".join([str(depth), unit, *map(str, entry[:5]),
                                     f"{share(entry[5], entry[1]):.4f}", f"{entry[5]:.1f}"]) + "\n")
    return rows, gate_rows, macro_rows


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description of the tree")
    parser.add_argument("--rtl-root", help="folder that holds the design's files (default: the description's)")
    parser.add_argument("--bench-root", default=".", help="folder of the bench, its cases and models")
    parser.add_argument("--run", type=int, default=1, help="bench run, counted from 1 (default: the first)")
    parser.add_argument("--from-ns", type=float, help="window start (default: the first reset release)")
    parser.add_argument("--to-ns", type=float, help="window end (default: the end of the run)")
    parser.add_argument("--out", required=True, help="folder of the trace and the tables")
    parser.add_argument("--top", type=int, default=30, help="registers printed, by bits times change share")
    arguments = parser.parse_args()

    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    for stale in ("registers.tsv", "gates.tsv", "macros.tsv", "units.tsv", "trace.vcd"):
        if os.path.exists(os.path.join(out_dir, stale)):
            os.remove(os.path.join(out_dir, stale))

    try:
        source = sources(arguments.design, arguments.rtl_root, arguments.bench_root)
        if not 1 <= arguments.run <= len(source["runs"]):
            raise RunError(f"run {arguments.run} is not among the {len(source['runs'])} runs")
        plusargs = source["runs"][arguments.run - 1]

        started = time.time()
        design = elaborate(source, out_dir)
        vcd_path = os.path.join(out_dir, "trace.vcd")
        dump = write_dump(source, design, out_dir, vcd_path)
        elaborated = time.time()
        log, passed, status = simulate(source, dump, plusargs, out_dir, name="run")
        simulated = time.time()
        if not passed:
            raise RunError(f"bench run '{plusargs}' did not pass (exit {status}), log in {log}")
        if not os.path.exists(vcd_path):
            raise RunError(f"the run wrote no trace, log in {log}")

        trace = Trace(vcd_path)
        result = measure(design, trace, source["scope"], source["clocks"], source["resets"][0],
                         arguments.from_ns, arguments.to_ns)
        trace.close()
        rows, gate_rows, macro_rows = write_tables(design, result, out_dir)
        analysed = time.time()
    except (RunError, NetlistError, TraceError, OSError) as error:
        print(f"activity: {error}")
        return 1

    clock = source["clocks"][0]
    bits = sum(row[3] for row in rows)
    print(f"activity: run '{plusargs}' on {source['rtl_root']}")
    print(f"activity: window {result['window_ns'][0]:.1f} to {result['window_ns'][1]:.1f} ns, "
          + ", ".join(f"{count} {name} cycles" for name, count in sorted(result["cycles"].items())))
    print(f"activity: {len(rows)} registers, {bits} flip-flops, {len(gate_rows)} clock gates, "
          f"{len(design.macros)} macros")
    if design.checker_bits:
        print(f"activity: {sum(design.checker_bits.values())} flip-flops of plain always blocks left out "
              f"({', '.join(sorted({name.split('.')[-1] for name in design.checker_bits}))})")
    for note in design.notes:
        print(f"activity: note: {note}")
    print(f"activity: elaboration {elaborated - started:.1f} s, simulation {simulated - elaborated:.1f} s, "
          f"analysis {analysed - simulated:.1f} s, trace {os.path.getsize(vcd_path) / 1e6:.0f} MB")
    print()
    print(f"{'register':60s} {'bits':>5s} {'share':>7s} {'bits x share':>12s}  clock")
    for row in sorted(rows, key=lambda row: -row[8])[:arguments.top]:
        print(f"{row[0]:60s} {row[3]:5d} {row[7]:7.4f} {row[8]:12.1f}  {row[4]}")
    print()
    print(f"{'gate':60s} {'open':>7s} {'flops':>6s}")
    for row in gate_rows:
        print(f"{row[0]:60s} {row[4]:7.4f} {row[7]:6d}")
    print()
    print(f"{'macro':60s} {'pin':>8s} {'high':>7s}")
    for row in macro_rows:
        print(f"{row[0]:60s} {row[3]:>8s} {row[5]:7.4f}")
    print(f"activity: tables in {out_dir} ({clock} is the first clock)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
