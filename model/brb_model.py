#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# brb_model.py  Bit-exact reference model of Incarnadine-BRB
# -----------------------------------------------------------------------------

import argparse
import dataclasses
import fractions
import pathlib
import random
import re
import sys

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

TILE_SIZE = 64
TILE_PIXELS = TILE_SIZE * TILE_SIZE
CORE_FIRST = 8
CORE_LAST = 55
CORE_PIXELS = (CORE_LAST - CORE_FIRST + 1) ** 2
PIXELS_PER_BEAT = 4
BEATS_PER_TILE = TILE_PIXELS // PIXELS_PER_BEAT
LANES = 4

DEFAULT_LEVELS = 4
LEVELS_RANGE = range(3, 6)

COLOR_MAX = 1023
WEIGHT_MAX = 4095
RADIUS_MAX_VALUE = 0xFFFF
DEPTH_MAX = 0xFFFF

# Fields of a level pixel tuple
RED, GREEN, BLUE, WEIGHT, RADIUS = range(5)
CHANNELS = (RED, GREEN, BLUE)

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

ADDRESS_ID = 0x00
ADDRESS_FOCUS = 0x04
ADDRESS_WEIGHT_GAIN = 0x08
ADDRESS_RADIUS_GAIN = 0x0C
ADDRESS_RADIUS_MAX = 0x10
ADDRESS_FILL_COLOR = 0x14
ADDRESS_STATUS = 0x18
ADDRESS_FRAME_ERRORS = 0x1C
ADDRESS_ERROR_MASK = 0x20

ID_BASE = 0x42524200
COUNT_MAX = 0xFF
LANE_BITS = 0xF

SETTING_MASKS = {
    ADDRESS_FOCUS:       0x0000FFFF,
    ADDRESS_WEIGHT_GAIN: 0x0000FFFF,
    ADDRESS_RADIUS_GAIN: 0x0000FFFF,
    ADDRESS_RADIUS_MAX:  0x0000FFFF,
    ADDRESS_FILL_COLOR:  0x3FFFFFFF,
}

SETTING_RESETS = {
    ADDRESS_FOCUS:       0x00000000,
    ADDRESS_WEIGHT_GAIN: 0x00000100,
    ADDRESS_RADIUS_GAIN: 0x00000100,
    ADDRESS_RADIUS_MAX:  0x0000FFFF,
    ADDRESS_FILL_COLOR:  0x00000000,
}


@dataclasses.dataclass(frozen=True)
class Config:
    """Copies of the settings that one tile is processed with."""
    focus: int = SETTING_RESETS[ADDRESS_FOCUS]
    weight_gain: int = SETTING_RESETS[ADDRESS_WEIGHT_GAIN]
    radius_gain: int = SETTING_RESETS[ADDRESS_RADIUS_GAIN]
    radius_max: int = SETTING_RESETS[ADDRESS_RADIUS_MAX]
    fill_color: int = SETTING_RESETS[ADDRESS_FILL_COLOR]


class RegisterFile:
    """Register map as seen at the register port; the busy bits of STATUS read 0."""

    def __init__(self, levels=DEFAULT_LEVELS):
        check_levels(levels)
        self.levels = levels
        self.reset()

    def reset(self):
        """Core reset: every register back to its reset value."""
        self.values = dict(SETTING_RESETS)
        self.counts = [0] * LANES
        self.status = 0
        self.mask = 0

    def cycle(self, errors=0, clears=0, status_clears=0, mask=None):
        """One clk cycle of the framing error records, lane k in bit k of each argument.

        The mask of the cycle decides before a write of ERROR_MASK (mask) in
        the same cycle takes effect.
        """
        recorded = errors & ~self.mask & LANE_BITS
        self.status = (self.status & ~status_clears & LANE_BITS) | recorded
        for lane in range(LANES):
            error = (recorded >> lane) & 1
            if (clears >> lane) & 1:
                self.counts[lane] = error
            elif error:
                self.counts[lane] = min(COUNT_MAX, self.counts[lane] + 1)
        if mask is not None:
            self.mask = mask & LANE_BITS

    def frame_error(self, lane):
        """A framing error of one lane, recorded in STATUS and its count unless masked."""
        self.cycle(errors=1 << lane)

    def write(self, address, data):
        """Register write; read-only and unlisted addresses ignore it."""
        address &= 0xFC
        if address in SETTING_MASKS:
            self.values[address] = data & SETTING_MASKS[address]
        elif address == ADDRESS_STATUS:
            self.cycle(status_clears=data & LANE_BITS)
        elif address == ADDRESS_FRAME_ERRORS:
            self.cycle(clears=data & LANE_BITS)
        elif address == ADDRESS_ERROR_MASK:
            self.cycle(mask=data)

    def read(self, address):
        """Register read. The busy bits of STATUS depend on timing and read 0 here."""
        address &= 0xFC
        if address == ADDRESS_ID:
            return ID_BASE | self.levels
        if address == ADDRESS_STATUS:
            return self.status
        if address == ADDRESS_FRAME_ERRORS:
            return sum(count << (8 * lane) for lane, count in enumerate(self.counts))
        if address == ADDRESS_ERROR_MASK:
            return self.mask
        return self.values.get(address, 0)

    def config(self):
        """Settings as a lane stream and its lane copy them at a first pixel."""
        return Config(
            focus=self.values[ADDRESS_FOCUS],
            weight_gain=self.values[ADDRESS_WEIGHT_GAIN],
            radius_gain=self.values[ADDRESS_RADIUS_GAIN],
            radius_max=self.values[ADDRESS_RADIUS_MAX],
            fill_color=self.values[ADDRESS_FILL_COLOR],
        )


