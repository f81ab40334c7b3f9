# -----------------------------------------------------------------------------
# vcd_trace.py  Reader of value change dumps
# -----------------------------------------------------------------------------
"""Header and value changes of a VCD file, read as a stream of time steps."""

from collections import namedtuple

Variable = namedtuple("Variable", "scope name code width")


class TraceError(Exception):
    pass


class Trace:
    def __init__(self, path):
        self.path = path
        self.file = open(path, "rb")
        self.variables = []
        self.timescale_ps = None
        self._read_header()

    # =========================================================================
    # Header
    # =========================================================================

    def _read_header(self):
        scope = []
        words = []
        for raw in self.file:
            words.extend(raw.decode("ascii", "replace").split())
            if "$end" not in words:
                continue
            keyword = words[0]
            if keyword == "$scope":
                scope.append(words[2])
            elif keyword == "$upscope":
                if not scope:
                    raise TraceError(f"{self.path}: $upscope without a scope")
                scope.pop()
            elif keyword == "$var":
                # $var KIND WIDTH CODE NAME [RANGE] $end
                if len(words) < 6:
                    raise TraceError(f"{self.path}: unparsed $var: {' '.join(words)}")
                self.variables.append(Variable(".".join(scope), words[4], words[3], int(words[2])))
            elif keyword == "$timescale":
                self.timescale_ps = _timescale_ps(" ".join(words[1:-1]), self.path)
            elif keyword == "$enddefinitions":
                if self.timescale_ps is None:
                    raise TraceError(f"{self.path}: no $timescale")
                return
            words = []
        raise TraceError(f"{self.path}: no $enddefinitions")

    # =========================================================================
    # Value changes
    # =========================================================================

    def steps(self, codes):
        """Yield (time in ps, [(code, value)]) for every time step, with the
        changes of the given codes alone. Vector values keep the VCD's short
        form, without the leading 'b'."""
        time = 0
        changes = []
        scale = self.timescale_ps
        for raw in self.file:
            first = raw[:1]
            if first == b"#":
                if changes or time == 0:
                    yield time, changes
                changes = []
                time = int(raw[1:]) * scale
            elif first in b"01xzXZ" and first:
                code = raw[1:].strip().decode("ascii")
                if code in codes:
                    changes.append((code, first.decode("ascii").lower()))
            elif first in b"bB" and first:
                value, _, code = raw[1:].strip().decode("ascii").partition(" ")
                if code in codes:
                    changes.append((code, value.lower()))
            elif first in b"rR" and first:
                continue
            elif first == b"$" or not raw.strip():
                continue
            else:
                raise TraceError(f"{self.path}: unparsed line: {raw[:80]!r}")
        yield time, changes

    def close(self):
        self.file.close()


def _timescale_ps(text, path):
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    text = text.replace(" ", "")
    number = text.rstrip("munpfs")
    unit = text[len(number):]
    if unit not in units or number not in ("1", "10", "100"):
        raise TraceError(f"{path}: unparsed $timescale '{text}'")
    scale = int(number) * units[unit]
    if scale < 1:
        raise TraceError(f"{path}: timescale below 1 ps is not supported")
    return int(scale)


def full_value(value, width):
    """The value at its full width, extended as the VCD format gives."""
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value
