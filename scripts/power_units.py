#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_units.py  Instance power of a level summed by unit and group
# -----------------------------------------------------------------------------
"""Sum the power of every instance of a level by unit of the specification's
unit table and by group (clock, sequential, combinational, macro), and check
the groups against the totals of the report that gave the instance powers.

Flip-flops, macros and clock gates are assigned by their names. Cells that
synthesis or the layout named without a hierarchy are assigned to the unit of
the nearest endpoint that their output reaches (flip-flop, macro, clock gate
or output port). The clock tree (buffers and inverters on the clock nets and
the clock gates) is listed apart. Exit 0 if the groups add up to the report's
totals, 1 if one does not, and 2 if an input cannot be read."""

import argparse
import csv
import glob
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

GROUPS = ("clock", "sequential", "combinational", "macro")
COMPONENTS = ("internal", "switching", "leakage", "total")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")
SPARE = re.compile(r"^spare_\d+_")
PSEUDO_ROWS = ("unassigned", "spare cells", "physical cells", "clock gates", "clock tree buffers")


class InputError(Exception):
    pass


# =============================================================================
# Cell library
# =============================================================================

def read_lef_pins(paths):
    """Pin directions and the class of every macro in the LEF files."""
    pins = defaultdict(dict)
    classes = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "CLASS" and macro and pin is None:
                classes[macro] = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                # Bus pins are listed bit by bit
                pins[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins, classes


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, module):
        self.instances = {}
        self.ports = {}
        tokens = tokens_of(path)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module" and clean(tokens[position + 1]) == module:
                found = True
                position = self._read_module(tokens, position + 2)
                break
            position += 1
        if not found:
            raise InputError(f"{path} holds no module {module}")

    def _bits(self, tokens, position, stop):
        """Net bits of one connection, as names with their index."""
        bits = []
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            if depth == 0 and token in stop:
                return bits, position
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            elif token in (",",):
                pass
            elif token == "[":
                index = tokens[position + 1]
                if tokens[position + 2] == ":":
                    high, low = int(index), int(tokens[position + 3])
                    base = bits.pop()
                    step = -1 if high >= low else 1
                    bits.extend(f"{base}[{i}]" for i in range(high, low + step, step))
                    position += 4
                else:
                    bits[-1] = f"{bits[-1]}[{index}]"
                    position += 2
            elif token not in ("(", ")"):
                bits.append(clean(token) if not re.match(r"\d+'", token) else "const")
            position += 1
        return bits, position

    def _read_module(self, tokens, position):
        widths = {}
        while position < len(tokens) and tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                kind = token
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = clean(tokens[position])
                        if kind != "wire":
                            self.ports[name] = kind
                        widths[name] = width
                    position += 1
            elif token == "assign":
                left, position = self._bits(tokens, position + 1, ("=",))
                right, position = self._bits(tokens, position + 1, (";",))
                self.instances[f"assign {len(self.instances)}"] = ("assign", {"A": right, "Y": left})
            elif re.match(r"[A-Za-z_]", token) and position + 2 < len(tokens) and tokens[position + 2] == "(":
                master, name = token, clean(tokens[position + 1])
                position += 3
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        bits, position = self._bits(tokens, position + 3, (")",))
                        connections[pin] = bits
                        position += 1
                    else:
                        position += 1
                position += 1
                self.instances[name] = (master, connections)
            position += 1
        self.widths = widths
        return position


# =============================================================================
# Classification
# =============================================================================

def unit_table(spec_path, level):
    """Instance prefixes of the specification's table that holds a row of the
    level's own module, longest first, and the name of that row."""
    lines = open(spec_path).read().split("\n")
    rows = []
    table = []
    for line in lines + [""]:
        if re.match(r"^=+(\s+=+)+\s*$", line):
            table.append(None)
            continue
        if table and line.strip():
            table.append(line)
            continue
        if table:
            names = [re.match(r"``([^`]+)``", row).group(1) for row in table
                     if row and re.match(r"``([^`]+)``", row)]
            header = next((row for row in table if row), "")
            if header.split() and header.split()[0] == "Instance" and level in names:
                rows = names
                break
            table = []
    if not rows:
        return None, None
    return [name for name in rows if name != level], level


