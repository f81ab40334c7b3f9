# -----------------------------------------------------------------------------
# spef_merge.py  One SPEF of the flat design from the levels'
# -----------------------------------------------------------------------------

# A net that crosses a partition's edge has a portion in the top's SPEF and one
# in the partition's, which meet at the partition pin. OpenSTA keeps only one
# network per net, found from the highest net, so the portions are joined here
# into one D_NET under the top's net name. The top's node of the instance pin
# and the partition's port node become one node, the hierarchical pin.
#
# Every name map index of source k is written with k appended in a fixed
# number of digits (the top is source 0), so that the indices of all sources
# stay apart and most lines are renamed by one substitution.

import argparse
import os
import re
import sys
import time

UNIT_SCALE = {
    "T": {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15},
    "C": {"F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15},
    "R": {"OHM": 1.0, "KOHM": 1e3},
    "L": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
               "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")

INDEX = re.compile(r"\*(\d+)")

# Any line of a D_NET but a keyword, a connection or a capacitor or resistor
# of three or four fields. Most nets are copied without being split into
# fields, so this one search stands in for the parse of their lines.
ODD_LINE = re.compile(r"^(?!\*|\d+ \S+ \S+(?: \S+)?\s*$|\s*$).*$", re.M)

# A node that needs more than the index suffix: a port, plain or mapped, or a
# name outside the name map. Also a *P line or a *I line with a plain name.
NEEDS_LINE_WORK = re.compile(
    r"^(?:\*P |\*I [^*]|\d+ (?:\*\d+:\S+ )?(?:[^*\s\d.+-]|\*\d+ ))", re.M)


class MergeError(Exception):
    pass


# =============================================================================
# Reading
# =============================================================================

class Net:
    """One D_NET, split into its sections"""

    def __init__(self, source, text):
        self.source = source
        head, _, rest = text.partition("\n")
        fields = head.split()
        if len(fields) != 2:
            raise MergeError(f"{source.path}: unparsed D_NET line: *D_NET {head}")
        self.name = fields[0]
        self.total = float(fields[1])
        self.conn = []
        self.caps = []
        self.resistors = []
        section = None
        for line in rest.split("\n"):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END") and len(fields) == 1:
                section = fields[0]
                continue
            if section == "*CONN" and fields[0] in ("*P", "*I") and len(fields) >= 3:
                self.conn.append(fields)
            elif section == "*CAP" and len(fields) in (3, 4):
                self.caps.append(fields[1:])
            elif section == "*RES" and len(fields) == 4:
                self.resistors.append(fields[1:])
            else:
                raise MergeError(f"{source.path}: unparsed line in net {self.name}: {line}")
        if section != "*END":
            raise MergeError(f"{source.path}: net {self.name} has no *END")

    def nodes(self):
        found = set()
        for fields in self.caps:
            found.update(fields[:-1])
        for fields in self.resistors:
            found.update(fields[:2])
        return found


class Spef:
    """A SPEF file held as its header, name map, ports and net texts"""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise MergeError(f"can't read {path}: {error.strerror}")
        if not text.startswith("*SPEF"):
            raise MergeError(f"{path} is not a SPEF file")
        for keyword in ("*R_NET", "*D_PNET", "*R_PNET", "*INDUC", "*DEFINE", "*PDEFINE"):
            if f"\n{keyword}" in text:
                raise MergeError(f"{path}: {keyword} is not supported")

        start = text.find("\n*D_NET ")
        odd = ODD_LINE.search(text, start) if start >= 0 else None
        if odd:
            line = text.count("\n", 0, odd.start()) + 1
            raise MergeError(f"{path} line {line}: unparsed line: {odd.group(0)}")
        pieces = text.split("\n*D_NET ")
        self.net_texts = pieces[1:]
        self.header = {}
        self.header_lines = []
        self.names = {}
        self.port_lines = []
        section = "header"
        for line in pieces[0].split("\n"):
            if not line.strip():
                continue
            if line in ("*NAME_MAP", "*PORTS"):
                section = line
                continue
            if line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                raise MergeError(f"{path}: {line.split()[0]} is not supported")
            if section == "header":
                keyword, _, value = line.partition(" ")
                if keyword not in HEADER_KEYS:
                    raise MergeError(f"{path}: unparsed header line: {line}")
                self.header[keyword] = value.strip()
                self.header_lines.append(line)
            elif section == "*NAME_MAP":
                index, _, name = line.partition(" ")
                if not index.startswith("*") or not index[1:].isdigit() or not name:
                    raise MergeError(f"{path}: unparsed name map line: {line}")
                self.names[index[1:]] = name.strip()
            else:
                self.port_lines.append(line)
        for keyword in HEADER_KEYS[7:]:
            if keyword not in self.header:
                raise MergeError(f"{path} has no {keyword}")
        for number, piece in enumerate(self.net_texts):
            if not piece.rstrip().endswith("*END") or "\n*CONN\n" not in piece:
                raise MergeError(f"{path}: D_NET number {number + 1} is cut short")

        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]
        self.bus = self.header["*BUS_DELIMITER"].replace(" ", "")
        if len(self.divider) != 1 or len(self.delimiter) != 1 or len(self.bus) not in (1, 2):
            raise MergeError(f"{path}: unparsed divider or delimiters")
        if len(self.bus) == 1:
            self.bus += self.bus
        self.unit = {}
        for kind in UNIT_SCALE:
            fields = self.header[f"*{kind}_UNIT"].split()
            if len(fields) != 2 or fields[1].upper() not in UNIT_SCALE[kind]:
                raise MergeError(f"{path}: unparsed *{kind}_UNIT {self.header[f'*{kind}_UNIT']}")
            self.unit[kind] = float(fields[0]) * UNIT_SCALE[kind][fields[1].upper()]

        self.ports = {}
        for line in self.port_lines:
            fields = line.split()
            if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                raise MergeError(f"{path}: unparsed port line: {line}")
            self.ports[self.resolve(fields[0])] = fields[1]

    def resolve(self, token):
        if token.startswith("*"):
            if token[1:] not in self.names:
                raise MergeError(f"{self.path}: {token} is not in the name map")
            return self.names[token[1:]]
        return token


