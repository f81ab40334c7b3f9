# -----------------------------------------------------------------------------
# rtl_registers.py  Registers and clock gates of the elaborated RTL
# -----------------------------------------------------------------------------
"""Registers, their clocks and the clock gates of a flattened RTL netlist in
Yosys's JSON form, as the elaboration of the RTL without optimization gives it.

A register is one RTL signal whose bits are flip-flop outputs. Its clock is
traced back through buffers to a port of the top or to the output of a clock
gate cell (a cell with a GCLK output).
"""

import json
import os
import re
from collections import defaultdict, namedtuple

Register = namedtuple("Register", "name bits width clock source edge")
Gate = namedtuple("Gate", "name cell clock")

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
              "$aldff", "$aldffe", "$dffsr", "$dffsre"}
PASS_TYPES = {"$buf", "$pos"}
GATE_OUTPUT = "GCLK"


class NetlistError(Exception):
    pass


class Design:
    def __init__(self, path, root=None, clock_ports=("clk",)):
        data = json.load(open(path))
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise NetlistError(f"{path}: expected one top module, found {len(tops)}")
        self.top = tops[0]
        module = data["modules"][self.top]
        self.root = root
        self._lines = {}

        # Names of the top's ports by bit
        self.port_bits = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "input":
                for index, bit in enumerate(entry["bits"]):
                    self.port_bits[bit] = port if len(entry["bits"]) == 1 else f"{port}[{index}]"

        # Public names by bit
        self.names = {}
        bit_names = defaultdict(list)
        for name, entry in module["netnames"].items():
            if entry.get("hide_name"):
                continue
            self.names[name] = entry
            for offset, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    bit_names[bit].append((name, offset))

        # Drivers by bit
        self.drivers = {}
        for cell_name, cell in module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        self.drivers[bit] = (cell_name, cell, port, index)

        # Clock gates
        self.gate_cells = {name for name, cell in module["cells"].items()
                           if GATE_OUTPUT in cell.get("port_directions", {})
                           and not cell["type"].startswith("$")}
        self.gates = {}
        for cell_name, cell in module["cells"].items():
            if cell_name in self.gate_cells:
                clock_bit = cell["connections"]["CLK"][0]
                self.gates[cell_name] = Gate(gate_name(cell_name), cell_name, self.clock_of(clock_bit))

        # Macros and their one-bit control inputs, such as a chip enable
        self.macros = {}
        gate_names = {gate_name(name) for name in self.gate_cells}
        for cell_name, cell in module["cells"].items():
            if cell["type"].startswith("$") or cell_name in self.gate_cells:
                continue
            controls = []
            for pin, direction in sorted(cell.get("port_directions", {}).items()):
                bits = cell["connections"][pin]
                if direction != "input" or len(bits) != 1:
                    continue
                driver = self.clock_of(bits[0])
                if driver in clock_ports or driver in gate_names:
                    continue
                controls.append(pin)
            self.macros[cell_name] = (cell["type"], controls)

        # Flip-flops by register. Flip-flops of plain always blocks are the
        # checks' own state and never reach the netlist.
        self.checker_bits = defaultdict(int)
        self.notes = []
        groups = defaultdict(lambda: {"offsets": set(), "clocks": set(), "sources": set(), "edges": set()})
        for cell_name, cell in module["cells"].items():
            if cell["type"] not in FLOP_TYPES:
                continue
            source = cell.get("attributes", {}).get("src", "")
            outputs = cell["connections"]["Q"]
            if not self._in_always_ff(source):
                for bit in outputs:
                    for name, _ in bit_names.get(bit, [("?", 0)]):
                        self.checker_bits[name] += 1
                continue
            clock = self.clock_of(cell["connections"]["CLK"][0])
            edge = "rise" if int(cell["parameters"].get("CLK_POLARITY", "1"), 2) else "fall"
            for bit in outputs:
                candidates = bit_names.get(bit)
                if not candidates:
                    raise NetlistError(f"flip-flop {cell_name} ({source}) drives a bit with no name")
                # A bit with several names is taken by the deepest
                name, offset = sorted(candidates, key=lambda item: (-item[0].count("."), item[0]))[0]
                group = groups[name]
                group["offsets"].add(offset)
                group["clocks"].add(clock)
                group["sources"].add(source.split(":")[0] + ":" + source.split(":")[1].split(".")[0]
                                     if ":" in source else source)
                group["edges"].add(edge)

        self.registers = {}
        for name, group in sorted(groups.items()):
            if len(group["clocks"]) != 1:
                self.notes.append(f"{name}: bits on several clocks {sorted(group['clocks'])}")
            if len(group["edges"]) != 1:
                self.notes.append(f"{name}: bits on both clock edges")
            width = len(self.names[name]["bits"])
            self.registers[name] = Register(name, len(group["offsets"]), width,
                                            sorted(group["clocks"])[0], ",".join(sorted(group["sources"])),
                                            sorted(group["edges"])[0])

    # =========================================================================
    # Clock tracing
    # =========================================================================

    def clock_of(self, bit):
        """The top port or clock gate that drives a clock bit, through buffers."""
        for _ in range(10000):
            if not isinstance(bit, int):
                return f"constant {bit}"
            if bit in self.port_bits:
                return self.port_bits[bit]
            driver = self.drivers.get(bit)
            if driver is None:
                return "undriven"
            cell_name, cell, port, index = driver
            if cell["type"] in PASS_TYPES:
                bit = cell["connections"]["A"][index]
                continue
            if port == GATE_OUTPUT and cell_name in self.gate_cells:
                return gate_name(cell_name)
            return f"logic {cell['type']} {cell_name}"
        raise NetlistError("clock trace does not end")

    # =========================================================================
    # Source lines
    # =========================================================================

    def _in_always_ff(self, source):
        match = re.match(r"(.+?):(\d+)", source)
        if not match:
            raise NetlistError(f"flip-flop without a source line: '{source}'")
        path = match.group(1)
        if self.root and not os.path.isabs(path):
            path = os.path.join(self.root, path)
        if path not in self._lines:
            try:
                self._lines[path] = open(path).read().split("\n")
            except OSError as error:
                raise NetlistError(f"cannot read the source of a flip-flop: {error}")
        line = self._lines[path][int(match.group(2)) - 1].strip()
        return line.startswith("always_ff")

    # =========================================================================
    # Queries
    # =========================================================================

    def flops_behind(self):
        count = defaultdict(int)
        registers = defaultdict(int)
        for register in self.registers.values():
            count[register.clock] += register.bits
            registers[register.clock] += 1
        return count, registers

    def gate_by_name(self):
        return {gate.name: gate for gate in self.gates.values()}