def unit_of(name, units, own):
    for unit in sorted(units, key=lambda unit: -len(unit)):
        if name == unit or name.startswith(unit + "."):
            return unit
    return own


def classify(netlist, lef_pins, lef_classes, clocks, units, own):
    kinds = {}
    for name, (master, connections) in netlist.instances.items():
        if master == "assign":
            continue
        if SPARE.match(name):
            kinds[name] = "spare"
        elif not connections:
            kinds[name] = "physical"
        elif lef_classes.get(master) == "BLOCK":
            kinds[name] = "macro"
        elif CLOCK_GATE.match(master):
            kinds[name] = "clock gate"
        elif SEQUENTIAL.match(master):
            kinds[name] = "sequential"
        else:
            kinds[name] = "combinational"

    # Nets: driver and loads
    drivers = {}
    loads = defaultdict(list)
    for name, (master, connections) in netlist.instances.items():
        if master == "assign":
            for source, target in zip(connections["A"], connections["Y"]):
                drivers[target] = (name, "Y")
                loads[source].append((name, "A"))
            continue
        directions = lef_pins.get(master)
        if directions is None:
            raise InputError(f"no LEF pins of {master} ({name})")
        for pin, bits in connections.items():
            direction = directions.get(pin)
            if direction is None:
                raise InputError(f"{master} has no pin {pin} in the LEF")
            for bit in bits:
                if direction == "OUTPUT":
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))

    def output_bits(name):
        master, connections = netlist.instances[name]
        if master == "assign":
            return connections["Y"]
        return [bit for pin, bits in connections.items() if lef_pins[master][pin] == "OUTPUT" for bit in bits]

    def input_bits(name):
        master, connections = netlist.instances[name]
        if master == "assign":
            return connections["A"]
        return [bit for pin, bits in connections.items() if lef_pins[master][pin] != "OUTPUT" for bit in bits]

    # Clock tree: repeaters and gates reached from the clock ports
    clock_tree = set()
    pending = deque(clock for clock in clocks if clock in netlist.ports)
    seen = set(pending)
    while pending:
        bit = pending.popleft()
        for name, pin in loads.get(bit, []):
            master = netlist.instances[name][0]
            passes = master == "assign" or (kinds.get(name) == "combinational" and REPEATER.match(master)) or \
                (kinds.get(name) == "clock gate" and pin == "CLK")
            if not passes:
                continue
            if name != "assign" and master != "assign":
                clock_tree.add(name)
            for out in output_bits(name):
                if out not in seen:
                    seen.add(out)
                    pending.append(out)

    # Units: named elements first, then the nearest endpoint backwards
    unit = {}
    queue = deque()
    for name, kind in sorted(kinds.items()):
        if kind == "spare":
            unit[name] = "spare cells"
        elif kind in ("macro", "sequential", "clock gate"):
            unit[name] = unit_of(name, units, own)
            queue.append(name)
        elif "." in name:
            unit[name] = unit_of(name, units, own)
            queue.append(name)
    for port, direction in sorted(netlist.ports.items()):
        if direction == "output":
            width = netlist.widths.get(port)
            bits = [port] if width is None else \
                [f"{port}[{i}]" for i in range(min(width), max(width) + 1)]
            for bit in bits:
                driver = drivers.get(bit)
                if driver and driver[0] not in unit and kinds.get(driver[0]) == "combinational":
                    unit[driver[0]] = own
                    queue.append(driver[0])
                elif driver and netlist.instances[driver[0]][0] == "assign" and driver[0] not in unit:
                    unit[driver[0]] = own
                    queue.append(driver[0])
    while queue:
        name = queue.popleft()
        for bit in input_bits(name):
            driver = drivers.get(bit)
            if driver is None:
                continue
            source = driver[0]
            if source in unit:
                continue
            if netlist.instances[source][0] == "assign" or kinds.get(source) == "combinational":
                unit[source] = unit[name]
                queue.append(source)
    return kinds, clock_tree, unit