# =============================================================================
# Names
# =============================================================================

def convert_name(name, source, target):
    """A name in the target's divider and bus delimiters, escapes kept"""
    swap = {}
    if source.divider != target.divider:
        swap[source.divider] = target.divider
    if source.bus != target.bus:
        swap[source.bus[0]] = target.bus[0]
        swap[source.bus[1]] = target.bus[1]
    if not swap:
        return name
    result = []
    escaped = False
    for char in name:
        if escaped:
            result.append(char)
            escaped = False
        elif char == "\\":
            result.append(char)
            escaped = True
        else:
            result.append(swap.get(char, char))
    return "".join(result)


class Scope:
    """The top or one partition instance, as its names are written out"""

    def __init__(self, spef, top, suffix, instance=None, instance_token=None):
        self.spef = spef
        self.top = top
        self.suffix = suffix
        self.instance = instance
        self.instance_token = instance_token
        self.cap_scale = spef.unit["C"] / top.unit["C"]
        self.res_scale = spef.unit["R"] / top.unit["R"]
        self.time_scale = spef.unit["T"] / top.unit["T"]
        self.plain = (self.cap_scale == 1.0 and self.res_scale == 1.0 and self.time_scale == 1.0
                      and spef.delimiter == top.delimiter and spef.bus == top.bus)
        self.substitute = rf"*\g<1>{suffix}"
        self.pins = {}

    def renamed(self, text):
        return INDEX.sub(self.substitute, text)

    def name(self, name):
        if self.instance is None:
            return name
        return self.instance + self.top.divider + convert_name(name, self.spef, self.top)

    def pin(self, port):
        """The hierarchical pin of a port of this partition"""
        port = convert_name(port, self.spef, self.top)
        if port in self.pins:
            return self.pins[port]
        if self.instance_token is None:
            return self.instance + self.top.delimiter + port
        return self.instance_token + self.top.delimiter + port

    def net_name(self, token):
        if token.startswith("*"):
            if token[1:] not in self.spef.names:
                raise MergeError(f"{self.spef.path}: {token} is not in the name map")
            return f"*{token[1:]}{self.suffix}"
        return self.name(token)

    def node(self, token):
        spef = self.spef
        if token.startswith("*"):
            index, found, rest = token[1:].partition(spef.delimiter)
            if index not in spef.names:
                raise MergeError(f"{spef.path}: {token} is not in the name map")
            if not found:
                if self.instance is None:
                    return f"*{index}{self.suffix}"
                return self.pin(spef.names[index])
            return f"*{index}{self.suffix}{self.top.delimiter}{convert_name(rest, spef, self.top)}"
        head, found, rest = token.rpartition(spef.delimiter)
        if not found:
            if self.instance is None:
                return token
            return self.pin(token)
        return self.name(head) + self.top.delimiter + convert_name(rest, spef, self.top)

    def value(self, text, scale):
        if scale == 1.0:
            return text
        return f"{float(text) * scale:.6g}"

    def conn_line(self, fields):
        out = [fields[0], self.node(fields[1]), fields[2]]
        position = 3
        while position < len(fields):
            keyword = fields[position]
            if keyword == "*C":
                out += fields[position:position + 3]
                position += 3
            elif keyword == "*L":
                out += [keyword, self.value(fields[position + 1], self.cap_scale)]
                position += 2
            elif keyword == "*S":
                out += [keyword] + [self.value(item, self.time_scale)
                                    for item in fields[position + 1:position + 3]]
                position += 3
            elif keyword == "*D":
                out += fields[position:position + 2]
                position += 2
            else:
                raise MergeError(f"{self.spef.path}: unparsed connection: {' '.join(fields)}")
        return " ".join(out)

    def cap_fields(self, fields):
        return [self.node(item) for item in fields[:-1]] + [self.value(fields[-1], self.cap_scale)]

    def res_fields(self, fields):
        return [self.node(fields[0]), self.node(fields[1]), self.value(fields[2], self.res_scale)]

    def net_text(self, text):
        """A D_NET that stays in its own scope, renamed"""
        if self.plain and not NEEDS_LINE_WORK.search(text):
            return "*D_NET " + self.renamed(text.rstrip("\n")) + "\n\n"
        net = Net(self.spef, text)
        lines = [f"*D_NET {self.net_name(net.name)} {self.value(repr(net.total), self.cap_scale)}", "*CONN"]
        lines += [self.conn_line(fields) for fields in net.conn if fields[0] != "*P" or self.instance is None]
        lines.append("*CAP")
        lines += [f"{number} {' '.join(self.cap_fields(fields))}" for number, fields in enumerate(net.caps, 1)]
        lines.append("*RES")
        lines += [f"{number} {' '.join(self.res_fields(fields))}" for number, fields in enumerate(net.resistors, 1)]
        lines.append("*END")
        return "\n".join(lines) + "\n\n"


