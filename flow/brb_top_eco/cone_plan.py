#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cone_plan.py  Changed fan-in cones of a functional ECO
# -----------------------------------------------------------------------------
"""Compare two synthesized netlists of one design and write the cones to copy.

Every input pin of a flip-flop, clock gate or hardened block, and every output
port, is an endpoint. Its fan-in cone is hashed through the combinational
cells down to flip-flop, block and port pins, which keep their names from one
synthesis to the next. An endpoint whose hash differs, or that only the new
netlist has, is changed, and the union of the changed cones is written as a
Tcl plan for the layout database.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?\s*$")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def fail(message):
    print(f"cone_plan: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Libraries
# =============================================================================

def read_directions(lef_files):
    """Pin directions and bus widths of every LEF macro."""
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_functions(liberty_files):
    """Output pin functions of every Liberty cell, as Liberty writes them."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", words)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", words)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


class Expression:
    """A Liberty function, evaluated bitwise on integers."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|'])")

    def __init__(self, text):
        self.tokens = self.TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            fail(f"unparsed function {text}")

    def evaluate(self, values, mask):
        self.position = 0
        self.values = values
        self.mask = mask
        result = self.sum()
        if self.position != len(self.tokens):
            fail(f"unparsed function {' '.join(self.tokens)}")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def sum(self):
        result = self.product()
        while self.peek() in ("+", "|", "^"):
            operator = self.tokens[self.position]
            self.position += 1
            right = self.product()
            result = result ^ right if operator == "^" else result | right
        return result

    def product(self):
        result = self.factor()
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            result &= self.factor()
        return result

    def factor(self):
        token = self.tokens[self.position]
        self.position += 1
        if token == "!":
            return self.mask ^ self.factor()
        if token == "(":
            result = self.sum()
            self.position += 1
        elif token in ("0", "1"):
            result = self.mask if token == "1" else 0
        else:
            result = self.values[token]
        while self.peek() == "'":
            self.position += 1
            result ^= self.mask
        return result


def direction(directions, master, pin):
    pins = directions[master]
    return pins.get(pin, pins.get(pin.split("[")[0]))


def is_boundary(master, pins):
    """Flip-flops, latches, clock gates and blocks end a cone."""
    return "CLK" in pins or not master.endswith(("_R", "_L", "_SL", "_SRAM"))


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        self.read(path, directions)

    def read(self, path, directions):
        text = open(path).read()
        statements = text.split(";")
        for statement in statements:
            self.read_statement(statement, directions)

    def read_statement(self, statement, directions):
        lines = statement.strip().splitlines()
        if not lines:
            return
        declaration = PORT_DECLARATION.match(lines[0] + ";")
        if declaration:
            kind, _, high, low, name = declaration.groups()
            bits = [name] if high is None else \
                [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
            return
        header = INSTANCE.match(lines[0])
        if not header or header.group(1) in ("module", "wire", "input", "output"):
            if lines[0].lstrip().startswith("assign"):
                fail(f"assignments are not handled: {lines[0].strip()}")
            return
        master, name = header.groups()
        if master not in directions:
            fail(f"no LEF macro {master} for {name}")
        pins = {}
        for line in lines[1:]:
            if line.strip() in (")", ""):
                continue
            connection = CONNECTION.match(line)
            if not connection:
                fail(f"unparsed line in {name}: {line.strip()}")
            pin, expression = connection.groups()
            nets = [match.group(0) for match in NET.finditer(expression)]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                # A bus pin's bits, most significant first
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        name = name[1:] if name.startswith("\\") else name
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            pin_direction = direction(directions, master, pin)
            if pin_direction is None:
                fail(f"{master} has no pin {pin}")
            if pin_direction == "OUTPUT":
                if net in self.driver:
                    fail(f"net {net} has two drivers")
                self.driver[net] = (name, pin)


def clean(net):
    return net[1:] if net.startswith("\\") else net


# =============================================================================
# Cones
# =============================================================================

class Cones:
    """Structural hash of each net's fan-in cone."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}

    def leaf(self, net):
        if net in self.netlist.inputs:
            return ("port", clean(net))
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return ("constant", net)
        if net not in self.netlist.driver:
            fail(f"net {net} has no driver")
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        if is_boundary(master, pins):
            return ("pin", name, pin)
        return None

    def hash(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf:
                self.memo[top] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = sorted((pin, pin_net) for pin, pin_net in pins.items()
                            if direction(self.directions, master, pin) == "INPUT")
            pending = [pin_net for _, pin_net in inputs if pin_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            signature = repr((master, out_pin, [(pin, self.memo[pin_net]) for pin, pin_net in inputs]))
            self.memo[top] = hashlib.sha1(signature.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def leaves(self, net):
        """Leaves of a net's cone."""
        found, stack, seen = set(), [net], set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            leaf = self.leaf(top)
            if leaf:
                found.add(leaf)
                continue
            name, _ = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            stack.extend(pin_net for pin, pin_net in pins.items()
                         if direction(self.directions, master, pin) == "INPUT")
        return found

    def simulate(self, net, functions, vectors):
        """Values of a net on random leaf values, seeded by each leaf's name."""
        mask = (1 << vectors) - 1
        values = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf:
                values[top] = random.Random(repr(leaf)).getrandbits(vectors)
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = {pin: pin_net for pin, pin_net in pins.items()
                      if direction(self.directions, master, pin) == "INPUT"}
            pending = [pin_net for pin_net in inputs.values() if pin_net not in values]
            if pending:
                stack.extend(pending)
                continue
            function = functions.get(master, {}).get(out_pin)
            if function is None:
                return None
            values[top] = Expression(function).evaluate(
                {pin: values[pin_net] for pin, pin_net in inputs.items()}, mask)
            stack.pop()
        return values[net]

    def cells(self, net, found):
        """Combinational cells of a net's cone, added to found."""
        stack = [net]
        while stack:
            top = stack.pop()
            if self.leaf(top):
                continue
            name, _ = self.netlist.driver[top]
            if name in found:
                continue
            found.add(name)
            master, pins = self.netlist.cells[name]
            for pin, pin_net in pins.items():
                if direction(self.directions, master, pin) == "INPUT":
                    stack.append(pin_net)


def endpoints(netlist, directions):
    """(instance, pin) -> net of every cone end, and output ports as ('', port)."""
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_boundary(master, pins):
            continue
        for pin, net in pins.items():
            if pin == "CLK" or direction(directions, master, pin) != "INPUT":
                continue
            ends[(name, pin)] = net
    for port in netlist.outputs:
        ends[("", port)] = port
    return ends


# =============================================================================
# Plan
# =============================================================================

def db_name(name):
    """An instance's name as the database holds it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


VECTORS = 4096


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="synthesized netlist of the start")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pins")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--report", required=True, help="summary to write")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    start = Netlist(arguments.start, directions)
    patched = Netlist(arguments.patched, directions)
    start_cones = Cones(start, directions)
    patched_cones = Cones(patched, directions)
    start_ends = endpoints(start, directions)
    patched_ends = endpoints(patched, directions)

    # Nothing of the start may go
    removed = sorted(f"{name}/{pin}" for name, pin in start_ends if (name, pin) not in patched_ends)
    if removed:
        fail(f"{len(removed)} endpoints of the start are gone, such as {removed[:5]}")
    if start.inputs != patched.inputs or start.outputs != patched.outputs:
        fail("the ports differ")

    start_registers = {name for name, (master, pins) in start.cells.items() if is_boundary(master, pins)}
    new_registers = sorted(name for name, (master, pins) in patched.cells.items()
                           if is_boundary(master, pins) and name not in start_registers)

    # A cone that synthesis only restructured reads the same leaves and gives
    # the same values; the equivalence check of the result proves it
    functions = read_functions(arguments.liberty)
    changed, restructured = [], []
    for end, net in sorted(patched_ends.items()):
        name, pin = end
        if name in new_registers:
            changed.append((end, net))
            continue
        start_net = start_ends[end]
        if start_cones.hash(start_net) == patched_cones.hash(net):
            continue
        if start_cones.leaves(start_net) == patched_cones.leaves(net):
            start_values = start_cones.simulate(start_net, functions, VECTORS)
            patched_values = patched_cones.simulate(net, functions, VECTORS)
            if start_values is not None and start_values == patched_values:
                restructured.append(end)
                continue
        changed.append((end, net))
    ports = [pin for (name, pin), _ in changed if name == ""]
    if ports:
        fail(f"the cones of {len(ports)} output ports changed, such as {ports[:5]}; this ECO rewires only flip-flops")
    for (name, pin), _ in changed:
        master, _ = patched.cells[name]
        if name not in new_registers and not master.startswith("DFF"):
            fail(f"{name}/{pin} of {master} changed; only flip-flop inputs are rewired")

    cone = set()
    for _, net in changed:
        patched_cones.cells(net, cone)

    # Nets that the copied cells drive get new names, and every other net that
    # they read is a leaf found in the database by its driver's name
    def plan_net(net):
        return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", clean(net)).strip("_")

    new_nets = set()
    for name in cone:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if direction(directions, master, pin) == "OUTPUT":
                new_nets.add(net)
    for name in new_registers:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if direction(directions, master, pin) == "OUTPUT":
                new_nets.add(net)

    leaves = {}
    for name in list(cone) + new_registers:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if direction(directions, master, pin) != "INPUT" or net in new_nets or pin == "CLK":
                continue
            leaf = patched_cones.leaf(net)
            if leaf is None:
                fail(f"net {net} read by {name} is neither copied nor a leaf")
            if leaf[0] == "constant":
                fail(f"constant {net} on {name}/{pin}: the netlist ties with cells")
            leaves[net] = leaf

    cells = []
    for name in sorted(cone):
        master, pins = patched.cells[name]
        connections = [(pin, plan_net(net)) for pin, net in sorted(pins.items())]
        cells.append(("eco" + plan_net(name)[3:], master, " ".join(f"{pin} {net}" for pin, net in connections)))
    registers = []
    for name in new_registers:
        master, pins = patched.cells[name]
        connections = [(pin, plan_net(net)) for pin, net in sorted(pins.items()) if pin != "CLK"]
        registers.append((db_name(name), master, " ".join(f"{pin} {net}" for pin, net in connections)))
    rewired = [(db_name(name), pin, plan_net(net)) for (name, pin), net in changed if name not in new_registers]
    leaf_rows = []
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "port":
            leaf_rows.append((plan_net(net), "port", leaf[1], "-"))
        else:
            leaf_rows.append((plan_net(net), "pin", db_name(leaf[1]), leaf[2]))

    # The new flip-flops join the tree where flip-flops of their own clock
    # already hang, so each clock must be a port
    peers = set()
    for name in new_registers:
        clock = patched.cells[name][1].get("CLK")
        if clock not in patched.inputs:
            fail(f"{name} is clocked by {clock}, which is not a clock port")
        peers.update(other for other, (master, pins) in start.cells.items()
                     if master.startswith("DFF") and pins.get("CLK") == clock)
    if new_registers and not peers:
        fail("no flip-flop of the start shares the new flip-flops' clock")

    # New flip-flops that read the same new flip-flops, such as the bits of
    # one counter, form a group that shares a clock leaf
    groups = {}
    for name in new_registers:
        net = patched.cells[name][1]["D"]
        reads = frozenset(leaf[1] for leaf in patched_cones.leaves(net)
                          if leaf[0] == "pin" and leaf[1] in new_registers)
        groups.setdefault(reads, []).append(name)

    with open(arguments.plan, "w") as plan:
        plan.write("# Written by cone_plan.py from the start's and the patched RTL's netlists\n")
        plan.write(f"set eco_cells {{\n")
        for name, master, connections in cells:
            plan.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        plan.write("}\nset eco_registers {\n")
        for name, master, connections in registers:
            plan.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        plan.write("}\nset eco_rewired {\n")
        for name, pin, net in rewired:
            plan.write(f"  {{{{{name}}} {pin} {net}}}\n")
        plan.write("}\nset eco_leaves {\n")
        for net, kind, name, pin in leaf_rows:
            plan.write(f"  {{{net} {kind} {{{name}}} {pin}}}\n")
        plan.write("}\nset eco_register_groups {\n")
        for members in sorted(groups.values()):
            plan.write("  {" + " ".join(f"{{{db_name(name)}}}" for name in sorted(members)) + "}\n")
        plan.write("}\nset eco_clock_peers {\n")
        for name in sorted(peers):
            plan.write(f"  {{{db_name(name)}}}\n")
        plan.write("}\n")

    masters = Counter(patched.cells[name][0] for name in cone)
    with open(arguments.report, "w") as report:
        report.write(f"endpoints compared       {len(patched_ends)}\n")
        report.write(f"endpoints changed        {len(changed)}\n")
        report.write(f"endpoints restructured   {len(restructured)}\n")
        report.write(f"new registers            {len(new_registers)}\n")
        report.write(f"rewired register inputs  {len(rewired)}\n")
        report.write(f"cone cells               {len(cone)}\n")
        report.write(f"cone nets                {len(new_nets)}\n")
        report.write(f"leaf nets                {len(leaves)}\n")
        report.write(f"clock peers              {len(peers)}\n")
        report.write(f"register groups          {' '.join(str(len(members)) for members in groups.values())}\n")
        report.write(f"cells added by the plan  {len(cone) + len(new_registers)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master:28} {count}\n")
        report.write(f"restructured endpoints (same leaves, equal on {VECTORS} random vectors):\n")
        for name, pin in restructured:
            report.write(f"  {name or 'port'}/{pin}\n")
        report.write("changed endpoints:\n")
        for (name, pin), _ in changed:
            report.write(f"  {name}/{pin}\n")
    print(open(arguments.report).read().split("restructured endpoints")[0], end="")


if __name__ == "__main__":
    main()