def gate_name(cell_name):
    """A gate is named by its wrapper instance, where the cell has one."""
    return cell_name[:-len(".u_icg")] if cell_name.endswith(".u_icg") else cell_name


def unit_of(name, depth=1):
    """The instance path of a register down to the given depth, or the top."""
    parts = name.split(".")
    instances = parts[:-1]
    if not instances:
        return "top"
    # Generate scopes are kept with the instance inside them
    path = []
    for part in instances:
        path.append(part)
        if len([p for p in path if not p.startswith("g_") and not p.startswith("genblk")]) >= depth:
            break
    return ".".join(path)


# =============================================================================
# Dump module
# =============================================================================

def dump_module(design, module_name, scope, vcd_path, signals=(), registers=None, gates=True):
    """A module that traces the registers, the clock gates' pins and the named
    top signals, to be simulated beside the testbench as a second top."""
    lines = [f"module {module_name};", "", "  initial begin",
             f"    $dumpfile(\"{vcd_path}\");"]
    for signal in signals:
        lines.append(f"    $dumpvars(0, {scope}.{signal});")
    for cell in sorted(design.gates) if gates else []:
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            lines.append(f"    $dumpvars(0, {scope}.{cell}.{pin});")
    for cell, (_, controls) in sorted(design.macros.items()) if gates else []:
        for pin in controls:
            lines.append(f"    $dumpvars(0, {scope}.{cell}.{pin});")
    for name in sorted(design.registers if registers is None else registers):
        lines.append(f"    $dumpvars(0, {scope}.{name});")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def trace_variables(trace, scope, name):
    """The variables of a trace that hold one RTL signal: the signal itself,
    or the elements of an unpacked array."""
    parent, _, leaf = (scope + "." + name).rpartition(".")
    found = []
    for variable in trace.variables:
        if variable.scope != parent:
            continue
        if variable.name == leaf or (variable.name.startswith(leaf + "[")):
            found.append(variable)
    # A trace may list a variable twice under one code
    unique = {}
    for variable in found:
        unique.setdefault(variable.name, variable)
    return list(unique.values())
