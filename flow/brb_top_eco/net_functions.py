#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# net_functions.py  Finds the nets that carry given register functions
# -----------------------------------------------------------------------------
"""Find the nets of a gate netlist that carry given functions of its registers.

Every flip-flop output, partition pin and input port is given random words,
the combinational cells are evaluated from their Liberty functions, and a net
matches a function when all of its words equal the function's. Each function
line of the ECO's gate file reads 'function NAME EXPRESSION', where the
expression uses register names for their values and !, &, | and parentheses.
"""

import argparse
import glob
import gzip
import random
import re
import sys
import zlib

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# =============================================================================
# Liberty
# =============================================================================

def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end():block_end(text, match.end())]
            sequential = re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body)
            pins = {}
            functions = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else ""
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", pin_body)
                if function and not sequential:
                    functions[pin.group(1)] = function.group(1)
            cells[match.group(1)] = (pins, functions)
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


# =============================================================================
# Netlist
# =============================================================================

def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", connections, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [plain(bit) for bit in value[1:-1].split(",")]
            elif value:
                pins[pin.group(1)] = plain(value)
        instances[plain(name)] = (cell, pins)
    assigns = {plain(left): plain(right) for left, right in
               re.findall(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", body)}
    return instances, assigns


class Evaluator:
    def __init__(self, instances, assigns, cells, seed):
        self.instances = instances
        self.assigns = assigns
        self.cells = cells
        self.seed = seed
        self.values = {}
        self.compiled = {}
        self.driver = {}
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                continue
            directions, functions = cells[cell]
            for pin, net in pins.items():
                if isinstance(net, str) and directions.get(pin) == "output":
                    self.driver[net] = (name, pin) if pin in functions else None

    def source(self, net):
        return random.Random(zlib.crc32(net.encode()) * 131 + self.seed).getrandbits(WIDTH)

    def inputs(self, net):
        if net in self.assigns:
            return [self.assigns[net]]
        if self.driver.get(net) is None:
            return []
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        directions = self.cells[cell][0]
        return [other for port, other in pins.items()
                if isinstance(other, str) and directions.get(port) != "output"]

    def compute(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.assigns:
            return self.values[self.assigns[net]]
        if self.driver.get(net) is None:
            return self.source(net)
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        directions, functions = self.cells[cell]
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(python_expression(functions[pin]), cell, "eval")
        inputs = {port: self.values[other] for port, other in pins.items()
                  if isinstance(other, str) and directions.get(port) != "output"}
        for port in re.findall(r"\b([A-Za-z_]\w*)\b", functions[pin]):
            inputs.setdefault(port, 0)
        return eval(self.compiled[key], {}, {"v": inputs}) & MASK

    def value(self, net):
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in self.values:
                continue
            if ready:
                self.values[current] = self.compute(current)
                continue
            stack.append((current, True))
            stack.extend((other, False) for other in self.inputs(current) if other not in self.values)
        return self.values[net]


# =============================================================================
# Search
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="a Liberty file or glob, once each")
    parser.add_argument("--gates", required=True, help="the ECO's gate file")
    parser.add_argument("--out", required=True, help="Tcl file of the matching nets")
    arguments = parser.parse_args()

    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not paths:
        sys.exit("net_functions: no Liberty file")
    cells = read_cells(paths)
    instances, assigns = read_netlist(arguments.netlist)

    functions = {}
    for line in open(arguments.gates):
        fields = line.split(None, 2)
        if fields and fields[0] == "function":
            if len(fields) < 3:
                sys.exit(f"net_functions: unparsed line: {line.strip()}")
            functions[fields[1]] = fields[2].strip()
    if not functions:
        sys.exit("net_functions: the gate file names no function")

    # Two seeds, so that a net matches on 2,048 random states
    matches = {name: None for name in functions}
    for seed in (1, 2):
        evaluator = Evaluator(instances, assigns, cells, seed)

        def register(name):
            for instance, (cell, pins) in instances.items():
                if (instance == name or instance.startswith(name + "$")) and "QN" in pins:
                    return ~evaluator.value(pins["QN"]) & MASK
            sys.exit(f"net_functions: no flip-flop of register {name}")

        targets = {}
        for name, expression in functions.items():
            registers = {}
            text = re.sub(r"[A-Za-z_][\w.\[\]]*",
                          lambda match: "r[%r]" % registers.setdefault(match.group(0), match.group(0)), expression)
            values = {register_name: register(register_name) for register_name in registers}
            text = text.replace("!", "~")
            targets[name] = eval(text, {}, {"r": values}) & MASK

        found = {name: [] for name in functions}
        for net in evaluator.driver:
            value = evaluator.value(net)
            for name, target in targets.items():
                if value == target:
                    found[name].append(net)
        for name in functions:
            nets = set(found[name])
            matches[name] = nets if matches[name] is None else matches[name] & nets

    with open(arguments.out, "w") as out:
        out.write("# Written by net_functions.py from the start netlist\n")
        for name in functions:
            if not matches[name]:
                sys.exit(f"net_functions: no net carries {name} = {functions[name]}")
            out.write("dict set eco_functions %s {%s}\n" % (name, " ".join(sorted(matches[name]))))
            print(f"net_functions: {name}: {len(matches[name])} nets ({', '.join(sorted(matches[name])[:4])})")


if __name__ == "__main__":
    main()
