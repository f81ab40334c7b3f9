#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py  Writes the bench's test vectors under tests/cases
# -----------------------------------------------------------------------------

# Every file in tests/cases/<case>/ is generated here from the reference model,
# with fixed seeds, so that a second run gives the same bytes.

import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import brb_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "brb_pkg.sv"
CASES = ROOT / "tests" / "cases"

SIZE = model.TILE_SIZE
BEATS = model.BEATS_PER_TILE


# -----------------------------------------------------------------------------
# Scenes
# -----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def noise_grid(rng, cells, amplitude):
    """Smooth value noise, bilinear between random lattice points."""
    step = SIZE // cells
    lattice = [[rng.randrange(-amplitude, amplitude + 1) for _ in range(cells + 1)]
               for _ in range(cells + 1)]
    grid = []
    for y in range(SIZE):
        cell_y, part_y = divmod(y, step)
        row = []
        for x in range(SIZE):
            cell_x, part_x = divmod(x, step)
            total = (lattice[cell_y][cell_x] * (step - part_x) * (step - part_y)
                     + lattice[cell_y][cell_x + 1] * part_x * (step - part_y)
                     + lattice[cell_y + 1][cell_x] * (step - part_x) * part_y
                     + lattice[cell_y + 1][cell_x + 1] * part_x * part_y)
            row.append(total // (step * step))
        grid.append(row)
    return grid


def grain(rng, amplitude):
    return rng.randrange(-amplitude, amplitude + 1)


def background(rng, focus, near=(800, 6000), rise=(60, 400), far=True):
    """Textured color and depth of a background plane, with an optional far region."""
    base = [rng.randrange(150, 750) for _ in range(3)]
    slope_x = [rng.randrange(-5, 6) for _ in range(3)]
    slope_y = [rng.randrange(-5, 6) for _ in range(3)]
    texture = noise_grid(rng, 8, 70)
    tint = [noise_grid(rng, 4, 40) for _ in range(3)]

    near_depth = focus + rng.randrange(*near)
    depth_rise = rng.randrange(*rise)
    depth_tilt = rng.randrange(-80, 81)
    depth_texture = noise_grid(rng, 4, 150)

    horizon = rng.randrange(-12, 36) if far else -SIZE
    horizon_slope = rng.randrange(-24, 25)
    sky = [rng.randrange(300, 900) for _ in range(3)]
    far_depth = rng.randrange(56000, 64000)

    color = []
    depth = []
    for y in range(SIZE):
        color_row = []
        depth_row = []
        for x in range(SIZE):
            if y < horizon + (horizon_slope * x) // SIZE:
                color_row.append(tuple(clamp(sky[c] - 3 * y + tint[c][y][x] + grain(rng, 4), 0, 1023)
                                       for c in range(3)))
                depth_row.append(clamp(far_depth + depth_texture[y][x] + grain(rng, 20), 0, 0xFFFF))
            else:
                color_row.append(tuple(clamp(base[c] + (slope_x[c] * x + slope_y[c] * y) // 2
                                             + texture[y][x] + tint[c][y][x] + grain(rng, 6), 0, 1023)
                                       for c in range(3)))
                value = near_depth + (SIZE - 1 - y) * depth_rise + (depth_tilt * x) // 4
                depth_row.append(clamp(value + depth_texture[y][x] + grain(rng, 15), 0, 0xFFFF))
        color.append(color_row)
        depth.append(depth_row)
    return color, depth


def add_subject(rng, color, depth, focus, center=None, radii=None, edge=None):
    """Blends an elliptical subject at the focal plane with a soft depth edge into a scene."""
    center_x, center_y = center or (rng.randrange(-8, SIZE + 8), rng.randrange(-8, SIZE + 8))
    radius_x, radius_y = radii or (rng.randrange(10, 30), rng.randrange(10, 30))
    edge = edge or rng.randrange(2, 7)
    mean_radius = (radius_x + radius_y) // 2
    subject_color = [rng.randrange(200, 900) for _ in range(3)]
    subject_depth = focus - rng.randrange(0, 900)
    texture = noise_grid(rng, 8, 90)
    depth_texture = noise_grid(rng, 4, 400)

    for y in range(SIZE):
        for x in range(SIZE):
            scaled = ((x - center_x) * radius_y) ** 2 + ((y - center_y) * radius_x) ** 2
            rho = math.isqrt(scaled * 65536 // (radius_x * radius_y) ** 2)
            distance = (rho - 256) * mean_radius
            if distance >= edge * 256:
                continue
            front = min(focus, subject_depth + depth_texture[y][x])
            front_color = [clamp(subject_color[c] + texture[y][x] + grain(rng, 5), 0, 1023)
                           for c in range(3)]
            if distance <= 0:
                depth[y][x] = clamp(front, 0, 0xFFFF)
                color[y][x] = tuple(front_color)
            else:
                alpha = distance // edge
                depth[y][x] = clamp(focus + (alpha * (depth[y][x] - focus)) // 256, 0, 0xFFFF)
                color[y][x] = tuple((front_color[c] * (256 - alpha) + color[y][x][c] * alpha) // 256
                                    for c in range(3))


def add_post(rng, color, depth, focus):
    """A thin vertical foreground post, one or two pixels wide."""
    column = rng.randrange(0, SIZE - 1)
    width = rng.randrange(1, 3)
    shade = [rng.randrange(50, 300) for _ in range(3)]
    for y in range(rng.randrange(0, 30), SIZE):
        for x in range(column, column + width):
            depth[y][x] = focus - rng.randrange(0, 200)
            color[y][x] = tuple(clamp(shade[c] + grain(rng, 8), 0, 1023) for c in range(3))


def pixels_of(color, depth):
    """Raster list of (red, green, blue, depth)."""
    return [(*color[y][x], depth[y][x]) for y in range(SIZE) for x in range(SIZE)]


def scene(rng, focus, subject=True, post=False, far=True):
    """A realistic tile: background plane, far region, subject and post."""
    color, depth = background(rng, focus, far=far)
    if subject:
        add_subject(rng, color, depth, focus)
    if post:
        add_post(rng, color, depth, focus)
    return pixels_of(color, depth)


def workload_scene(rng, focus):
    """A scene drawn from the usual mix of subject, post and far region."""
    return scene(rng, focus, subject=rng.randrange(4) != 0, post=rng.randrange(3) == 0,
                 far=rng.randrange(3) != 0)


# Content tiles

def zero_weight_tile(rng, focus):
    """Every pixel at or in front of the focal plane."""
    color, depth = background(rng, focus)
    texture = noise_grid(rng, 4, 1500)
    for y in range(SIZE):
        for x in range(SIZE):
            depth[y][x] = clamp(focus - 1200 + texture[y][x], 0, focus)
    return pixels_of(color, depth)


def block_tile(rng, focus):
    """Background with one aligned 8 x 8 foreground block, a zero-weight level-3 pixel."""
    color, depth = background(rng, focus, far=False)
    shade = [rng.randrange(100, 400) for _ in range(3)]
    for y in range(32, 40):
        for x in range(24, 32):
            depth[y][x] = focus - rng.randrange(0, 300)
            color[y][x] = tuple(clamp(shade[c] + grain(rng, 10), 0, 1023) for c in range(3))
    return pixels_of(color, depth)


def edge_tile(rng, focus):
    """Foreground strips on every edge, corner blocks and single corner pixels."""
    color, depth = background(rng, focus, far=False)
    shade = [rng.randrange(100, 400) for _ in range(3)]
    places = set()
    places |= {(x, 0) for x in range(10, 41)}
    places |= {(x, y) for x in range(0, 10) for y in range(20, 51)}
    places |= {(x, 63) for x in range(30, 64)}
    places |= {(63, y) for y in range(0, 64, 2)}
    places |= {(0, 0), (63, 0), (1, 62), (62, 62), (63, 63)}
    places |= {(x, y) for x in range(60, 64) for y in range(40, 44)}
    for x, y in places:
        depth[y][x] = focus - rng.randrange(0, 300)
        color[y][x] = tuple(clamp(shade[c] + grain(rng, 10), 0, 1023) for c in range(3))
    return pixels_of(color, depth)


def background_tile(rng, focus):
    """No foreground and no far region, every weight above 0."""
    color, depth = background(rng, focus, near=(300, 2000), rise=(20, 120), far=False)
    return pixels_of(color, depth)


def depth_extreme_tile(rng, focus):
    """Depths 0, 65535, F - 1, F, F + 1 and F + 16 in bands and checks."""
    color, depth = background(rng, focus, far=False)
    values = (0, 0xFFFF, focus - 1, focus, focus + 1, focus + 16, focus + 15, 0xFFFE)
    for y in range(SIZE):
        for x in range(SIZE):
            if y < 16:
                depth[y][x] = values[(x // 8) % len(values)]
            elif y < 32:
                depth[y][x] = values[(x + y) % len(values)]
            elif y >= 48:
                depth[y][x] = focus + 1 if (x + y) % 2 else 0xFFFF
    return pixels_of(color, depth)


def color_extreme_tile(rng, focus):
    """Colors 0 and 1023 in stripes and checks over a scene with a subject."""
    color, depth = background(rng, focus)
    add_subject(rng, color, depth, focus, center=(32, 40), radii=(14, 18), edge=3)
    for y in range(SIZE):
        for x in range(SIZE):
            if (x // 4 + y // 8) % 2:
                color[y][x] = (1023, 1023, 1023) if (x + y) % 3 else (0, 1023, 0)
            else:
                color[y][x] = (0, 0, 0) if (x * y) % 5 else (1023, 0, 1023)
    return pixels_of(color, depth)


# Rounding tiles

def edge_values(base, step, weight_sum, low, high, margin=2, above=False):
    """Every v in low..high for which base + step * v lies just below (or above) a rounding step."""
    modulus = 2 * weight_sum
    start = (2 * base + weight_sum) % modulus
    stride = (2 * step) % modulus
    divisor = math.gcd(stride, modulus)
    period = modulus // divisor
    inverse = pow(stride // divisor, -1, period) if period > 1 else 0
    targets = range(0, 2 * margin) if above else range(modulus - 2 * margin, modulus)
    found = []
    for target in targets:
        gap = (target - start) % modulus
        if gap % divisor:
            continue
        first = (gap // divisor) * inverse % period
        if first < low:
            first += (low - first + period - 1) // period * period
        found.extend(range(first, high + 1, period))
    return sorted(found)


def rounding_tile(rng, cfg):
    """Column stripes whose 2 x 2 sums of color and radius lie just below a rounding step."""
    # At unit weight gain the odd columns set every weight, because each even
    # pixel lies deeper than both of its odd neighbours. The depth of an even
    # pixel then sets its radius alone.
    assert cfg.weight_gain == 0x100 and 256 % cfg.radius_gain == 0
    unit = 256 // cfg.radius_gain
    odd = [rng.randrange(2200, 3400) for _ in range(SIZE // 2)]

    # Edge columns outside the core: foreground, then saturated weights
    odd[0], odd[1], odd[-2], odd[-1] = -60, 4600, 4800, -30

    # Radii stay below 512, so every core pixel blends levels 1 and 2.
    top = 511

    # Radius sums of each core column pair
    sums = {}
    for i in range(model.CORE_FIRST // 2, model.CORE_LAST // 2 + 1):
        for _ in range(60):
            left = min(odd[i - 1], odd[i])
            low = -(-max(odd[i - 1], odd[i]) // unit)
            base = 2 * odd[i] * ((odd[i] * cfg.radius_gain) >> 8)
            found = edge_values(base, left, 2 * (left + odd[i]), 2 * low, 2 * top)
            if found:
                sums[i] = (low, found)
                break
            odd[i] = rng.randrange(2200, 3400)

    depth = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE // 2):
        deepest = max(odd[max(i - 1, 0)], odd[i], 0)
        for j in range(SIZE // 2):
            depth[2 * j][2 * i + 1] = depth[2 * j + 1][2 * i + 1] = cfg.focus + odd[i]
            if i in sums:
                low, found = sums[i]
                total = rng.choice(found)
                upper = rng.randrange(max(low, total - top), min(top, total - low) + 1)
                depth[2 * j][2 * i] = cfg.focus + unit * upper
                depth[2 * j + 1][2 * i] = cfg.focus + unit * (total - upper)
            else:
                depth[2 * j][2 * i] = cfg.focus + deepest + rng.randrange(0, 500)
                depth[2 * j + 1][2 * i] = cfg.focus + deepest + rng.randrange(0, 500)

    # Red and green alternate between level-1 pixels, so blends of levels 1
    # and 2 move with the radius. Each channel of a core group is then drawn
    # just below a rounding step.
    weight, _ = model.tile_weights(depth, cfg)
    color = [[None] * SIZE for _ in range(SIZE)]
    for j in range(SIZE // 2):
        for i in range(SIZE // 2):
            bright = (i + j) % 2 == 0
            ranges = [(900, 1023), (0, 99), (0, 1023)] if bright else [(0, 99), (900, 1023), (0, 1023)]
            group = [(2 * i + a, 2 * j + b) for b in (0, 1) for a in (0, 1)]
            weights = [weight[y][x] for x, y in group]
            values = [[rng.randrange(low, high + 1) for low, high in ranges] for _ in group]
            core = model.CORE_FIRST // 2 <= min(i, j) and max(i, j) <= model.CORE_LAST // 2
            if core and weights[3] and sum(weights):
                for channel, (low, high) in enumerate(ranges):
                    for _ in range(40):
                        drawn = [rng.randrange(low, high + 1) for _ in range(3)]
                        base = sum(w * 4 * v for w, v in zip(weights, drawn))
                        found = edge_values(base, 4 * weights[3], sum(weights), low, high)
                        if found:
                            for place, value in enumerate(drawn + [rng.choice(found)]):
                                values[place][channel] = value
                            break
            for (x, y), value in zip(group, values):
                color[y][x] = tuple(value)
    return pixels_of(color, depth)


def odd_sum_tile(rng, cfg):
    """Groups of odd weight sum whose color sums lie just above a rounding step."""
    # Every pixel sits at a radius of about one level, where the blend takes
    # level 1 nearly as it is, so a level-1 color one step off shows.
    assert cfg.weight_gain == 0x100 and 256 % cfg.radius_gain == 0
    unit = 256 // cfg.radius_gain
    depth = [[cfg.focus + 256 * unit + rng.randrange(0, 16) for _ in range(SIZE)] for _ in range(SIZE)]
    weight, _ = model.tile_weights(depth, cfg)

    # A nearer pixel at (4a + 2, 4b + 2) lowers the weight of just one pixel of
    # the group at (4a, 4b). Its depth makes that group's weight sum odd.
    targets = []
    for j in range(0, SIZE // 2 - 1, 2):
        for i in range(0, SIZE // 2 - 1, 2):
            others = weight[2 * j][2 * i] + weight[2 * j][2 * i + 1] + weight[2 * j + 1][2 * i]
            offset = rng.randrange(unit * 128, unit * 256 - 2)
            offset += (1 + others + offset) % 2
            depth[2 * j + 2][2 * i + 2] = cfg.focus + offset
            targets.append((i, j))
    weight, _ = model.tile_weights(depth, cfg)

    # The color of the lowered pixel puts each channel just above a step.
    color = [[[rng.randrange(0, 1024) for _ in range(3)] for _ in range(SIZE)] for _ in range(SIZE)]
    for i, j in targets:
        group = [(2 * i + a, 2 * j + b) for b in (0, 1) for a in (0, 1)]
        weights = [weight[y][x] for x, y in group]
        assert sum(weights) % 2 == 1
        for channel in range(3):
            for _ in range(40):
                drawn = [rng.randrange(0, 1024) for _ in range(3)]
                base = sum(w * 4 * v for w, v in zip(weights, drawn))
                found = edge_values(base, 4 * weights[3], sum(weights), 0, 1023, margin=1, above=True)
                if found:
                    for (x, y), value in zip(group, drawn + [rng.choice(found)]):
                        color[y][x][channel] = value
                    break
    return pixels_of([[tuple(value) for value in row] for row in color], depth)


def faint_tile(rng, focus, levels):
    """Background just behind the focal plane at one small weight, the coarsest summing to 1,024."""
    color, depth = background(rng, focus, far=False)
    offset = 1024 // (SIZE >> (levels - 1)) ** 2
    texture = noise_grid(rng, 4, 1500)
    # One pixel of each 2 x 2 group holds the minimum of every window.
    for y in range(SIZE):
        for x in range(SIZE):
            rise = 0 if x % 2 == 0 and y % 2 == 0 else abs(texture[y][x]) + rng.randrange(0, 40)
            depth[y][x] = focus + offset + rise
    return pixels_of(color, depth)


def patch_tile(rng, focus, levels):
    """Foreground but for one aligned block under one coarsest pixel, of weight 1,024."""
    color, depth = background(rng, focus, far=False)
    for y in range(SIZE):
        for x in range(SIZE):
            depth[y][x] = focus - rng.randrange(0, 3000)
    side = 1 << (levels - 1)
    left = side * rng.randrange(model.CORE_FIRST // side, (model.CORE_LAST + 1) // side)
    top = side * rng.randrange(model.CORE_FIRST // side, (model.CORE_LAST + 1) // side)
    shade = [rng.randrange(100, 900) for _ in range(3)]
    # A ring of one pixel keeps foreground out of the block's windows.
    for y in range(top - 1, top + side + 1):
        for x in range(left - 1, left + side + 1):
            depth[y][x] = focus + 1024
            color[y][x] = tuple(clamp(shade[c] + grain(rng, 30), 0, 1023) for c in range(3))
    return pixels_of(color, depth)


# Tiles for the reset values

# The bench's host writes RADIUS_MAX values of 0x2468 and more just after a
# core reset, while a tile may already be landing. Radii below the lowest of
# them give the same result with any of them.
RADIUS_MAX_AFTER_RESET = 0x2468


def reset_scene(rng):
    """A scene for the settings' reset values: focal plane at depth 0, unit gains."""
    # Depths of a few hundred give radii across the three lowest levels, a far
    # band above the horizon saturates the weight, and the subject sits at 0.
    # Every radius stays below RADIUS_MAX_AFTER_RESET.
    color, depth = background(rng, 0, far=False)
    texture = noise_grid(rng, 4, 220)
    base = rng.randrange(260, 380)
    slope = rng.randrange(-3, 4)
    horizon = rng.randrange(2, 12)
    far_depth = rng.randrange(5000, 9000)
    for y in range(SIZE):
        for x in range(SIZE):
            if y < horizon:
                depth[y][x] = far_depth + grain(rng, 50)
            else:
                depth[y][x] = clamp(base + slope * (x - SIZE // 2) + texture[y][x] + grain(rng, 10), 1, 0xFFFF)
    add_subject(rng, color, depth, 0)
    assert max(max(row) for row in depth) < RADIUS_MAX_AFTER_RESET
    return pixels_of(color, depth)


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

def clean(pixels):
    """A whole tile with TLAST on beat 1,024."""
    return [(data, index == BEATS - 1) for index, data in enumerate(model.tile_beats(pixels))]


def early(pixels, count):
    """The first beats of a tile, TLAST on the last of them."""
    return [(data, index == count - 1) for index, data in enumerate(model.tile_beats(pixels)[:count])]


def late(pixels, extra, count):
    """A tile without TLAST on beat 1,024, with TLAST on beat count."""
    data = model.tile_beats(pixels) + model.tile_beats(extra)[:count - BEATS]
    return [(word, index == count - 1) for index, word in enumerate(data)]


def merged(first, second):
    """Two tiles with the first TLAST left out."""
    return [(data, False) for data in model.tile_beats(first)] + clean(second)


def round_robin(lanes):
    """One beat of each lane in turn, skipping lanes that have no beats left."""
    beats = []
    position = [0] * model.LANES
    while any(position[lane] < len(lanes[lane]) for lane in range(model.LANES)):
        for lane in range(model.LANES):
            if position[lane] < len(lanes[lane]):
                data, last = lanes[lane][position[lane]]
                beats.append((data, lane, last))
                position[lane] += 1
    return beats


def shuffled(rng, lanes):
    """Beats of the lanes in a seeded random order, each lane's beats kept in order."""
    order = [lane for lane in range(model.LANES) for _ in lanes[lane]]
    rng.shuffle(order)
    position = [0] * model.LANES
    beats = []
    for lane in order:
        data, last = lanes[lane][position[lane]]
        beats.append((data, lane, last))
        position[lane] += 1
    return beats


def with_junk(rng, beats):
    """Fills the ignored bits 191:184 of every beat."""
    return [(data | (rng.randrange(1, 256) << 184), dest, last) for data, dest, last in beats]


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def settings(levels, focus, weight_gain=175, fill_color=(0x3A0, 0x120, 0x2C0), radius_depth=30000):
    """Register values for which weights span 0 to 4095 and radii span the levels."""
    top = 256 * (levels - 1)
    return {
        model.ADDRESS_FOCUS: focus,
        model.ADDRESS_WEIGHT_GAIN: weight_gain,
        model.ADDRESS_RADIUS_GAIN: -(-top * 256 // radius_depth),
        model.ADDRESS_RADIUS_MAX: top + 64,
        model.ADDRESS_FILL_COLOR: model.pack_color(*fill_color),
    }


def writes(index, values):
    """Write events of a register set, in address order."""
    return [(index, model.EVENT_WRITE, address, data) for address, data in sorted(values.items())]


def reads(index, addresses):
    """Read events; the model fills in the expected data."""
    return [(index, model.EVENT_READ, address, 0) for address in addresses]


def opening(values):
    """Events at index 0: the settings and a read of ID."""
    return writes(0, values) + reads(0, [model.ADDRESS_ID])


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload(levels):
    rng = random.Random(101)
    focus = 8000
    lanes = [[] for _ in range(model.LANES)]
    for _ in range(3):
        for lane in range(model.LANES):
            lanes[lane] += clean(workload_scene(rng, focus))
    return round_robin(lanes), opening(settings(levels, focus))


def case_order(levels):
    rng = random.Random(202)
    focus = 20000
    counts = {0: 2, 1: 2, 2: 1, 3: 1}
    lanes = [[] for _ in range(model.LANES)]
    for lane in range(model.LANES):
        for _ in range(counts[lane]):
            lanes[lane] += clean(workload_scene(rng, focus))
    first = [(data, 2, last) for data, last in lanes[2]]
    lanes[2] = []
    beats = with_junk(rng, first + shuffled(rng, lanes))
    return beats, opening(settings(levels, focus, weight_gain=120))


def case_content(levels):
    rng = random.Random(303)
    focus = 8000
    fill_color = (0x2E5, 0x0C8, 0x1F3)
    lanes = [
        clean(zero_weight_tile(rng, focus)) + clean(scene(rng, focus, post=True)),
        clean(block_tile(rng, focus)) + clean(depth_extreme_tile(rng, focus)),
        clean(edge_tile(rng, focus)) + clean(color_extreme_tile(rng, focus)),
        clean(background_tile(rng, focus)) + clean(background_tile(rng, focus)),
    ]
    events = opening(settings(levels, focus, fill_color=fill_color))
    extreme = {model.ADDRESS_WEIGHT_GAIN: 0xFFFF, model.ADDRESS_RADIUS_GAIN: 0xFFFF,
               model.ADDRESS_RADIUS_MAX: 0xFFFF}
    middle = 4 * 512
    events += writes(middle, extreme)
    return round_robin(lanes), events


def case_framing(levels):
    rng = random.Random(404)
    focus = 12000
    faults = (
        lambda: early(workload_scene(rng, focus), 500),
        lambda: late(workload_scene(rng, focus), workload_scene(rng, focus), 1030),
        lambda: merged(workload_scene(rng, focus), workload_scene(rng, focus)),
    )
    lanes = [[] for _ in range(model.LANES)]
    for lane in range(model.LANES):
        for turn in range(3):
            lanes[lane] += faults[(lane + turn) % 3]()
            lanes[lane] += clean(workload_scene(rng, focus))
    beats = with_junk(rng, round_robin(lanes))
    return beats, opening(settings(levels, focus, weight_gain=220))


def case_config(levels):
    rng = random.Random(505)
    first = settings(levels, 8000)
    second = settings(levels, 16000, weight_gain=300, fill_color=(0x050, 0x3F0, 0x200),
                      radius_depth=52000)
    second[model.ADDRESS_RADIUS_MAX] = 256 * (levels - 2) + 88
    third = {model.ADDRESS_FOCUS: 5000, model.ADDRESS_FILL_COLOR: model.pack_color(0x155, 0x2AA, 0x3FF)}
    lanes = [[] for _ in range(model.LANES)]
    for focus in (8000, 16000, 5000):
        lanes[0] += clean(zero_weight_tile(rng, 4000))
        for lane in range(1, model.LANES):
            lanes[lane] += clean(workload_scene(rng, focus))
    first_middle = 4 * 512
    second_middle = 4 * BEATS + 4 * 600
    events = opening(first)
    events += writes(first_middle, second) + reads(first_middle, [model.ADDRESS_FOCUS])
    events += writes(second_middle, third) + reads(second_middle, [model.ADDRESS_FILL_COLOR])
    return round_robin(lanes), events


def case_core_reset(levels):
    rng = random.Random(606)
    focus = 8000
    values = settings(levels, focus)
    cut = 400
    lanes = [[] for _ in range(model.LANES)]
    remainders = [[] for _ in range(model.LANES)]
    for lane in range(model.LANES):
        lanes[lane] += clean(workload_scene(rng, focus))
        cut_tile = clean(workload_scene(rng, focus))
        lanes[lane] += cut_tile[:cut]
        remainders[lane] = cut_tile[cut:] + clean(workload_scene(rng, focus))
    before = round_robin(lanes)
    reset = len(before)
    events = opening(values)
    events += [(reset, model.EVENT_OUTPUT_BOUNDARY, 0, 0), (reset, model.EVENT_CORE_RESET, 0, 0)]
    events += reads(reset, [model.ADDRESS_FOCUS, model.ADDRESS_RADIUS_MAX])
    events += writes(reset, values)
    return before + round_robin(remainders), events


def case_reg_reset(levels):
    rng = random.Random(707)
    focus = 8000
    lanes = [[] for _ in range(model.LANES)]
    for _ in range(2):
        for lane in range(model.LANES):
            lanes[lane] += clean(workload_scene(rng, focus))
    middle = 4 * 512
    events = opening(settings(levels, focus))
    events += [(middle, model.EVENT_REGISTER_RESET, 0, 0)]
    events += reads(middle, [model.ADDRESS_FOCUS, model.ADDRESS_WEIGHT_GAIN, model.ADDRESS_RADIUS_GAIN,
                             model.ADDRESS_RADIUS_MAX, model.ADDRESS_FILL_COLOR, 0x1C])
    # The upper half of the data and the low address bits are ignored.
    events += [(middle, model.EVENT_WRITE, model.ADDRESS_FOCUS | 3, 0xABCD0000 | 11000),
               (middle, model.EVENT_WRITE, model.ADDRESS_ID, 0xFFFFFFFF)]
    events += reads(middle, [model.ADDRESS_FOCUS, model.ADDRESS_ID])
    return round_robin(lanes), events


def case_rounding(levels):
    rng = random.Random(808)
    focus = 10000
    values = settings(levels, focus, weight_gain=0x100, fill_color=(0x155, 0x2AA, 0x0F0))
    # Unit weight gain and a radius gain of 1/8 let the depths set weights and
    # radii exactly.
    values[model.ADDRESS_RADIUS_GAIN] = 0x20
    cfg = model.Config(focus=focus, weight_gain=0x100, radius_gain=0x20,
                       radius_max=values[model.ADDRESS_RADIUS_MAX],
                       fill_color=values[model.ADDRESS_FILL_COLOR])
    kinds = (
        lambda: rounding_tile(rng, cfg),
        lambda: faint_tile(rng, focus, levels),
        lambda: patch_tile(rng, focus, levels),
    )
    lanes = [[] for _ in range(model.LANES)]
    for turn in range(len(kinds)):
        for lane in range(model.LANES):
            lanes[lane] += clean(kinds[(lane + turn) % len(kinds)]())
    for lane in range(model.LANES):
        lanes[lane] += clean(odd_sum_tile(rng, cfg))
    return round_robin(lanes), opening(values)


# Lane-1 beats sent alone after a whole lane-0 tile, one every four cycles, so
# that the core reset after them meets lane 0 at the end of land, in drain, in
# the tile mean, in fill and in blend. The counts were set by runs of the bench
# with this case's plusargs, reading the lane's phase at each reset. The bench
# cannot see the phase, so a change of the lane's or the bench's timing can
# move these resets, drain and the mean above all (31 and 20 cycles).
PHASE_WAITS = (0, 24, 31, 200, 560)

# Lane-2 beats after 1,023 of lane 1, so that both back-to-back tiles have
# left through the output stalls before the last reset
IDLE_WAIT = 600


def case_lane_phases(levels):
    rng = random.Random(909)
    beats = []
    events = reads(0, [model.ADDRESS_ID])

    def send(lane, stream):
        beats.extend((data, lane, last) for data, last in stream)

    def core_reset():
        events.extend([(len(beats), model.EVENT_OUTPUT_BOUNDARY, 0, 0),
                       (len(beats), model.EVENT_CORE_RESET, 0, 0)])

    # Every tile after a reset starts at once, with the settings' reset values.
    # The first reset cuts a tile in mid-pull.
    send(0, clean(reset_scene(rng))[:600])
    core_reset()
    for wait in PHASE_WAITS:
        send(0, clean(reset_scene(rng)))
        send(1, clean(reset_scene(rng))[:wait])
        core_reset()

    # Two tiles back to back, whose output must be complete at the reset that
    # follows, because a boundary with no tile listed after it comes first
    send(0, clean(reset_scene(rng)))
    send(0, clean(reset_scene(rng)))
    events.append((len(beats), model.EVENT_OUTPUT_BOUNDARY, 0, 0))
    send(1, clean(reset_scene(rng))[:BEATS - 1])
    send(2, clean(reset_scene(rng))[:IDLE_WAIT])
    core_reset()
    send(0, clean(reset_scene(rng)))
    return beats, events


# Every lane sends partial tiles in turn, each cancelled by TLAST on beat
# MASK_PARTIAL, so that a round ends in one framing error a lane. The round's
# accesses fall at beat MASK_ACCESS of the partial tiles, clear of the errors
# before and after them.
MASK_PARTIAL = 600
MASK_ACCESS = 350
MASK_ROUNDS = (0x1, 0x2, 0x4, 0x8, 0xF, 0xB)


def case_error_mask(levels):
    rng = random.Random(1010)
    focus = 12000
    values = settings(levels, focus, weight_gain=220)
    beats, events = case_framing(levels)
    events = [(0, model.EVENT_WRITE, model.ADDRESS_FRAME_ERRORS, 0xF),
              (0, model.EVENT_WRITE, model.ADDRESS_STATUS, 0xF),
              (0, model.EVENT_WRITE, model.ADDRESS_ERROR_MASK, 0x0)] + events
    records = [model.ADDRESS_FRAME_ERRORS, model.ADDRESS_STATUS, model.ADDRESS_ERROR_MASK]

    def partial_round():
        middle = len(beats) + model.LANES * MASK_ACCESS
        lanes = [early(workload_scene(rng, focus), MASK_PARTIAL) for _ in range(model.LANES)]
        beats.extend(with_junk(rng, round_robin(lanes)))
        return middle

    # Each lane masked alone, then all four with a whole tile a lane, then
    # lane 2 unmasked. Bits 31:4 of each write are random.
    for mask in MASK_ROUNDS:
        middle = partial_round()
        events.extend(reads(middle, records[:2]))
        events.append((middle, model.EVENT_WRITE, model.ADDRESS_STATUS, 0xF))
        events.append((middle, model.EVENT_WRITE, model.ADDRESS_ERROR_MASK, mask | rng.randrange(1 << 28) << 4))
        events.extend(reads(middle, [model.ADDRESS_ERROR_MASK]))
        if mask == 0xF:
            beats.extend(with_junk(rng, round_robin([clean(workload_scene(rng, focus))
                                                     for _ in range(model.LANES)])))

    # Register-port reset, which keeps the mask
    middle = partial_round()
    events.append((middle, model.EVENT_OUTPUT_BOUNDARY, 0, 0))
    events.append((middle, model.EVENT_REGISTER_RESET, 0, 0))
    events.extend(reads(middle, records[::-1]))
    events.append((middle, model.EVENT_WRITE, model.ADDRESS_STATUS, 0xF))

    # Core reset, which clears it, with the settings written again. The reads
    # ahead of it show the errors under the kept mask.
    start = len(beats)
    middle = partial_round()
    events.extend(reads(start + model.LANES * 100, records[:2]))
    events.append((middle, model.EVENT_OUTPUT_BOUNDARY, 0, 0))
    events.append((middle, model.EVENT_CORE_RESET, 0, 0))
    events.extend(reads(middle, records[::-1]))
    events.extend(writes(middle, values))
    beats.extend(with_junk(rng, round_robin([clean(workload_scene(rng, focus)) for _ in range(model.LANES)])))
    events.extend(reads(len(beats), records + [model.ADDRESS_ERROR_MASK + 4]))
    return beats, events


def case_frame_behind(levels):
    rng = random.Random(1111)
    focus = 8000
    beats = [(data, 0, last) for data, last in clean(scene(rng, focus, post=True))]
    return beats, opening(settings(levels, focus))


CASE_LIST = [
    ("workload",   case_workload,   "three clean tiles a lane in round-robin order, for throughput and power"),
    ("order",      case_order,      "a whole lane 2 tile, then lanes 0, 1 and 3 shuffled, with junk in bits 191:184"),
    ("content",    case_content,    "zero weight, 8 x 8 block, edges and corners, all background, then extreme gains"),
    ("framing",    case_framing,    "early, late and missing TLAST on every lane, each followed by a clean tile"),
    ("config",     case_config,     "mid-tile writes of every setting, taking effect from each lane's next tile"),
    ("core_reset", case_core_reset, "core reset at beat 400 of each lane, resumed mid-tile, settings written again"),
    ("reg_reset",  case_reg_reset,  "register-port reset in mid-tile, settings kept, accesses right after it"),
    ("rounding",   case_rounding,   "pull sums just below a rounding step, coarsest weights summing to 1,024, odd weight sums"),
    ("lane_phases", case_lane_phases, "core reset in every lane phase, each followed at once by a tile, back-to-back tiles"),
    ("error_mask", case_error_mask, "the framing case, then rounds of partial tiles with each lane masked alone, all four, "
                                    "lane 2 unmasked, and each reset alone"),
    ("frame_behind", case_frame_behind, "one lane 0 tile, behind whose blend the bench sends framing errors of lane 1"),
]


# -----------------------------------------------------------------------------
# Checks on the generated traffic
# -----------------------------------------------------------------------------

# Cases whose core resets follow whole tiles, timed to the lane phases
PHASE_CASES = {"lane_phases"}


def check_spans(name, result, levels):
    """Weights reach 0 and 4095 and radii reach every level of the pyramid."""
    weights = set()
    radius_levels = set()
    for tile in result.tiles:
        if tile.result != model.TILE_PROCESSED:
            continue
        weight, radius = model.tile_weights(model.depth_grid(tile.pixels), tile.cfg)
        weights |= {value for row in weight for value in row}
        radius_levels |= {min(value, 256 * (levels - 1)) >> 8 for row in radius for value in row}
    if not {0, model.WEIGHT_MAX} <= weights or len(weights) < 100:
        raise SystemExit(f"{name}: weights do not span 0 to 4095")
    if radius_levels != set(range(levels)):
        raise SystemExit(f"{name}: radii reach levels {sorted(radius_levels)} only")


def check_middles(name, result, events):
    """Writes and resets after index 0 fall in beats 256 to 768 of a tile on every lane."""
    if name in PHASE_CASES:
        return
    reset_index = None
    for (index, kind, _, _), positions in zip(events, result.event_positions):
        if index == 0 or kind in (model.EVENT_READ, model.EVENT_OUTPUT_BOUNDARY) or index == reset_index:
            continue
        if not all(256 <= count <= 768 for count in positions):
            raise SystemExit(f"{name}: event of kind {kind} at beat {index} with lanes at beats {positions}")
        if kind == model.EVENT_CORE_RESET:
            reset_index = index


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    try:
        levels = model.package_levels(PACKAGE)
    except (OSError, ValueError) as error:
        raise SystemExit(f"gen_cases.py: cannot read PYRAMID_LEVELS: {error}")

    for name, build, _ in CASE_LIST:
        beats, events = build(levels)
        result = model.run_stream(beats, events, levels)
        check_middles(name, result, events)
        check_spans(name, result, levels)
        events = [(index, kind, address, data)
                  for (index, kind, address, _), data in zip(events, result.event_data)]
        model.write_case(CASES / name, beats, events, result.lanes)
        tally = {}
        for tile in result.tiles:
            tally[tile.result] = tally.get(tile.result, 0) + 1
        listing = ", ".join(f"{count} {kind}" for kind, count in sorted(tally.items()))
        print(f"{name}: {len(beats)} beats, {len(events)} events, tiles: {listing}")
    print(f"PYRAMID_LEVELS={levels}")


if __name__ == "__main__":
    main()