def check_levels(levels):
    """Refuses a pyramid depth outside 3 to 5."""
    if levels not in LEVELS_RANGE:
        raise ValueError(f"PYRAMID_LEVELS must be 3 to 5, not {levels}")


def package_levels(path):
    """PYRAMID_LEVELS as set in the package source; raises if it can't be read."""
    text = pathlib.Path(path).read_text()
    found = re.findall(r"^\s*localparam\s+int\s+PYRAMID_LEVELS\s*=\s*(\d+)\s*;",
                       text, re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one PYRAMID_LEVELS assignment, found {len(found)}")
    levels = int(found[0])
    check_levels(levels)
    return levels


# -----------------------------------------------------------------------------
# Pixel packing
# -----------------------------------------------------------------------------

def pack_color(red, green, blue):
    """30-bit color word: R [9:0], G [19:10], B [29:20]."""
    return red | (green << 10) | (blue << 20)


def unpack_color(word):
    """Red, green and blue of a 30-bit color word."""
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF


def pack_read_pixel(red, green, blue, depth):
    """46-bit read-stream pixel: R, G, B of 10 bits, then depth of 16."""
    return pack_color(red, green, blue) | (depth << 30)


def tile_beats(pixels):
    """The 1,024 tdata words of a tile, pixels 4b to 4b + 3 in beat b."""
    beats = []
    for beat in range(BEATS_PER_TILE):
        data = 0
        for slot in range(PIXELS_PER_BEAT):
            data |= pack_read_pixel(*pixels[PIXELS_PER_BEAT * beat + slot]) << (46 * slot)
        beats.append(data)
    return beats


def beat_pixels(data):
    """The four (red, green, blue, depth) pixels of a read beat; bits 191:184 ignored."""
    pixels = []
    for slot in range(PIXELS_PER_BEAT):
        field = (data >> (46 * slot)) & ((1 << 46) - 1)
        pixels.append((*unpack_color(field & 0x3FFFFFFF), field >> 30))
    return pixels


def dispatched_pixels(pixels, cfg):
    """The 4,096 60-bit words that the front end sends to a lane for a tile."""
    weight, radius = tile_weights(depth_grid(pixels), cfg)
    words = []
    for index, (red, green, blue, _) in enumerate(pixels):
        y, x = divmod(index, TILE_SIZE)
        word = pack_color(red, green, blue)
        word |= weight[y][x] << 30
        word |= radius[y][x] << 42
        word |= int(index == 0) << 58
        word |= int(index == TILE_PIXELS - 1) << 59
        words.append(word)
    return words


def depth_grid(pixels):
    """Depth of a tile as rows of 64 values."""
    return [[pixels[TILE_SIZE * y + x][3] for x in range(TILE_SIZE)] for y in range(TILE_SIZE)]


# -----------------------------------------------------------------------------
# Rounded division
# -----------------------------------------------------------------------------

def rdiv(numerator, denominator):
    """Rounded quotient with halves up, and 0 for a zero denominator."""
    if denominator == 0:
        return 0
    return (2 * numerator + denominator) // (2 * denominator)


# -----------------------------------------------------------------------------
# Weight and radius
# -----------------------------------------------------------------------------

def dilate(depth):
    """Minimum of depth over the 3 x 3 window of each pixel, inside the tile only."""
    size = len(depth)
    dilated = []
    for y in range(size):
        rows = depth[max(0, y - 1):min(size, y + 2)]
        column_min = [min(row[x] for row in rows) for x in range(size)]
        dilated.append([min(column_min[max(0, x - 1):min(size, x + 2)]) for x in range(size)])
    return dilated


def pixel_weight(dilated_depth, cfg):
    """W of a pixel from its dilated depth."""
    if dilated_depth <= cfg.focus:
        return 0
    return min(WEIGHT_MAX, ((dilated_depth - cfg.focus) * cfg.weight_gain) >> 8)


def pixel_radius(depth, cfg):
    """RADIUS of a pixel from its own depth, 8.8 pyramid levels."""
    return min(cfg.radius_max, (abs(depth - cfg.focus) * cfg.radius_gain) >> 8)


def tile_weights(depth, cfg):
    """Weight and radius grids of a tile from its 64 x 64 depth grid."""
    dilated = dilate(depth)
    weight = [[pixel_weight(value, cfg) for value in row] for row in dilated]
    radius = [[pixel_radius(value, cfg) for value in row] for row in depth]
    return weight, radius


# -----------------------------------------------------------------------------
# Pyramid
# -----------------------------------------------------------------------------

def level0(pixels, weight, radius):
    """Level 0: C = 4 x the received color, with the pixel's W and RADIUS."""
    level = []
    for y in range(TILE_SIZE):
        row = []
        for x in range(TILE_SIZE):
            red, green, blue, _ = pixels[TILE_SIZE * y + x]
            row.append((4 * red, 4 * green, 4 * blue, weight[y][x], radius[y][x]))
        level.append(row)
    return level


def pull(level):
    """Next coarser level from the weighted 2 x 2 groups of a level."""
    size = len(level) // 2
    parent = []
    for j in range(size):
        row = []
        for i in range(size):
            group = [level[2 * j + b][2 * i + a] for b in (0, 1) for a in (0, 1)]
            s_w = sum(pixel[WEIGHT] for pixel in group)
            color = [rdiv(sum(pixel[WEIGHT] * pixel[c] for pixel in group), s_w) for c in CHANNELS]
            s_r = sum(pixel[WEIGHT] * pixel[RADIUS] for pixel in group)
            row.append((*color, (s_w + 3) >> 2, rdiv(s_r, s_w)))
        parent.append(row)
    return parent


def build_pyramid(bottom, levels):
    """Levels 0 to L - 1, each pulled from the one below."""
    check_levels(levels)
    pyramid = [bottom]
    for _ in range(1, levels):
        pyramid.append(pull(pyramid[-1]))
    return pyramid


def tile_mean(coarsest, fill_color):
    """Tile mean (M_c, M_R) of the coarsest level; 4 x FILL_COLOR and 0 with no weight."""
    pixels = [pixel for row in coarsest for pixel in row]
    t_w = sum(pixel[WEIGHT] for pixel in pixels)
    if t_w == 0:
        return tuple(4 * channel for channel in unpack_color(fill_color)), 0
    color = tuple(rdiv(sum(pixel[WEIGHT] * pixel[c] for pixel in pixels), t_w) for c in CHANNELS)
    return color, rdiv(sum(pixel[WEIGHT] * pixel[RADIUS] for pixel in pixels), t_w)


def fill(value, weight, parent):
    """fill(v, w, P) with a signed product; lies between v and P."""
    return parent + (((value - parent) * weight + 2048) >> 12)


def fill_pixel(pixel, parent):
    """Filled color channels and radius of a pixel towards its parent; W is kept."""
    weight = pixel[WEIGHT]
    color = [fill(pixel[c], weight, parent[c]) for c in CHANNELS]
    return (*color, weight, fill(pixel[RADIUS], weight, parent[RADIUS]))


def push(pyramid, mean):
    """Filled levels 1 to L - 1 (index 0 is None), the coarsest filled from the mean."""
    top = len(pyramid) - 1
    mean_color, mean_radius = mean
    mean_pixel = (*mean_color, 0, mean_radius)
    filled = [None] * len(pyramid)
    filled[top] = [[fill_pixel(pixel, mean_pixel) for pixel in row] for row in pyramid[top]]
    for k in range(top - 1, 0, -1):
        filled[k] = [[fill_pixel(pixel, filled[k + 1][j >> 1][i >> 1]) for i, pixel in enumerate(row)]
                     for j, row in enumerate(pyramid[k])]
    return filled


def blend(bottom, filled, levels):
    """The 2,304 30-bit output colors of the core, in raster order."""
    top = levels - 1
    output = []
    for y in range(CORE_FIRST, CORE_LAST + 1):
        for x in range(CORE_FIRST, CORE_LAST + 1):
            f0 = fill_pixel(bottom[y][x], filled[1][y >> 1][x >> 1])
            p = min(f0[RADIUS], 256 * top)
            a = p >> 8
            f = p % 256
            lower = f0 if a == 0 else filled[a][y >> a][x >> a]
            upper = lower if a == top else filled[a + 1][y >> (a + 1)][x >> (a + 1)]
            color = [min(COLOR_MAX, (interpolate(lower[c], upper[c], f) + 2) >> 2) for c in CHANNELS]
            output.append(pack_color(*color))
    return output


def interpolate(lower, upper, fraction):
    """O = A + ((B - A) f + 128) >> 8 with a signed product, f in 1/256."""
    return lower + (((upper - lower) * fraction + 128) >> 8)


def tile_detail(pixels, cfg, levels=DEFAULT_LEVELS):
    """Every intermediate of a tile: weight, radius, pyramid, mean, filled, output."""
    check_levels(levels)
    if len(pixels) != TILE_PIXELS:
        raise ValueError(f"a tile has {TILE_PIXELS} pixels, not {len(pixels)}")
    weight, radius = tile_weights(depth_grid(pixels), cfg)
    pyramid = build_pyramid(level0(pixels, weight, radius), levels)
    mean = tile_mean(pyramid[-1], cfg.fill_color)
    filled = push(pyramid, mean)
    return {
        "weight": weight,
        "radius": radius,
        "pyramid": pyramid,
        "mean": mean,
        "filled": filled,
        "output": blend(pyramid[0], filled, levels),
    }


def tile_output(pixels, cfg, levels=DEFAULT_LEVELS):
    """The 2,304 30-bit output pixels of a tile of (red, green, blue, depth) pixels."""
    return tile_detail(pixels, cfg, levels)["output"]


# -----------------------------------------------------------------------------
# Fill schedule
# -----------------------------------------------------------------------------

def fill_cycles(levels):
    """Fill cycles of each level, coarsest first, as (level, cycles) pairs."""
    check_levels(levels)
    top = levels - 1
    cycles = []
    for k in range(top, 0, -1):
        size = TILE_SIZE >> k
        count = size * size
        # Levels 2 and up share a macro with their parent, so each pair of
        # rows waits while the parent row is read into flip-flops.
        if 2 <= k < top:
            count += (size // 2) * ((size // 2) // 2)
        cycles.append((k, count))
    return cycles


# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

EVENT_WRITE = 1
EVENT_READ = 2
EVENT_CORE_RESET = 3
EVENT_REGISTER_RESET = 4
EVENT_OUTPUT_BOUNDARY = 5
EVENT_KINDS = (EVENT_WRITE, EVENT_READ, EVENT_CORE_RESET, EVENT_REGISTER_RESET,
               EVENT_OUTPUT_BOUNDARY)

# A register access after index 0 is not awaited, so its timing against the
# stream is only known to within some tens of cycles. Each access is taken to
# end at most ACCESS_BEATS beats after the one queued ahead of it, and the
# model refuses an access within ACCESS_GUARD beats of a processed tile's first
# beat or of a later reset, and a read or clear of STATUS or FRAME_ERRORS or a
# write of ERROR_MASK within as many beats of a framing error, where the outcome
# would depend on the bench timing.
ACCESS_GUARD = 256
ACCESS_BEATS = 64

TILE_PROCESSED = "processed"
TILE_EARLY = "early tlast"
TILE_LATE = "no tlast on beat 1024"
TILE_CUT = "cut by core reset"


@dataclasses.dataclass
class TileRecord:
    """One tile as the front end framed it."""
    lane: int
    first_beat: int
    last_beat: int
    result: str
    cfg: Config
    pixels: list = dataclasses.field(default_factory=list, repr=False)


@dataclasses.dataclass
class StreamResult:
    """Expected output of a stream: pixels per lane, tiles and event data."""
    lanes: list
    tiles: list
    event_data: list
    event_positions: list


class LaneFraming:
    """Beat count and discard state of one lane stream."""

    def __init__(self):
        self.count = 0
        self.discarding = False
        self.first_beat = None
        self.cfg = None
        self.pixels = []

    def restart(self):
        """Next beat is beat 1 of a tile."""
        self.count = 0
        self.pixels = []
        self.first_beat = None
        self.cfg = None


def error_access(kind, address, data):
    """A read or clear of STATUS or FRAME_ERRORS, or a write of ERROR_MASK."""
    address &= 0xFC
    if address in (ADDRESS_STATUS, ADDRESS_FRAME_ERRORS):
        return kind == EVENT_READ or data & LANE_BITS != 0
    return address == ADDRESS_ERROR_MASK and kind == EVENT_WRITE


def run_stream(beats, events, levels=DEFAULT_LEVELS):
    """Expected lane outputs of (tdata, tdest, tlast) beats and (index, kind, address, data) events."""
    check_levels(levels)
    registers = RegisterFile(levels)
    framing = [LaneFraming() for _ in range(LANES)]
    lanes = [[] for _ in range(LANES)]
    since_boundary = [0] * LANES
    tiles = []
    event_data = []
    event_positions = []
    accesses = []
    error_accesses = []
    frame_errors = []
    resets = []
    access_end = 0

    previous = 0
    for number, event in enumerate(events):
        index, kind = event[0], event[1]
        if kind not in EVENT_KINDS:
            raise ValueError(f"event {number}: unknown kind {kind}")
        if index < previous or index > len(beats):
            raise ValueError(f"event {number}: index {index} out of order or past the stream")
        previous = index

    def cut_tiles():
        for lane, state in enumerate(framing):
            if state.count:
                tiles.append(TileRecord(lane, state.first_beat, None, TILE_CUT, state.cfg))
            state.restart()
            state.discarding = False

    next_event = 0
    for index in range(len(beats) + 1):

        # Events before the beat
        while next_event < len(events) and events[next_event][0] == index:
            _, kind, address, data = events[next_event]
            event_positions.append([state.count for state in framing])
            if kind in (EVENT_WRITE, EVENT_READ) and index:
                access_end = max(index, access_end) + ACCESS_BEATS
                accesses.append((next_event, index, access_end))
                if error_access(kind, address, data):
                    error_accesses.append((index, access_end))
            if kind == EVENT_WRITE:
                registers.write(address, data)
                event_data.append(data)
            elif kind == EVENT_READ:
                event_data.append(registers.read(address))
            elif kind == EVENT_CORE_RESET:
                cut_tiles()
                registers.reset()
                event_data.append(data)
                resets.append((next_event, index))
            elif kind == EVENT_REGISTER_RESET:
                event_data.append(data)
                resets.append((next_event, index))
            else:
                if max(since_boundary) > 0xFF:
                    raise ValueError(f"event {next_event}: more than 255 tiles before a boundary")
                event_data.append(sum(count << (8 * lane) for lane, count in enumerate(since_boundary)))
                since_boundary = [0] * LANES
            next_event += 1

        if index == len(beats):
            break

        # Framing of the beat
        data, dest, last = beats[index]
        state = framing[dest]
        if state.discarding:
            if last:
                state.discarding = False
            continue

        if state.count == 0:
            state.first_beat = index
            state.cfg = registers.config()
        state.count += 1
        state.pixels.extend(beat_pixels(data))

        if state.count == BEATS_PER_TILE and last:
            record = TileRecord(dest, state.first_beat, index, TILE_PROCESSED, state.cfg, state.pixels)
            lanes[dest].extend(tile_output(state.pixels, state.cfg, levels))
            since_boundary[dest] += 1
            tiles.append(record)
            state.restart()
        elif last:
            tiles.append(TileRecord(dest, state.first_beat, index, TILE_EARLY, state.cfg))
            registers.frame_error(dest)
            frame_errors.append(index)
            state.restart()
        elif state.count == BEATS_PER_TILE:
            tiles.append(TileRecord(dest, state.first_beat, index, TILE_LATE, state.cfg))
            registers.frame_error(dest)
            frame_errors.append(index)
            state.restart()
            state.discarding = True

    # Timing guards
    for tile in tiles:
        if tile.result != TILE_PROCESSED:
            continue
        for _, access, end in accesses:
            if access - ACCESS_GUARD < tile.first_beat <= end + ACCESS_GUARD:
                raise ValueError(f"register access at beat {access} too close to the first beat "
                                 f"{tile.first_beat} of a lane {tile.lane} tile")
    for reset_order, reset in resets:
        for access_order, access, end in accesses:
            if access_order < reset_order and reset <= end + ACCESS_GUARD:
                raise ValueError(f"register access at beat {access} may still be open at the "
                                 f"reset at beat {reset}")
    for access, end in error_accesses:
        for error in frame_errors:
            if access - ACCESS_GUARD < error <= end + ACCESS_GUARD:
                raise ValueError(f"framing error record access at beat {access} too close to the "
                                 f"framing error at beat {error}")

    return StreamResult(lanes, tiles, event_data, event_positions)


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

CASE_FILES = ("counts.hex", "beats.hex", "events.hex", "lane0.hex", "lane1.hex", "lane2.hex",
              "lane3.hex")
BEAT_DIGITS = 52
EVENT_DIGITS = 18
WORD_DIGITS = 8


def pack_beat(data, dest, last):
    """208-bit line of beats.hex."""
    return data | (dest << 192) | (int(last) << 194)


def unpack_beat(line):
    """(tdata, tdest, tlast) of a beats.hex value; bits 191:184 are kept."""
    return line & ((1 << 192) - 1), (line >> 192) & 0x3, bool((line >> 194) & 1)


def pack_event(index, kind, address, data):
    """72-bit line of events.hex."""
    return (index << 48) | (kind << 40) | (address << 32) | data


def unpack_event(line):
    """(index, kind, address, data) of an events.hex value."""
    return line >> 48, (line >> 40) & 0xFF, (line >> 32) & 0xFF, line & 0xFFFFFFFF


def hex_lines(values, digits):
    """File text of one value a line, or one line of zeros for no values."""
    values = list(values) or [0]
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(folder, beats, events, lanes):
    """Writes the files of one case folder."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    counts = [len(beats), len(events)] + [len(pixels) for pixels in lanes]
    texts = {
        "counts.hex": hex_lines(counts, WORD_DIGITS),
        "beats.hex": hex_lines((pack_beat(*beat) for beat in beats), BEAT_DIGITS),
        "events.hex": hex_lines((pack_event(*event) for event in events), EVENT_DIGITS),
    }
    for lane, pixels in enumerate(lanes):
        texts[f"lane{lane}.hex"] = hex_lines(pixels, WORD_DIGITS)
    for name, text in texts.items():
        (folder / name).write_text(text)


def read_hex(path, digits, count):
    """The first count values of a hex file, each checked for its width."""
    values = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not re.fullmatch(f"[0-9a-fA-F]{{{digits}}}", line):
            raise ValueError(f"{path}:{number}: not a {digits}-digit hex value: {line!r}")
        values.append(int(line, 16))
    if len(values) != max(count, 1):
        raise ValueError(f"{path}: {len(values)} lines, expected {max(count, 1)}")
    return values[:count]


def read_case(folder):
    """Beats, events and expected lane pixels of a case folder."""
    folder = pathlib.Path(folder)
    counts = read_hex(folder / "counts.hex", WORD_DIGITS, 6)
    beats = [unpack_beat(value) for value in read_hex(folder / "beats.hex", BEAT_DIGITS, counts[0])]
    events = [unpack_event(value) for value in read_hex(folder / "events.hex", EVENT_DIGITS, counts[1])]
    lanes = [read_hex(folder / f"lane{lane}.hex", WORD_DIGITS, counts[2 + lane]) for lane in range(LANES)]
    return beats, events, lanes


def check_case(folder, levels):
    """Differences between a case folder and the model, as a list of messages."""
    beats, events, lanes = read_case(folder)
    result = run_stream(beats, events, levels)
    problems = []
    for number, (event, expected) in enumerate(zip(events, result.event_data)):
        if event[3] != expected:
            problems.append(f"event {number}: data {event[3]:#010x}, model {expected:#010x}")
    for lane in range(LANES):
        expected = result.lanes[lane]
        if len(lanes[lane]) != len(expected):
            problems.append(f"lane {lane}: {len(lanes[lane])} pixels, model {len(expected)}")
        for number, (found, wanted) in enumerate(zip(lanes[lane], expected)):
            if found != wanted:
                problems.append(f"lane {lane} pixel {number}: {found:08x}, model {wanted:08x}")
                break
    return problems


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def uniform_tile(color_of, depth_of):
    """A tile whose color and depth come from functions of (x, y)."""
    return [(*color_of(x, y), depth_of(x, y)) for y in range(TILE_SIZE) for x in range(TILE_SIZE)]


def core_colors(pixels):
    """Input colors of the 48 x 48 core as 30-bit words in raster order."""
    return [pack_color(*pixels[TILE_SIZE * y + x][:3])
            for y in range(CORE_FIRST, CORE_LAST + 1) for x in range(CORE_FIRST, CORE_LAST + 1)]


def rounded(value):
    """Nearest integer of a fraction, halves up."""
    value += fractions.Fraction(1, 2)
    return value.numerator // value.denominator


def selftest(levels=DEFAULT_LEVELS, seed=1):
    """Checks properties of the specification on the model; raises AssertionError on a miss."""
    check_levels(levels)
    rng = random.Random(seed)

    # Rounded division
    assert rdiv(1, 2) == 1 and rdiv(3, 2) == 2 and rdiv(5, 4) == 1
    assert rdiv(6, 4) == 2 and rdiv(7, 4) == 2 and rdiv(9, 0) == 0
    for _ in range(5000):
        weights = [rng.randrange(WEIGHT_MAX + 1) for _ in range(4)]
        values = [rng.randrange(4 * COLOR_MAX + 1) for _ in range(4)]
        numerator = sum(w * v for w, v in zip(weights, values))
        denominator = sum(weights)
        quotient = rdiv(numerator, denominator)
        if denominator:
            assert quotient == rounded(fractions.Fraction(numerator, denominator))
            assert quotient <= max(values)
        else:
            assert quotient == 0

    # Fill stays between v and P, and rounds halves up
    for _ in range(5000):
        top = rng.choice((4 * COLOR_MAX, RADIUS_MAX_VALUE))
        value = rng.randrange(top + 1)
        parent = rng.randrange(top + 1)
        weight = rng.randrange(WEIGHT_MAX + 1)
        result = fill(value, weight, parent)
        assert min(value, parent) <= result <= max(value, parent), (value, weight, parent)
        assert fill(value, 0, parent) == parent
        assert result == parent + rounded(fractions.Fraction((value - parent) * weight, 4096))

    # Blend interpolation rounds halves up
    for _ in range(5000):
        lower = rng.randrange(4 * COLOR_MAX + 1)
        upper = rng.randrange(4 * COLOR_MAX + 1)
        fraction = rng.randrange(256)
        result = interpolate(lower, upper, fraction)
        assert result == lower + rounded(fractions.Fraction((upper - lower) * fraction, 256))
        assert min(lower, upper) <= result <= max(lower, upper)

    # Pull keeps any weight and gives an empty group nothing
    for _ in range(2000):
        group = [(rng.randrange(4093), rng.randrange(4093), rng.randrange(4093),
                  rng.choice((0, 0, 1, 2, 3, rng.randrange(WEIGHT_MAX + 1))), rng.randrange(0x10000))
                 for _ in range(4)]
        parent = pull([group[:2], group[2:]])[0][0]
        assert (parent[WEIGHT] == 0) == all(pixel[WEIGHT] == 0 for pixel in group)
        if parent[WEIGHT] == 0:
            assert parent == (0, 0, 0, 0, 0)

    # A pixel at or in front of the focal plane zeroes the weight of its window
    near = Config(focus=20000, weight_gain=0xFFFF, radius_gain=0x100, radius_max=0xFFFF)
    depth = [[rng.choice((20000, 19000, 20016, 40000, 40000, 40000)) for _ in range(TILE_SIZE)]
             for _ in range(TILE_SIZE)]
    weight, _ = tile_weights(depth, near)
    for y in range(TILE_SIZE):
        for x in range(TILE_SIZE):
            window = [depth[v][u] for v in range(max(0, y - 1), min(TILE_SIZE, y + 2))
                      for u in range(max(0, x - 1), min(TILE_SIZE, x + 2))]
            assert (weight[y][x] == 0) == (min(window) <= near.focus), (x, y)

    # Constant color at full weight comes out unchanged
    full = Config(focus=0, weight_gain=0xFFFF, radius_gain=rng.randrange(0x10000),
                  radius_max=rng.randrange(0x10000))
    for color in ((0, 0, 0), (COLOR_MAX, COLOR_MAX, COLOR_MAX), (17, 512, 1000)):
        pixels = uniform_tile(lambda x, y: color, lambda x, y: rng.randrange(16, DEPTH_MAX + 1))
        assert tile_output(pixels, full, levels) == [pack_color(*color)] * CORE_PIXELS, color

    # Constant color at a low weight also comes out unchanged, because the
    # pyramid keeps color apart from its weight
    for weight_gain in (0x0001, 0x0040):
        faint = Config(focus=1000, weight_gain=weight_gain, radius_gain=rng.randrange(0x10000),
                       radius_max=rng.randrange(0x10000))
        for color in ((600, 600, 600), (1, 1022, 333)):
            pixels = uniform_tile(lambda x, y: color, lambda x, y: 1000 + 256 + rng.randrange(64))
            assert tile_output(pixels, faint, levels) == [pack_color(*color)] * CORE_PIXELS, color

    # Unit gains give W = Dd - F and RADIUS = |D - F| from the pixel's own depth
    unit = Config(focus=20000, weight_gain=0x100, radius_gain=0x100, radius_max=0xFFFF)
    weight, radius = tile_weights(depth, unit)
    dilated = dilate(depth)
    for y in range(TILE_SIZE):
        for x in range(TILE_SIZE):
            assert weight[y][x] == min(WEIGHT_MAX, max(0, dilated[y][x] - unit.focus))
            assert radius[y][x] == abs(depth[y][x] - unit.focus)

    # Foreground holes in a plain background vanish, and the radius stays uniform
    plain = Config(focus=10000, weight_gain=0x0800, radius_gain=0x0018, radius_max=0xFFFF)
    background = (300, 700, 55)
    holes = [(rng.randrange(TILE_SIZE), rng.randrange(TILE_SIZE)) for _ in range(40)]
    pixels = uniform_tile(lambda x, y: (rng.randrange(1024), 0, 0) if (x, y) in holes else background,
                          lambda x, y: rng.randrange(9000, 10001) if (x, y) in holes else 13200)
    detail = tile_detail(pixels, plain, levels)
    assert detail["output"] == [pack_color(*background)] * CORE_PIXELS
    for level in detail["filled"][1:]:
        assert all(pixel[RADIUS] == pixel_radius(13200, plain) for row in level for pixel in row)

    # Zero-weight tile gives the fill color
    fill_color = pack_color(0x3A5, 0x05A, 0x2C3)
    empty = Config(focus=30000, weight_gain=0xFFFF, radius_gain=0x0800, radius_max=0xFFFF,
                   fill_color=fill_color)
    pixels = uniform_tile(lambda x, y: (rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)),
                          lambda x, y: 30000 - ((x * y) % 7) * rng.randrange(4000))
    assert any(pixel[3] == empty.focus for pixel in pixels)
    detail = tile_detail(pixels, empty, levels)
    assert all(w == 0 for row in detail["weight"] for w in row)
    assert detail["output"] == [fill_color] * CORE_PIXELS

    # Radius 0 at full weight reproduces the input core
    still = Config(focus=0, weight_gain=0xFFFF, radius_gain=0, radius_max=0xFFFF)
    pixels = uniform_tile(lambda x, y: (rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)),
                          lambda x, y: rng.randrange(16, DEPTH_MAX + 1))
    assert tile_output(pixels, still, levels) == core_colors(pixels)

    # Dispatched pixels and beats carry the tile
    assert [beat_pixels(data) for data in tile_beats(pixels)] == \
        [pixels[4 * b:4 * b + 4] for b in range(BEATS_PER_TILE)]
    words = dispatched_pixels(pixels, still)
    assert words[0] >> 58 == 1 and words[-1] >> 58 == 2
    assert all((word >> 30) & 0xFFF == WEIGHT_MAX and (word >> 42) & 0xFFFF == 0 for word in words)

    # Framing: early, late and missing TLAST, each followed by a clean tile
    beats = tile_beats(pixels)
    stream = [(data, 1, index == 499) for index, data in enumerate(beats[:500])]
    stream += [(data, 1, index == 1023) for index, data in enumerate(beats)]
    stream += [(data, 1, index == 1029) for index, data in enumerate(beats + beats[:6])]
    stream += [(data, 1, index == 1023) for index, data in enumerate(beats)]
    stream += [(data, 1, index == 2047) for index, data in enumerate(beats + beats)]
    stream += [(data, 1, index == 1023) for index, data in enumerate(beats)]
    result = run_stream(stream, [(0, EVENT_WRITE, ADDRESS_RADIUS_GAIN, 0),
                                 (0, EVENT_WRITE, ADDRESS_FOCUS, 0),
                                 (0, EVENT_WRITE, ADDRESS_WEIGHT_GAIN, 0xFFFF)], levels)
    assert [tile.result for tile in result.tiles] == [TILE_EARLY, TILE_PROCESSED, TILE_LATE,
                                                      TILE_PROCESSED, TILE_LATE, TILE_PROCESSED]
    assert result.lanes[1] == core_colors(pixels) * 3
    assert result.lanes[0] == result.lanes[2] == result.lanes[3] == []

    # Framing error counts: every lane, the stop at 255, clears and resets
    registers = RegisterFile(levels)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0
    for lane, errors in enumerate((3, 7, 1, 300)):
        for _ in range(errors):
            registers.frame_error(lane)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0xFF010703
    assert registers.read(ADDRESS_FRAME_ERRORS | 3) == 0xFF010703
    registers.write(ADDRESS_FRAME_ERRORS, 0xFFFFFFF0)
    registers.write(ADDRESS_STATUS, 0xF)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0xFF010703
    registers.write(ADDRESS_FRAME_ERRORS | 1, 0xFFFFFF02)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0xFF010003
    registers.cycle(errors=0b1001, clears=0b0001)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0xFF010001
    registers.cycle(errors=0b0100, clears=0b1000)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0x00020001
    registers.reset()
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0

    # Framing error counts from a stream: single-beat tiles, an early TLAST,
    # beat 1,024 without TLAST, a register-port reset that keeps the counts,
    # a clear and a core reset that clears them. Beats of unfinished lane 1
    # and lane 3 tiles keep the accesses clear of the errors.
    def single(lane, count):
        return [(0, lane, True)] * count

    def filler(lane, count):
        return [(0, lane, False)] * count

    stream = single(0, 300) + single(1, 2)
    stream += filler(2, BEATS_PER_TILE) + single(2, 1)
    stream += filler(1, 699) + single(1, 1)
    stream += filler(3, 300)
    first = len(stream)
    stream += filler(1, 500) + single(2, 4) + filler(3, 300)
    second = len(stream)
    stream += filler(1, 400)
    third = len(stream)
    stream += filler(3, 10)
    events = [(first, EVENT_REGISTER_RESET, 0, 0),
              (first, EVENT_READ, ADDRESS_FRAME_ERRORS, 0),
              (first, EVENT_WRITE, ADDRESS_FRAME_ERRORS, 0xABCDEF01),
              (first, EVENT_READ, ADDRESS_FRAME_ERRORS, 0),
              (second, EVENT_READ, ADDRESS_FRAME_ERRORS, 0),
              (third, EVENT_CORE_RESET, 0, 0),
              (third, EVENT_READ, ADDRESS_FRAME_ERRORS, 0)]
    result = run_stream(stream, events, levels)
    results = [tile.result for tile in result.tiles]
    assert results.count(TILE_EARLY) == 307 and results.count(TILE_LATE) == 1
    assert results.count(TILE_CUT) == 2 and TILE_PROCESSED not in results
    assert result.event_data == [0, 0x000103FF, 0xABCDEF01, 0x00010300, 0x00050300, 0, 0]

    # A read or clear of FRAME_ERRORS near a framing error is refused
    for place, kind, data in ((-200, EVENT_READ, 0), (300, EVENT_READ, 0), (300, EVENT_WRITE, 0x4)):
        try:
            run_stream(stream, [(first + place, kind, ADDRESS_FRAME_ERRORS, data)], levels)
        except ValueError:
            continue
        raise AssertionError(f"a FRAME_ERRORS access at beat {first + place} was not refused")
    run_stream(stream, [(first + 300, EVENT_WRITE, ADDRESS_FRAME_ERRORS, 0x30),
                        (first + 300, EVENT_READ, ADDRESS_ID, 0)], levels)

    # Error mask: bits 3:0 alone, the mask before a write in the same cycle
    # decides, and a masked error records nothing even at a clear
    registers = RegisterFile(levels)
    registers.write(ADDRESS_ERROR_MASK | 2, 0xFFFFFFF5)
    assert registers.read(ADDRESS_ERROR_MASK) == 0x5 and registers.read(ADDRESS_ERROR_MASK + 4) == 0
    for lane in range(LANES):
        registers.frame_error(lane)
    assert registers.read(ADDRESS_STATUS) == 0xA and registers.read(ADDRESS_FRAME_ERRORS) == 0x01000100
    registers.cycle(errors=0b0011, mask=0b0010)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0x01000200 and registers.read(ADDRESS_ERROR_MASK) == 0x2
    registers.cycle(errors=0b0011, mask=0b0000)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0x01000201 and registers.read(ADDRESS_STATUS) == 0xB
    registers.write(ADDRESS_ERROR_MASK, 0x9)
    registers.cycle(errors=0b1001, clears=0b1001, status_clears=0b1001)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0x00000200 and registers.read(ADDRESS_STATUS) == 0x2
    registers.cycle(errors=0b0010, clears=0b0010, status_clears=0b0010)
    assert registers.read(ADDRESS_FRAME_ERRORS) == 0x00000100 and registers.read(ADDRESS_STATUS) == 0x2
    registers.reset()
    assert registers.read(ADDRESS_ERROR_MASK) == 0 and registers.read(ADDRESS_STATUS) == 0

    # Error mask in a stream: a register-port reset keeps it, a core reset
    # clears it, and a write of it near a framing error is refused
    stream = filler(0, 400) + single(1, 1) + single(2, 1) + filler(0, 400)
    kept = len(stream)
    stream += filler(3, 500) + single(1, 1) + filler(3, 400)
    cleared = len(stream)
    stream += filler(0, 500) + single(1, 1) + filler(0, 300)
    events = [(0, EVENT_WRITE, ADDRESS_ERROR_MASK, 0x2),
              (kept, EVENT_REGISTER_RESET, 0, 0),
              (kept, EVENT_READ, ADDRESS_ERROR_MASK, 0),
              (kept, EVENT_READ, ADDRESS_FRAME_ERRORS, 0),
              (kept, EVENT_READ, ADDRESS_STATUS, 0),
              (cleared, EVENT_CORE_RESET, 0, 0),
              (cleared, EVENT_READ, ADDRESS_ERROR_MASK, 0),
              (len(stream), EVENT_READ, ADDRESS_FRAME_ERRORS, 0),
              (len(stream), EVENT_READ, ADDRESS_STATUS, 0)]
    result = run_stream(stream, events, levels)
    assert result.event_data == [0x2, 0, 0x2, 0x00010000, 0x4, 0, 0, 0x00000100, 0x2]
    try:
        run_stream(stream, [(kept + 300, EVENT_WRITE, ADDRESS_ERROR_MASK, 0x1)], levels)
    except ValueError:
        pass
    else:
        raise AssertionError("an ERROR_MASK write near a framing error was not refused")

    # Fill schedule against the cycle table
    totals = {3: 1280, 4: 1376, 5: 1400}
    assert sum(count for _, count in fill_cycles(levels)) == totals[levels]


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(argv=None):
    """selftest, check of case folders, or the fill schedule."""
    parser = argparse.ArgumentParser(prog="brb_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    selftest_command = commands.add_parser("selftest", help="check the model against properties of the specification")
    selftest_command.add_argument("--levels", type=int, action="append")
    check_command = commands.add_parser("check", help="compare case folders with the model")
    check_command.add_argument("folders", nargs="+")
    check_command.add_argument("--levels", type=int)
    check_command.add_argument("--package", default=pathlib.Path(__file__).resolve().parent.parent
                               / "rtl" / "brb_pkg.sv")
    cycles_command = commands.add_parser("cycles", help="fill cycles at each pyramid depth")
    cycles_command.add_argument("--levels", type=int, action="append")
    arguments = parser.parse_args(argv)

    if arguments.command == "selftest":
        for levels in arguments.levels or list(LEVELS_RANGE):
            selftest(levels)
            print(f"selftest PYRAMID_LEVELS={levels}: pass")
        return 0

    if arguments.command == "cycles":
        for levels in arguments.levels or list(LEVELS_RANGE):
            cycles = fill_cycles(levels)
            listing = ", ".join(f"level {k}: {count}" for k, count in cycles)
            print(f"PYRAMID_LEVELS={levels}: {listing}; total {sum(c for _, c in cycles)}")
        return 0

    levels = arguments.levels or package_levels(arguments.package)
    failed = 0
    for folder in arguments.folders:
        problems = check_case(folder, levels)
        for problem in problems[:20]:
            print(f"{folder}: {problem}")
        print(f"{folder}: {'FAIL' if problems else 'pass'} (PYRAMID_LEVELS={levels})")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