# =============================================================================
# Joining
# =============================================================================

def joined_net(top_scope, top_net, portions):
    """One D_NET of a top net and the partition nets beyond its pins"""
    total = top_net.total
    conn = []
    boundary = {}
    for fields in top_net.conn:
        node = top_scope.node(fields[1])
        if fields[0] == "*I" and node in portions.pins:
            boundary[node] = fields[2]
            continue
        conn.append(top_scope.conn_line(fields))

    caps = {}
    couplings = []
    resistors = []

    def add_caps(scope, net):
        for fields in net.caps:
            fields = scope.cap_fields(fields)
            if len(fields) == 2:
                caps[fields[0]] = caps.get(fields[0], 0.0) + float(fields[1])
            else:
                couplings.append(fields)
        resistors.extend(scope.res_fields(fields) for fields in net.resistors)

    top_nodes = {top_scope.node(node) for node in top_net.nodes()}
    for node in boundary:
        if node not in top_nodes:
            raise MergeError(f"{top_net.source.path}: net {top_net.name} has no node at the pin {node}")
    add_caps(top_scope, top_net)

    for scope, net in portions.members[top_net.name]:
        total += net.total * scope.cap_scale
        nodes = net.nodes()
        for fields in net.conn:
            if fields[0] != "*P":
                conn.append(scope.conn_line(fields))
                continue
            pin = scope.node(fields[1])
            if fields[1] not in nodes:
                raise MergeError(f"{scope.spef.path}: net {net.name} has no node at its port {fields[1]}")
            if boundary.get(pin) != fields[2]:
                raise MergeError(f"{pin} ({scope.instance}) is {boundary.get(pin, 'missing')} in the top's net "
                                 f"{top_net.name} and {fields[2]} in {scope.spef.path}")
        add_caps(scope, net)

    lines = [f"*D_NET {top_scope.net_name(top_net.name)} {total:.9g}", "*CONN"]
    lines += conn
    lines.append("*CAP")
    number = 0
    for node, value in caps.items():
        number += 1
        lines.append(f"{number} {node} {value:.9g}")
    for fields in couplings:
        number += 1
        lines.append(f"{number} {' '.join(fields)}")
    lines.append("*RES")
    lines += [f"{number} {' '.join(fields)}" for number, fields in enumerate(resistors, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


class Portions:
    """Which partition nets join which top net"""

    def __init__(self):
        self.members = {}
        self.pins = set()
        self.owner = {}


def port_nets(spef, top):
    """The net at each port of a partition SPEF, by the port's name in the top"""
    nets = {}
    for number, text in enumerate(spef.net_texts):
        if "\n*P " not in text[:text.find("\n*CAP")]:
            continue
        net = Net(spef, text)
        for fields in net.conn:
            if fields[0] != "*P":
                continue
            port = spef.resolve(fields[1])
            if port in nets:
                raise MergeError(f"{spef.path}: the port {port} is on two nets")
            nets[port] = (number, net)
    missing = sorted(set(spef.ports) - set(nets))
    if missing:
        raise MergeError(f"{spef.path}: no net at the port {missing[0]} ({len(missing)} ports)")
    return {convert_name(port, spef, top): found for port, found in nets.items()}


# =============================================================================
# Main
# =============================================================================

def merge(arguments):
    started = time.time()
    top = Spef(arguments.top) if arguments.top else None
    parts = []
    spefs = {}
    for item in arguments.part:
        instance, found, path = item.partition("=")
        if not found or not instance or not path:
            raise MergeError(f"--part takes INSTANCE=FILE, not {item}")
        if path not in spefs:
            spefs[path] = Spef(path)
        parts.append((instance, spefs[path]))
    if len({instance for instance, spef in parts}) != len(parts):
        raise MergeError("an instance is given twice")
    reference = top if top else parts[0][1]

    # Scopes and their index suffixes
    width = len(str(len(parts)))
    top_scope = Scope(top, top, "0" * width) if top else None
    instance_index = {}
    if top:
        for index, name in top.names.items():
            instance_index.setdefault(name, index)
    scopes = {}
    for number, (instance, spef) in enumerate(parts, 1):
        token = None
        if top:
            if instance not in instance_index:
                raise MergeError(f"{instance} is not named in {top.path}")
            token = f"*{instance_index[instance]}{top_scope.suffix}"
        scopes[instance] = Scope(spef, reference, str(number).zfill(width), instance, token)
    nets_at_ports = {path: port_nets(spef, reference) for path, spef in spefs.items()}

    # Top nets at partition pins, and the partition nets beyond them
    portions = Portions()
    crossing = {}
    if top:
        by_token = {}
        for scope in scopes.values():
            by_token[scope.instance_token] = scope
            by_token[scope.instance] = scope
        for number, text in enumerate(top.net_texts):
            conn = text[:text.find("\n*CAP")]
            pins = []
            for line in conn.split("\n"):
                if not line.startswith("*I "):
                    continue
                node = top_scope.node(line.split()[1])
                instance, found, port = node.partition(top.delimiter)
                if found and instance in by_token:
                    pins.append((by_token[instance], port, node))
            if not pins:
                continue
            net = Net(top, text)
            crossing[number] = net
            members = portions.members.setdefault(net.name, [])
            for scope, port, node in pins:
                nets = nets_at_ports[scope.spef.path]
                if port not in nets:
                    raise MergeError(f"{top.path}: net {net.name} reaches {node} ({scope.instance}), "
                                     f"which is no port of {scope.spef.path}")
                scope.pins[port] = node
                portions.pins.add(node)
                part_number, part_net = nets[port]
                key = (scope.instance, part_number)
                if key not in portions.owner:
                    portions.owner[key] = net.name
                    members.append((scope, part_net))
                elif portions.owner[key] != net.name:
                    raise MergeError(f"{node} ({scope.instance}) joins the top nets {portions.owner[key]} and "
                                     f"{net.name} through one partition net, which is not supported")

    # Every port on a joined partition net must be a joined pin
    for members in portions.members.values():
        for scope, net in members:
            for fields in net.conn:
                if fields[0] == "*P" and scope.node(fields[1]) not in portions.pins:
                    raise MergeError(f"{scope.instance}{reference.divider}{scope.spef.resolve(fields[1])} "
                                     "is open at the top but on a joined net")

    # Header, name map and ports
    head = ["\n".join(reference.header_lines) + "\n\n*NAME_MAP\n"]
    if top:
        head.append("".join(f"*{index}{top_scope.suffix} {name}\n" for index, name in top.names.items()))
    for scope in scopes.values():
        head.append("".join(f"*{index}{scope.suffix} {scope.name(name)}\n"
                            for index, name in scope.spef.names.items()))
    if top:
        head.append("\n*PORTS\n" + top_scope.renamed("\n".join(top.port_lines)) + "\n")
    head.append("\n")
    head = "".join(head)

    # Nets, those at the top's ports also apart
    counts = {"top": len(top.net_texts) if top else 0}
    open_ports = 0
    port_stream = open(arguments.port_nets, "w") if arguments.port_nets else None
    if port_stream:
        port_stream.write(head)
    with open(arguments.out, "w") as stream:
        stream.write(head)
        if top:
            for number, text in enumerate(top.net_texts):
                if number in crossing:
                    net_text = joined_net(top_scope, crossing[number], portions)
                else:
                    net_text = top_scope.net_text(text)
                stream.write(net_text)
                if port_stream and "\n*P " in text[:text.find("\n*CAP")]:
                    port_stream.write(net_text)

        for instance, scope in scopes.items():
            counts[instance] = len(scope.spef.net_texts)
            for number, text in enumerate(scope.spef.net_texts):
                if (instance, number) in portions.owner:
                    continue
                if "\n*P " in text[:text.find("\n*CAP")]:
                    open_ports += 1
                stream.write(scope.net_text(text))
    if port_stream:
        port_stream.close()

    joined_pins = len(portions.pins)
    with open(arguments.counts, "w") as stream:
        for owner, count in counts.items():
            stream.write(f"nets\t{owner}\t{count}\n")
        stream.write(f"joined_pins\t{joined_pins}\n")
        stream.write(f"joined_nets\t{len(crossing)}\n")
        stream.write(f"open_port_nets\t{open_ports}\n")

    print(f"spef_merge: {joined_pins} partition pins joined in {len(crossing)} nets, "
          f"{open_ports} partition port nets open at the top, {time.time() - started:.0f} s")
    for owner, count in counts.items():
        print(f"spef_merge: {count:8d} nets from {owner}")


def main():
    parser = argparse.ArgumentParser(description="Join the levels' SPEF into one of the flat design")
    parser.add_argument("--top", help="SPEF of the top level")
    parser.add_argument("--part", action="append", default=[], metavar="INSTANCE=FILE",
                        help="SPEF of one partition instance, once for each instance")
    parser.add_argument("--out", required=True, help="SPEF of the flat design")
    parser.add_argument("--counts", required=True, help="net and join counts, tab-separated")
    parser.add_argument("--port-nets", help="SPEF of the nets at the top's ports alone")
    arguments = parser.parse_args()
    if not arguments.part:
        parser.error("no partition SPEF given")
    try:
        merge(arguments)
    except (MergeError, ValueError, IndexError, KeyError, OSError) as error:
        print(f"spef_merge: ERROR {error}", file=sys.stderr)
        for path in (arguments.out, arguments.port_nets, arguments.counts):
            if path and os.path.exists(path):
                os.remove(path)
        sys.exit(2)


if __name__ == "__main__":
    main()