# =============================================================================
# Power tables
# =============================================================================

def read_instance_power(path):
    """Instance powers in mW, from the estimate's JSON or a TSV whose header
    names the instance and the internal, switching, leakage and total power,
    each with its unit (W or mW)."""
    powers = {}
    if path.endswith(".json"):
        for entry in json.load(open(path)):
            powers[entry["name"].replace("\\", "")] = {key: float(entry[key]) * 1e3 for key in COMPONENTS}
        return powers
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        lowered = [column.lower() for column in header]
        name_column = next((i for i, column in enumerate(lowered) if column in ("instance", "name", "inst")), None)
        if name_column is None:
            raise InputError(f"{path}: no instance column in {header}")
        columns = {}
        for key in COMPONENTS:
            matches = [i for i, column in enumerate(lowered) if column.startswith(key)]
            if len(matches) != 1:
                raise InputError(f"{path}: no single column for {key} power in {header}")
            column = lowered[matches[0]]
            scale = 1.0 if column.endswith("mw") else 1e3 if column.endswith("_w") or column == key else None
            if scale is None:
                raise InputError(f"{path}: unit of column '{header[matches[0]]}' not known")
            columns[key] = (matches[0], scale)
        for row in reader:
            if not row or row[0].startswith("#"):
                continue
            try:
                powers[row[name_column].replace("\\", "")] = {key: float(row[index]) * scale
                                                    for key, (index, scale) in columns.items()}
            except (ValueError, IndexError):
                raise InputError(f"{path}: unparsed row {row}")
    return powers


