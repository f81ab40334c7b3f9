# -----------------------------------------------------------------------------
# register_trace.py  Register list and register trace of one RTL tree
# -----------------------------------------------------------------------------
"""Sources, elaboration and one traced bench run of an RTL tree.

The design's files are taken from a design description and looked up under
an RTL root, which may be another checkout or a patched copy. The bench, its
case files and the macro and cell models come from the bench root, where the
simulator also runs, so that two trees see the same stimulus.
"""

import glob
import json
import os
import subprocess

from rtl_registers import Design, dump_module

DUMP_MODULE = "register_dump"


class RunError(Exception):
    pass


# =============================================================================
# Sources
# =============================================================================

def sources(design_path, rtl_root=None, bench_root=None, files_from=None):
    """The design's files come from files_from, another tree's description,
    where it is given; the bench, its runs and the clocks always come from
    design_path."""
    design_path = os.path.abspath(design_path)
    design = json.load(open(design_path))
    listing = json.load(open(files_from)) if files_from else design
    rtl_root = os.path.abspath(rtl_root or os.path.dirname(design_path))
    bench_root = os.path.abspath(bench_root or os.path.dirname(design_path))

    def located(root, path):
        full = path if os.path.isabs(path) else os.path.join(root, path)
        if not os.path.isfile(full):
            raise RunError(f"no file {full}")
        return full

    bench = design["bench"]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + list(design.get("more_resets") or [])
    models = sorted(glob.glob(os.path.join(bench_root, "sim", "*.v")))
    if not models:
        raise RunError(f"no models in {bench_root}/sim")
    return {
        "top": design["top"],
        "bench_top": bench["top"],
        "scope": f"{bench['top']}.dut",
        "rtl": [located(rtl_root, path) for path in listing["files"]],
        "include": [os.path.join(rtl_root, path) for path in listing.get("inc") or []],
        "defines": list(listing.get("defines") or []),
        "bench": [located(bench_root, path) for path in bench["files"]],
        "models": models,
        "runs": list(bench["plusargs"]),
        "period_ns": design["clocks"][0]["period_ns"],
        "clocks": clocks,
        "resets": resets,
        "rtl_root": rtl_root,
        "bench_root": bench_root,
    }


# =============================================================================
# Elaboration
# =============================================================================

def elaborate(source, out_dir):
    """Flatten the RTL without optimization and write it as JSON. The macros
    and the kit's cells are read as black boxes from their models."""
    os.makedirs(out_dir, exist_ok=True)
    file_list = os.path.join(out_dir, "rtl.f")
    with open(file_list, "w") as out:
        for path in source["include"]:
            out.write(f"+incdir+{path}\n")
        for define in source["defines"]:
            out.write(f"+define+{define}\n")
        out.write("\n".join(source["rtl"]) + "\n")
    netlist = os.path.join(out_dir, "registers.json")
    log = os.path.join(out_dir, "elaborate.log")
    script = (f"read_verilog -sv -lib {' '.join(source['models'])}; "
              f"read_slang --top {source['top']} -f {file_list} --no-implicit-memories --ignore-assertions; "
              f"write_json {netlist}")
    if os.path.exists(netlist):
        os.remove(netlist)
    status = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=source["rtl_root"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=900).returncode
    if status != 0 or not os.path.exists(netlist):
        raise RunError(f"elaboration of {source['rtl_root']} failed, log in {log}")
    return Design(netlist, root=source["rtl_root"], clock_ports=source["clocks"])


# =============================================================================
# Traced run
# =============================================================================

def write_dump(source, design, out_dir, vcd_path, registers=None, gates=True, name=DUMP_MODULE):
    """The trace module: clocks and resets, the gates' pins and the registers
    (every one, unless a list is given)."""
    signals = source["clocks"] + [reset["port"] for reset in source["resets"]]
    path = os.path.join(out_dir, f"{name}.sv")
    with open(path, "w") as out:
        out.write(dump_module(design, DUMP_MODULE, source["scope"], vcd_path, signals, registers, gates))
    return path


def simulate(source, dump_path, plusargs, out_dir, name="run", timeout=1200, simulator_variable="SIMULATE_TRACE"):
    """One bench run with the trace module; returns the log's path and whether
    the bench passed."""
    simulator = os.environ.get(simulator_variable)
    if not simulator or not os.access(simulator, os.X_OK):
        raise RunError(f"{simulator_variable} does not name the simulator wrapper")
    file_list = os.path.join(out_dir, f"{name}.f")
    with open(file_list, "w") as out:
        for path in source["include"]:
            out.write(f"+incdir+{path}\n")
        for define in source["defines"]:
            out.write(f"+define+{define}\n")
        out.write("\n".join(source["rtl"] + source["models"] + source["bench"] + [dump_path]) + "\n")
    log = os.path.join(out_dir, f"{name}.log")
    command = [simulator, file_list, source["bench_top"], DUMP_MODULE] + plusargs.split() + \
              [f"+period_ns={source['period_ns']}"]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=source["bench_root"], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise RunError(f"run '{plusargs}' timed out after {timeout} s, log in {log}")
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and \
        not any(line.startswith("BENCH FAIL") for line in lines)
    return log, passed, status