def read_totals(path):
    """Group and component totals in mW from sign-off's report.json or the
    estimate's group JSON."""
    data = json.load(open(path))
    totals = {}
    if "figures" in data:
        figures = data["figures"]
        for key in GROUPS + ("pad",):
            if f"{key}_power_mw" in figures:
                totals[key] = float(figures[f"{key}_power_mw"])
        for key in ("internal", "switching", "leakage"):
            if f"{key}_power_mw" in figures:
                totals[key] = float(figures[f"{key}_power_mw"])
        if "power_mw" in figures:
            totals["total"] = float(figures["power_mw"])
        return totals
    names = {"Clock": "clock", "Sequential": "sequential", "Combinational": "combinational",
             "Macro": "macro", "Pad": "pad"}
    for name, key in names.items():
        if name in data:
            totals[key] = float(data[name]["total"]) * 1e3
    if "Total" in data:
        for key in ("internal", "switching", "leakage"):
            totals[key] = float(data["Total"][key]) * 1e3
        totals["total"] = float(data["Total"]["total"]) * 1e3
    return totals


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="instance powers (TSV or the estimate's JSON)")
    parser.add_argument("--totals", required=True, help="the report's totals (report.json or groups JSON)")
    parser.add_argument("--netlist", required=True, help="the level's netlist of the same layout")
    parser.add_argument("--level", required=True, help="the level's module")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (glob) for pin directions")
    parser.add_argument("--clock", action="append", default=[], help="clock ports (default: clk)")
    parser.add_argument("--macro-added", action="append", default=[],
                        help="MASTER=MW added to each instance of a macro, as the report adds it")
    parser.add_argument("--limits", help="sign-off limits file whose [power] macro_mw gives the added power")
    parser.add_argument("--add-to-totals", action="store_true",
                        help="the report's totals lack the added macro power, so it is added to them too")
    parser.add_argument("--tolerance", type=float, default=0.001, help="share of the total a group may be off")
    parser.add_argument("--compare", help="another run's report.json, whose groups are printed beside these")
    parser.add_argument("--label", default="", help="run that made the powers, for the table's caption")
    parser.add_argument("--out", required=True, help="stem of the TSV and RST outputs")
    arguments = parser.parse_args()

    try:
        lef_files = sorted({path for pattern in arguments.lef for path in glob.glob(pattern)})
        if not lef_files:
            raise InputError("no LEF files")
        lef_pins, lef_classes = read_lef_pins(lef_files)
        netlist = Netlist(arguments.netlist, arguments.level)
        units, own = unit_table(arguments.spec, arguments.level)
        source = "the specification's unit table"
        if units is None:
            own = arguments.level
            units = sorted({name.split(".")[0] for name in netlist.instances if "." in name and
                            not SPARE.match(name)})
            source = "the first level of instance names (no unit table in the specification)"
        kinds, clock_tree, unit = classify(netlist, lef_pins, lef_classes, arguments.clock or ["clk"], units, own)
        powers = read_instance_power(arguments.instances)
        totals = read_totals(arguments.totals)
        added = {}
        if arguments.limits:
            with open(arguments.limits, "rb") as handle:
                added.update({master: float(value) for master, value in
                              tomllib.load(handle).get("power", {}).get("macro_mw", {}).items()})
        for item in arguments.macro_added:
            master, _, value = item.partition("=")
            added[master] = float(value)
    except (InputError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power-units: {error}")
        return 2

    if arguments.add_to_totals:
        extra = sum(added.get(netlist.instances[name][0], 0.0) for name, kind in kinds.items() if kind == "macro")
        for key in ("macro", "total"):
            if key in totals:
                totals[key] += extra

    # Sums
    unit_sums = defaultdict(lambda: defaultdict(float))
    group_sums = defaultdict(lambda: defaultdict(float))
    missing = [name for name in kinds if name not in powers]
    # Physical cells (taps, fill) are in the power table and not in a netlist
    # written for simulation; they may draw nothing
    unknown = [name for name in powers if name not in kinds and powers[name]["total"] != 0.0]
    for name, kind in kinds.items():
        power = dict(powers.get(name, {key: 0.0 for key in COMPONENTS}))
        master = netlist.instances[name][0]
        # Sign-off counts the added macro power in the total and the macro
        # group, and not in the internal power
        if master in added:
            power["total"] += added[master]
        if name in clock_tree or kind == "clock gate":
            group = "clock"
            row = "clock gates" if kind == "clock gate" else "clock tree buffers"
        elif kind == "macro":
            group, row = "macro", unit.get(name, own)
        elif kind == "sequential":
            group, row = "sequential", unit.get(name, own)
        elif kind == "physical":
            group, row = "combinational", "physical cells"
        elif kind == "spare":
            group, row = ("sequential" if SEQUENTIAL.match(master) else
                          "clock" if CLOCK_GATE.match(master) else "combinational"), "spare cells"
        else:
            group, row = "combinational", unit.get(name, "unassigned")
        for key in COMPONENTS:
            unit_sums[row][key] += power[key]
            group_sums[group][key] += power[key]
        unit_sums[row][group] += power["total"]
        unit_sums[row]["cells"] += 1

    # Check against the report
    grand = sum(group_sums[group]["total"] for group in GROUPS)
    limit = max(arguments.tolerance * totals.get("total", grand), 0.001)
    checks = []
    for key in GROUPS:
        if key in totals:
            checks.append((key, group_sums[key]["total"], totals[key]))
    for key in ("internal", "switching", "leakage", "total"):
        if key in totals:
            checks.append((key, sum(group_sums[group][key] for group in GROUPS), totals[key]))
    if not checks:
        print("power-units: the report gives no totals to check against")
        return 2

    order = [u for u in units if u in unit_sums] + \
        [row for row in (own,) + PSEUDO_ROWS if row in unit_sums]
    with open(arguments.out + ".tsv", "w") as out:
        out.write("unit\tcells\tsequential_mw\tcombinational_mw\tmacro_mw\tclock_mw\tinternal_mw\t"
                  "switching_mw\tleakage_mw\ttotal_mw\tshare\n")
        for row in order:
            sums = unit_sums[row]
            out.write("\t".join([row, str(int(sums["cells"]))] +
                                [f"{sums[key]:.4f}" for key in ("sequential", "combinational", "macro", "clock")] +
                                [f"{sums[key]:.4f}" for key in COMPONENTS] + [f"{sums['total'] / grand:.4f}"]) + "\n")
        for key, measured, reported in checks:
            out.write(f"# {key}\t{measured:.4f}\t{reported:.4f}\n")

    # Table fragment for the documents
    caption = f"The power of ``{arguments.level}`` by unit" + (f" ({arguments.label})" if arguments.label else "") + \
        " is listed below in mW. The clock tree and the clock gates are listed apart from the units."
    header = ("Unit", "Cells", "Sequential", "Combinational", "Macro", "Clock", "Total", "Share")
    table = []
    for row in order:
        sums = unit_sums[row]
        name = row[0].upper() + row[1:] if row in PSEUDO_ROWS else f"``{row}``"
        table.append((name, f"{int(sums['cells']):,}", f"{sums['sequential']:.2f}", f"{sums['combinational']:.2f}",
                      f"{sums['macro']:.2f}", f"{sums['clock']:.2f}", f"{sums['total']:.2f}",
                      f"{100 * sums['total'] / grand:.1f}%"))
    table.append(("Total", f"{int(sum(unit_sums[r]['cells'] for r in order)):,}",
                  *[f"{group_sums[g]['total']:.2f}" for g in ("sequential", "combinational", "macro", "clock")],
                  f"{grand:.2f}", "100.0%"))
    widths = [max(len(header[i]), *(len(line[i]) for line in table)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [caption, "", rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for line in table[:-1]:
        lines.append("  ".join(line[0].ljust(widths[0]) if i == 0 else line[i].rjust(widths[i])
                               for i in range(len(header))))
    lines.append("  ".join(table[-1][0].ljust(widths[0]) if i == 0 else table[-1][i].rjust(widths[i])
                           for i in range(len(header))))
    lines.append(rule)
    with open(arguments.out + ".rst", "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"power-units: units from {source}")
    print(f"power-units: {len(kinds)} instances, {len(clock_tree)} in the clock tree, "
          f"{sum(1 for k in kinds.values() if k == 'clock gate')} clock gates, "
          f"{sum(1 for n, k in kinds.items() if k == 'combinational' and n not in unit)} cells unassigned")
    if missing:
        print(f"power-units: {len(missing)} instances of the netlist have no power, such as {missing[0]}")
    if unknown:
        print(f"power-units: {len(unknown)} powers name no instance of the netlist, such as {unknown[0]}")
    print("\n".join(lines[2:]))
    failed = False
    for key, measured, reported in checks:
        verdict = "ok" if abs(measured - reported) <= limit else "DIFFERS"
        failed |= verdict != "ok"
        print(f"power-units: {key:14s} summed {measured:10.4f} mW, reported {reported:10.4f} mW  {verdict}")
    if missing or unknown:
        failed = True
    if arguments.compare:
        try:
            other = read_totals(arguments.compare)
        except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            print(f"power-units: {error}")
            return 2
        print(f"power-units: against {arguments.compare}")
        for key in GROUPS + ("internal", "switching", "leakage", "total"):
            if key not in other:
                continue
            here = group_sums[key]["total"] if key in GROUPS else \
                sum(group_sums[group][key] for group in GROUPS)
            difference = here - other[key]
            relative = f"{100 * difference / other[key]:+7.1f}%" if other[key] else "      -"
            print(f"power-units: {key:14s} {here:10.4f} mW here, {other[key]:10.4f} mW there, "
                  f"{difference:+9.4f} mW {relative}")
    print("POWER UNITS " + ("FAIL: the sums do not match the report" if failed else "PASS: the sums match the report"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
