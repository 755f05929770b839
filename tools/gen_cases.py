#!/usr/bin/env python3
# Test case generator

import argparse
import array
import functools
import math
import os
import random
import subprocess
import sys
import time
import zlib

CTU = 128
MARGIN = 96
NOISE_TABLE = 1 << 16
DEFAULT_MVD_BITS = [1 + 2 * k for k in range(16)]
DEFAULT_IDX_BITS = [1, 2, 3, 4, 4]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def smoothstep(t):
    return t * t * (3.0 - 2.0 * t)


def bi_predictable(width, height):
    return 4 <= width <= CTU and 4 <= height <= CTU and width * height >= 64


# Texture rasters


class Raster:
    """Float texture placed at an origin in picture coordinates, sampled at fractional positions."""

    def __init__(self, rows, origin):
        self.rows = rows
        self.origin = origin
        self.height = len(rows)
        self.width = len(rows[0])

    def sample_row(self, y, x, count, dx, dy):
        # bilinear read of count samples from picture position (x + dx, y + dy)
        px = x - self.origin[0] + dx
        py = y - self.origin[1] + dy
        ix = math.floor(px)
        iy = math.floor(py)
        fx = px - ix
        fy = py - iy
        ix = min(max(ix, 0), self.width - count - 2)
        iy = min(max(iy, 0), self.height - 2)
        top = self.rows[iy]
        bottom = self.rows[iy + 1]
        a = (1.0 - fx) * (1.0 - fy)
        b = fx * (1.0 - fy)
        c = (1.0 - fx) * fy
        d = fx * fy
        return [a * p + b * q + c * r + d * s for p, q, r, s in
                zip(top[ix:ix + count], top[ix + 1:ix + count + 1],
                    bottom[ix:ix + count], bottom[ix + 1:ix + count + 1])]


def smooth_field(rng, width, height, spacing, amplitude):
    columns = width // spacing + 3
    lattice_rows = height // spacing + 3
    lattice = [[rng.uniform(-amplitude, amplitude) for _ in range(columns)] for _ in range(lattice_rows)]

    # interpolate along each lattice row
    steps = [(x // spacing, smoothstep((x % spacing) / spacing)) for x in range(width)]
    wide = [[row[i] + (row[i + 1] - row[i]) * t for i, t in steps] for row in lattice]

    # interpolate between lattice rows
    rows = []
    for y in range(height):
        j = y // spacing
        t = smoothstep((y % spacing) / spacing)
        upper = wide[j]
        lower = wide[j + 1]
        rows.append([p + (q - p) * t for p, q in zip(upper, lower)])
    return rows


def add_rows(rows, other):
    for k, row in enumerate(rows):
        rows[k] = [p + q for p, q in zip(row, other[k])]


def add_edges(rng, rows, count, amplitude):
    # add steps along random lines
    height = len(rows)
    width = len(rows[0])
    for _ in range(count):
        angle = rng.uniform(0, math.pi)
        a = math.cos(angle)
        b = math.sin(angle)
        c = -(a * rng.uniform(0, width) + b * rng.uniform(0, height))
        step = rng.choice((-1, 1)) * rng.uniform(0.4, 1.0) * amplitude
        for y in range(height):
            row = rows[y]
            if abs(a) < 1e-6:
                if b * y + c > 0:
                    rows[y] = [v + step for v in row]
                continue
            boundary = (-c - b * y) / a
            split = min(max(int(math.ceil(boundary)), 0), width)
            if a > 0:
                rows[y] = row[:split] + [v + step for v in row[split:]]
            else:
                rows[y] = [v + step for v in row[:split]] + row[split:]


def texture(rng, origin, width, height, mean, contrast, edges):
    rows = smooth_field(rng, width, height, 48, 180 * contrast)
    for spacing, amplitude in ((20, 100), (8, 60), (4, 32)):
        add_rows(rows, smooth_field(rng, width, height, spacing, amplitude * contrast))
    add_edges(rng, rows, edges, 160 * contrast)
    return Raster([[v + mean for v in row] for row in rows], origin)


# Moving layers


class Sprite:
    def __init__(self, raster, centre, radius, velocity, ellipse):
        self.raster = raster
        self.centre = centre
        self.radius = radius
        self.velocity = velocity
        self.ellipse = ellipse

    def covers(self, x, y, t):
        u = (x - self.centre[0] - self.velocity[0] * t) / self.radius[0]
        v = (y - self.centre[1] - self.velocity[1] * t) / self.radius[1]
        if self.ellipse:
            return u * u + v * v < 1.0
        return abs(u) < 1.0 and abs(v) < 1.0


class Layer:
    """Background texture with its own motion, and sprites on top."""

    def __init__(self, raster, velocity, sprites=()):
        self.raster = raster
        self.velocity = velocity
        self.sprites = list(sprites)

    def render(self, width, height, t):
        dx = -self.velocity[0] * t
        dy = -self.velocity[1] * t
        rows = [self.raster.sample_row(y, 0, width, dx, dy) for y in range(height)]
        for sprite in self.sprites:
            self.paint(rows, sprite, width, height, t)
        return rows

    @staticmethod
    def paint(rows, sprite, width, height, t):
        cx = sprite.centre[0] + sprite.velocity[0] * t
        cy = sprite.centre[1] + sprite.velocity[1] * t
        rx, ry = sprite.radius
        for y in range(max(0, int(cy - ry)), min(height, int(cy + ry) + 1)):
            v = (y - cy) / ry
            if abs(v) >= 1.0:
                continue
            half = rx * math.sqrt(1.0 - v * v) if sprite.ellipse else rx
            left = max(0, int(math.ceil(cx - half)))
            right = min(width, int(math.floor(cx + half)) + 1)
            if right <= left:
                continue
            rows[y][left:right] = sprite.raster.sample_row(
                y, left, right - left, -sprite.velocity[0] * t, -sprite.velocity[1] * t)

    def motion_at(self, x, y):
        # velocity of the content seen at (x, y) at time 0, topmost sprite first
        for sprite in reversed(self.sprites):
            if sprite.covers(x, y, 0):
                return sprite.velocity
        return self.velocity


def add_sprites(rng, layer, width, height, sprites, speed, pan=0):
    for _ in range(sprites):
        radius = (rng.uniform(12, 60), rng.uniform(10, 48))
        centre = (rng.uniform(0, width), rng.uniform(0, height))
        sprite_velocity = (pan + rng.uniform(-speed, speed), rng.uniform(-speed / 2, speed / 2))

        # give the sprite its own texture, just larger than its reach
        reach = pan + 3 * speed + 8
        origin = (int(centre[0] - radius[0] - reach), int(centre[1] - radius[1] - reach))
        size = (int(2 * (radius[0] + reach)) + 4, int(2 * (radius[1] + reach)) + 4)
        sprite_raster = texture(rng, origin, size[0], size[1], rng.uniform(300, 720), rng.uniform(0.5, 1.3), 3)
        layer.sprites.append(Sprite(sprite_raster, centre, radius, sprite_velocity, rng.random() < 0.6))


def random_layer(rng, width, height, sprites, speed):
    raster = texture(rng, (-MARGIN, -MARGIN), width + 2 * MARGIN, height + 2 * MARGIN, 512,
                     rng.uniform(0.7, 1.2), 6)
    velocity = (rng.uniform(-speed, speed), rng.uniform(-speed / 2, speed / 2))
    layer = Layer(raster, velocity)
    add_sprites(rng, layer, width, height, sprites, speed)
    return layer


def pan_layer(rng, width, height, sprites, pan, speed):
    # background panning right by pan samples a picture, sprites drifting about the pan
    margin = MARGIN + int(math.ceil(pan))
    raster = texture(rng, (-margin, -MARGIN), width + 2 * margin, height + 2 * MARGIN, 512,
                     rng.uniform(0.7, 1.2), 6)
    layer = Layer(raster, (pan, rng.uniform(-speed / 8, speed / 8)))
    add_sprites(rng, layer, width, height, sprites, speed, pan)
    return layer


def noise_table(rng, sigma):
    return [rng.gauss(0.0, sigma) for _ in range(NOISE_TABLE)]


def quantize(rows, rng, noise, width):
    plane = array.array("H")
    for row in rows:
        start = rng.randrange(NOISE_TABLE - width)
        plane.extend(min(1023, max(0, int(math.floor(v + n + 0.5))))
                     for v, n in zip(row, noise[start:start + width]))
    return plane


def mix(first, second, weight):
    return [[weight * p + (1.0 - weight) * q for p, q in zip(a, b)] for a, b in zip(first, second)]


def scale(rows, gain, offset):
    return [[gain * v + offset for v in row] for row in rows]


def reference_times(low_delay):
    return (-1, -2) if low_delay else (-1, 1)


# CU layouts


def largest_power(limit):
    size = 4
    while size * 2 <= min(limit, CTU):
        size *= 2
    return size


def fill_rectangle(x, y, width, height, out, max_width=CTU, max_height=CTU):
    # cover a rectangle of multiples of 8 with the largest CUs that fit
    if width <= 0 or height <= 0:
        return
    cu_width = largest_power(min(width, max(max_width, 8)))
    cu_height = largest_power(min(height, max(max_height, 8)))
    for row in range(y, y + height - cu_height + 1, cu_height):
        for column in range(x, x + width - cu_width + 1, cu_width):
            out.append((column, row, cu_width, cu_height))
    covered_width = (width // cu_width) * cu_width
    covered_height = (height // cu_height) * cu_height
    fill_rectangle(x + covered_width, y, width - covered_width, covered_height, out, max_width, max_height)
    fill_rectangle(x, y + covered_height, width, height - covered_height, out, max_width, max_height)


def ctu_origins(width, height):
    for ctu_y in range(0, height, CTU):
        for ctu_x in range(0, width, CTU):
            yield ctu_x, ctu_y


def uniform_layout(width, height, cu_width, cu_height):
    cus = []
    for ctu_x, ctu_y in ctu_origins(width, height):
        region_width = min(CTU, width - ctu_x)
        region_height = min(CTU, height - ctu_y)
        tiled_width = (region_width // cu_width) * cu_width
        tiled_height = (region_height // cu_height) * cu_height
        for y in range(ctu_y, ctu_y + tiled_height, cu_height):
            for x in range(ctu_x, ctu_x + tiled_width, cu_width):
                cus.append((x, y, cu_width, cu_height))
        fill_rectangle(ctu_x + tiled_width, ctu_y, region_width - tiled_width, tiled_height, cus,
                       cu_width, cu_height)
        fill_rectangle(ctu_x, ctu_y + tiled_height, region_width, region_height - tiled_height, cus,
                       cu_width, cu_height)
    return cus


def split_tree(rng, x, y, width, height, picture_width, picture_height, leaf_bias, out, min_samples=64):
    if x >= picture_width or y >= picture_height:
        return

    # split nodes that cross the picture edge
    if x + width > picture_width:
        half = width // 2
        split_tree(rng, x, y, half, height, picture_width, picture_height, leaf_bias, out, min_samples)
        split_tree(rng, x + half, y, half, height, picture_width, picture_height, leaf_bias, out, min_samples)
        return
    if y + height > picture_height:
        half = height // 2
        split_tree(rng, x, y, width, half, picture_width, picture_height, leaf_bias, out, min_samples)
        split_tree(rng, x, y + half, width, half, picture_width, picture_height, leaf_bias, out, min_samples)
        return

    # list the splits whose parts are all bi-predictable and large enough
    def allowed(part_width, part_height):
        return bi_predictable(part_width, part_height) and part_width * part_height >= min_samples

    options = []
    if allowed(width // 2, height // 2):
        options.append(("quad", [(0, 0, width // 2, height // 2), (width // 2, 0, width // 2, height // 2),
                                 (0, height // 2, width // 2, height // 2),
                                 (width // 2, height // 2, width // 2, height // 2)]))
    if allowed(width // 2, height):
        options.append(("vertical", [(0, 0, width // 2, height), (width // 2, 0, width // 2, height)]))
    if allowed(width, height // 2):
        options.append(("horizontal", [(0, 0, width, height // 2), (0, height // 2, width, height // 2)]))
    if allowed(width // 4, height):
        quarter = width // 4
        options.append(("vertical ternary", [(0, 0, quarter, height), (quarter, 0, 2 * quarter, height),
                                             (3 * quarter, 0, quarter, height)]))
    if allowed(width, height // 4):
        quarter = height // 4
        options.append(("horizontal ternary", [(0, 0, width, quarter), (0, quarter, width, 2 * quarter),
                                               (0, 3 * quarter, width, quarter)]))

    leaf_chance = leaf_bias * min(1.0, 1024.0 / (width * height))
    if not options or rng.random() < leaf_chance:
        out.append((x, y, width, height))
        return
    _, parts = rng.choice(options)
    for dx, dy, part_width, part_height in parts:
        split_tree(rng, x + dx, y + dy, part_width, part_height, picture_width, picture_height, leaf_bias, out,
                   min_samples)


def ctu_sorted(cus, width):
    columns = (width + CTU - 1) // CTU
    return sorted(cus, key=lambda cu: (cu[1] // CTU) * columns + cu[0] // CTU)


def random_layout(rng, width, height, leaf_bias, min_samples=64):
    cus = []
    for ctu_x, ctu_y in ctu_origins(width, height):
        split_tree(rng, ctu_x, ctu_y, CTU, CTU, width, height, leaf_bias, cus, min_samples)
    return cus


# Parameter sets


def random_params(rng, set_index):
    lambda_q4 = rng.choice((16, 40, 96, 160, 255, 400, 640, 1000))
    mvd_bits = []
    bits = rng.randint(1, 2)
    for _ in range(16):
        mvd_bits.append(min(bits, 255))
        bits += rng.randint(1, 3)
    idx_bits = [rng.randint(1, 3)] + [rng.randint(1, 6) for _ in range(4)]
    return (set_index, lambda_q4, mvd_bits, idx_bits)


# Jobs


class Case:
    def __init__(self, name, description, width, height, low_delay, window_rows=208):
        self.name = name
        self.description = description
        self.width = width
        self.height = height
        self.low_delay = low_delay
        self.window_rows = window_rows
        self.params = []
        self.jobs = []
        self.planes = None
        self.first_number = 0
        self.expect_flagged = {}
        self.checks = []

    def vertical_range(self):
        return self.window_rows // 2 - 72

    def add_job(self, cu, set_index, mv0, mv1, mvp0, mvp1):
        x, y, cu_width, cu_height = cu
        self.jobs.append((x, y, cu_width.bit_length() - 1, cu_height.bit_length() - 1, set_index,
                          mv0, mv1, mvp0, mvp1))
        return len(self.jobs) - 1


def host_vector(rng, true_vector, error_chance):
    # integer-sample search result, sometimes one sample off
    vx = 4 * int(round(true_vector[0]))
    vy = 4 * int(round(true_vector[1]))
    if rng.random() < error_chance:
        if rng.random() < 0.5:
            vx += rng.choice((-4, 4))
        else:
            vy += rng.choice((-4, 4))
    return (vx, vy)


def predictor(rng, vector):
    choice = rng.random()
    if choice < 0.15:
        return (0, 0)
    if choice < 0.45:
        return vector
    return (vector[0] + rng.randint(-6, 6), vector[1] + rng.randint(-6, 6))


def pull_inside(case, cu, vector):
    # keep host vectors inside the window, as the host's own search does
    x, y, cu_width, cu_height = cu
    vx, vy = vector
    ctu_x = x & ~(CTU - 1)
    ctu_y = y & ~(CTU - 1)
    limit = case.vertical_range()
    left = min(max(x + (vx >> 2), ctu_x - 64), ctu_x + 192 - cu_width)
    top = min(max(y + (vy >> 2), ctu_y - limit), ctu_y + CTU + limit - cu_height)
    return (4 * (left - x) + (vx & 3), 4 * (top - y) + (vy & 3))


def host_vectors(case, rng, cu, motions, error_chance):
    # motions[list](x, y) gives the true vector of the list in samples
    x, y, cu_width, cu_height = cu
    centre = (x + cu_width / 2.0, y + cu_height / 2.0)
    return [pull_inside(case, cu, host_vector(rng, motion(*centre), error_chance)) for motion in motions]


def motion_jobs(case, rng, cus, motions, sets, error_chance=0.3):
    for cu in cus:
        vectors = host_vectors(case, rng, cu, motions, error_chance)
        case.add_job(cu, rng.choice(sets), vectors[0], vectors[1],
                     predictor(rng, vectors[0]), predictor(rng, vectors[1]))


def layer_motion(layer, t):
    def motion(x, y):
        vx, vy = layer.motion_at(x, y)
        return (vx * t, vy * t)
    return motion


def plain_planes(case, rng, layer, sigma=2.5):
    noise = noise_table(rng, sigma)
    t0, t1 = reference_times(case.low_delay)
    width = case.width
    return [quantize(layer.render(width, case.height, t), rng, noise, width) for t in (0, t0, t1)]


# Case builders


def build_crossfade(name, low_delay, seed):
    rng = random.Random(seed)
    width, height = 256, 128
    case = Case(name, "cross-fade of two differently moving sources, current picture an unequal mix",
                width, height, low_delay)
    first = random_layer(rng, width, height, 1, 3.0)
    second = random_layer(rng, width, height, 1, 3.0)
    t0, t1 = reference_times(low_delay)

    # list 0 mostly holds the first source, list 1 the second
    share = 0.625 if not low_delay else 0.375
    leak = 0.06
    noise = noise_table(rng, 2.0)
    original = mix(first.render(width, height, 0), second.render(width, height, 0), share)
    reference0 = mix(first.render(width, height, t0), second.render(width, height, t0), 1.0 - leak)
    reference1 = mix(first.render(width, height, t1), second.render(width, height, t1), leak)
    case.planes = [quantize(rows, rng, noise, width) for rows in (original, reference0, reference1)]

    case.params = [(1, 120, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    cus = random_layout(rng, width, height, 0.5, 256)
    motion_jobs(case, rng, cus, [layer_motion(first, t0), layer_motion(second, t1)], [0, 1], 0.2)
    case.checks.append(("unequal", 0.3))
    return case


def build_ramp(name, low_delay, seed):
    rng = random.Random(seed)
    width, height = 256, 128
    case = Case(name, "brightness ramp across the references and the current picture",
                width, height, low_delay)
    layer = random_layer(rng, width, height, 2, 3.0)
    t0, t1 = reference_times(low_delay)

    # gains chosen so that an unequal weight fits best
    if low_delay:
        gains = ((1.0, 0.0), (0.93, 20.0), (0.86, 40.0))
    else:
        gains = ((0.9, 10.0), (1.0, 0.0), (0.7, 40.0))
    noise = noise_table(rng, 2.0)
    planes = []
    for t, (gain, offset) in zip((0, t0, t1), gains):
        planes.append(quantize(scale(layer.render(width, height, t), gain, offset), rng, noise, width))
    case.planes = planes

    case.params = [(0, 96, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    cus = random_layout(rng, width, height, 0.5, 256)
    motion_jobs(case, rng, cus, [layer_motion(layer, t0), layer_motion(layer, t1)], [0], 0.2)
    case.checks.append(("unequal", 0.3))
    return case


def build_textured_fade(name, low_delay, seed, width=384, height=256):
    rng = random.Random(seed)
    case = Case(name, "textured cross-fade whose share changes unevenly between the pictures",
                width, height, low_delay)
    first = random_layer(rng, width, height, 1, 3.0)
    second = Layer(texture(rng, (-MARGIN, -MARGIN), width + 2 * MARGIN, height + 2 * MARGIN,
                           rng.uniform(350, 650), 0.5, 2), first.velocity)
    t0, t1 = reference_times(low_delay)

    # Give each half of the picture its own share of the first source in the
    # current picture and the two references. In low delay the left half is
    # fitted by 10/8 of list 0 less 2/8 of list 1 (index 4), the right half
    # the other way round (index 3). In random access they need w = 5 and 3.
    if low_delay:
        shares = ((0.75, 0.65, 0.25), (0.75, 0.25, 0.65))
    else:
        shares = ((0.7, 0.55, 0.8), (0.7, 0.8, 0.55))
    middle = width / 2.0
    blend = [smoothstep(min(1.0, max(0.0, (x - middle + 16) / 32.0))) for x in range(width)]

    noise = noise_table(rng, 2.0)
    planes = []
    for picture, t in enumerate((0, t0, t1)):
        left, right = shares[0][picture], shares[1][picture]
        column_share = [left + (right - left) * b for b in blend]
        rows = [[s * p + (1.0 - s) * q for s, p, q in zip(column_share, a, b)]
                for a, b in zip(first.render(width, height, t), second.render(width, height, t))]
        planes.append(quantize(rows, rng, noise, width))
    case.planes = planes

    case.params = [(0, 96, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS), (2, 200, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    cus = random_layout(rng, width, height, 0.5, 256)
    motion_jobs(case, rng, cus, [layer_motion(first, t0), layer_motion(first, t1)], [0, 2], 0.2)
    case.checks.append(("unequal", 0.3))
    if low_delay:
        case.checks.append(("extrapolating", 0.2))
    return case


def build_window_edges(name, window_rows, seed):
    rng = random.Random(seed)
    width, height = 256, 256
    case = Case(name, "start vectors at the window limits and one sample outside, both lists, all sides",
                width, height, False, window_rows)
    layer = random_layer(rng, width, height, 1, 2.0)
    case.planes = plain_planes(case, rng, layer)
    case.params = [(0, 80, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    limit = case.vertical_range()
    shapes = [(16, 16), (8, 8), (32, 16), (4, 16), (16, 64), (64, 4), (128, 128), (8, 32)]

    for ctu_x, ctu_y in ctu_origins(width, height):
        for side in ("left", "right", "top", "bottom"):
            for list_index in (0, 1):
                for variant in ("at", "fraction", "out", "out by a quarter"):
                    cu_width, cu_height = rng.choice(shapes)
                    x = ctu_x + 4 * rng.randrange((CTU - cu_width) // 4 + 1)
                    y = ctu_y + 4 * rng.randrange((CTU - cu_height) // 4 + 1)

                    # place the block exactly on the limit, then move it
                    if side == "left":
                        target = (ctu_x - 64 - x, None)
                    elif side == "right":
                        target = (ctu_x + 192 - cu_width - x, None)
                    elif side == "top":
                        target = (None, ctu_y - limit - y)
                    else:
                        target = (None, ctu_y + CTU + limit - cu_height - y)
                    outward = -1 if side in ("left", "top") else 1
                    vector = [rng.randint(-8, 8) * 4, rng.randint(-4, 4) * 4]
                    axis = 0 if target[0] is not None else 1
                    vector[axis] = 4 * target[axis]
                    if variant == "fraction":
                        vector[axis] += 3
                    elif variant == "out":
                        vector[axis] += 4 * outward
                    elif variant == "out by a quarter":
                        vector[axis] += -1 if outward < 0 else 4
                    vectors = [(rng.randint(-6, 6) * 4, rng.randint(-3, 3) * 4) for _ in range(2)]
                    vectors[list_index] = tuple(vector)
                    job = case.add_job((x, y, cu_width, cu_height), 0, vectors[0], vectors[1],
                                       predictor(rng, vectors[0]), predictor(rng, vectors[1]))
                    case.expect_flagged[job] = variant.startswith("out")
    return case


def build_picture_edges(name, seed):
    rng = random.Random(seed)
    width, height = 384, 160
    case = Case(name, "CUs at the left and right picture edges with vectors out of the picture, "
                "across the change from CTU row 0 to row 1", width, height, False)
    layer = random_layer(rng, width, height, 2, 2.5)
    case.planes = plain_planes(case, rng, layer)
    case.params = [(0, 64, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS), (3, 200, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    t0, t1 = reference_times(False)
    motions = [layer_motion(layer, t0), layer_motion(layer, t1)]

    for cu in random_layout(rng, width, height, 0.6):
        x, y, cu_width, cu_height = cu
        vectors = host_vectors(case, rng, cu, motions, 0.2)

        # point edge CUs out of the picture
        at_left = x == 0
        at_right = x + cu_width == width
        if at_left or at_right:
            for list_index in (0, 1):
                reach = rng.choice((4, 8, 17, 40, 64))
                vx = -4 * (x + reach) if at_left else 4 * (width - x - cu_width + reach)
                vx += rng.choice((0, 1, 2, 3))
                vy = 4 * rng.randint(-20, 20)
                vectors[list_index] = pull_inside(case, cu, (vx, vy))
        case.add_job(cu, rng.choice((0, 3)), vectors[0], vectors[1],
                     predictor(rng, vectors[0]), predictor(rng, vectors[1]))
    return case


def edge_reach_vector(rng, case, cu, width):
    # point a CU past the right picture edge, by a few samples to a whole CU
    x, y, cu_width, cu_height = cu
    reach = rng.choice((2, 8, 17, 40))
    vx = 4 * (width - x - cu_width + reach) + rng.choice((0, 1, 2, 3))
    vy = 4 * rng.randint(-12, 12)
    return pull_inside(case, cu, (vx, vy))


def narrow_picture_layout():
    # CTU 1 is 64 columns wide and ends at column 191
    cus = [(0, 0, 64, 64), (64, 64, 32, 32)]
    cus += [(128, 0, 32, 32), (128, 32, 32, 32), (128, 64, 32, 32), (128, 96, 32, 32)]
    cus += [(160, y, 32, 16) for y in range(0, 128, 16)]
    return cus


def build_narrow_picture(name, seed):
    # The first picture of a stream that goes on with right_edge_next_row,
    # 192 columns wide before 1920. Its last CTU holds low-delay CUs against
    # the right edge, whose contexts still run when the wide picture's first
    # jobs arrive, so those jobs wait for the change of picture width. Its
    # job numbers end at 65535, so that the wide picture's start at 0 and
    # a board out of reset takes either picture alone.
    rng = random.Random(seed)
    width, height = 192, 128
    case = Case(name, "192-column low-delay picture whose last CTU is busy at the right edge, "
                "first of a stream that changes to 1920 columns", width, height, True)
    case.first_number = 65536 - len(narrow_picture_layout())
    layer = random_layer(rng, width, height, 1, 2.5)
    case.planes = plain_planes(case, rng, layer)
    case.params = [(0, 96, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    t0, t1 = reference_times(True)
    motions = [layer_motion(layer, t0), layer_motion(layer, t1)]
    for cu in narrow_picture_layout():
        vectors = host_vectors(case, rng, cu, motions, 0.2)
        if cu[0] >= 128:
            vectors[rng.randrange(2)] = edge_reach_vector(rng, case, cu, width)
        case.add_job(cu, 0, vectors[0], vectors[1], predictor(rng, vectors[0]), predictor(rng, vectors[1]))
    return case


def build_right_edge_next_row(name, seed):
    # CTU 14 of a 1920-column picture fills its right half with CUs that
    # point past column 1919, and they come first in its job order. CTU 13
    # is covered by 32 by 32 CUs, so CTU 14's jobs start while CTU 13 still
    # runs, and the host can write the next row's first group into the ring
    # slot after the last column only once CTU 13 is freed. The other CTUs
    # of the row carry one CU each.
    rng = random.Random(seed)
    width, height = 1920, 136
    case = Case(name, "right-edge blocks of the last CTU of a 1920-column row, read while the next "
                "row's first group is written", width, height, False)
    layer = random_layer(rng, width, height, 4, 2.5)
    case.planes = plain_planes(case, rng, layer)
    case.params = [(0, 96, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    t0, t1 = reference_times(False)
    motions = [layer_motion(layer, t0), layer_motion(layer, t1)]

    cus = [(128 * column + 32, 32, 32, 32) for column in range(14)]
    cus += [(x, y, 16, 16) for y in range(0, 128, 16) for x in range(1792, 1920, 16)]
    cus += [(0, 128, 16, 8), (1904, 128, 16, 8)]
    for cu in ctu_sorted(cus, width):
        x, y = cu[:2]
        vectors = host_vectors(case, rng, cu, motions, 0.2)
        if 1792 <= x and y < 128:
            for list_index in (0, 1):
                vectors[list_index] = edge_reach_vector(rng, case, cu, width)
        elif x == 0 and y == 128:
            vectors = [pull_inside(case, cu, (-4 * rng.choice((4, 17, 40)), 0)) for _ in range(2)]
        case.add_job(cu, 0, vectors[0], vectors[1], predictor(rng, vectors[0]), predictor(rng, vectors[1]))
    return case


def build_edge_clamp_release(name, seed):
    # The last CTU of row 0 holds one CU whose vectors point past column
    # 1919, so every read of it clamps to the last column. The bound of the
    # early release lies right of the picture there, and the group of the
    # last column must still be kept until the CU's result.
    rng = random.Random(seed)
    width, height = 1920, 136
    case = Case(name, "last CTU of row 0 with one job whose reads all clamp to column 1919", width, height, False)
    layer = random_layer(rng, width, height, 4, 2.5)
    case.planes = plain_planes(case, rng, layer)
    case.params = [(0, 96, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]

    cus = [(128 * column + 32, 32, 16, 16) for column in range(14)]
    cus += [(1904, 0, 16, 16)]
    cus += [(128 * column + 32, 128, 8, 8) for column in range(4)]
    for cu in ctu_sorted(cus, width):
        vector = (96, 0) if cu[0] == 1904 else (0, 0)
        case.add_job(cu, 0, vector, vector, vector, vector)
    return case


def quadrant_layout(width, height, shapes):
    # each 64x64 quadrant of each CTU is tiled with the next shape of the list
    cus = []
    k = 0
    for ctu_x, ctu_y in ctu_origins(width, height):
        for quadrant_y in (0, 64):
            for quadrant_x in (0, 64):
                cu_width, cu_height = shapes[k % len(shapes)]
                k += 1
                for y in range(ctu_y + quadrant_y, ctu_y + quadrant_y + 64, cu_height):
                    for x in range(ctu_x + quadrant_x, ctu_x + quadrant_x + 64, cu_width):
                        cus.append((x, y, cu_width, cu_height))
    return cus


def build_stream(name, description, shapes, low_delay, seed):
    rng = random.Random(seed)
    width, height = 256, 128
    case = Case(name, description, width, height, low_delay)
    layer = random_layer(rng, width, height, 2, 3.0)
    case.planes = plain_planes(case, rng, layer)
    case.params = [(0, 100, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    t0, t1 = reference_times(low_delay)
    motion_jobs(case, rng, quadrant_layout(width, height, shapes),
                [layer_motion(layer, t0), layer_motion(layer, t1)], [0])
    return case


def build_page_contention(name, seed):
    # A 128 by 128 CU holds every target page of a group for a whole pass,
    # while the next CTU's 16 by 16 CUs ask for pages in both groups. Host
    # vectors are always one sample off, so that passes move.
    rng = random.Random(seed)
    width, height = 256, 128
    case = Case(name, "a 128 by 128 CU then 16 by 16 CUs competing for target pages", width, height, False)
    layer = random_layer(rng, width, height, 2, 3.0)
    case.planes = plain_planes(case, rng, layer)
    case.params = [(0, 100, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    cus = [(0, 0, 128, 128)] + uniform_layout(width, height, 16, 16)[64:]
    t0, t1 = reference_times(False)
    motion_jobs(case, rng, cus, [layer_motion(layer, t0), layer_motion(layer, t1)], [0], error_chance=1.0)
    return case


def build_ctu_order(name, seed):
    # A 128 by 128 CU whose contexts all run four passes fills CTU 0, and each
    # later CTU of the row carries one 8 by 8 CU. The host holds 18 groups of
    # each list and waits for a slot for CTU 2's last group while CTU 0 runs.
    # CTU 1's CU sits on a flat patch with zero vectors and predictors, so its
    # context keeps the start and stops after pass 2, which it reaches while
    # the large CU still runs. CTU 1 then finishes first, and a CTU freed out
    # of order would hand the host the slot of group 0, which CTU 0 still
    # reads.
    rng = random.Random(seed)
    width, height = 512, 128
    case = Case(name, "a four-pass 128 by 128 CU, then one 8 by 8 CU in each later CTU of the row, "
                "the first of them on a flat patch", width, height, False)
    layer = random_layer(rng, width, height, 2, 3.0)
    t0, t1 = reference_times(False)
    noise = noise_table(rng, 2.0)
    gains = ((0.9, 10.0), (1.0, 0.0), (0.7, 40.0))
    case.planes = [quantize(scale(layer.render(width, height, t), gain, offset), rng, noise, width)
                   for t, (gain, offset) in zip((0, t0, t1), gains)]
    case.params = [(0, 100, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    cus = [(0, 0, 128, 128), (128 + 56, 64, 8, 8), (256 + 8, 8, 8, 8), (384 + 96, 112, 8, 8)]
    motion_jobs(case, rng, cus, [layer_motion(layer, t0), layer_motion(layer, t1)], [0], error_chance=1.0)

    # flatten 16 samples around CTU 1's CU in every plane and start it at zero
    x, y, cu_width, cu_height = cus[1]
    for plane in case.planes:
        for row in range(y - 16, y + cu_height + 16):
            for column in range(x - 16, x + cu_width + 16):
                plane[row * width + column] = 512
    job_x, job_y, log2_width, log2_height, set_index = case.jobs[1][:5]
    case.jobs[1] = (job_x, job_y, log2_width, log2_height, set_index, (0, 0), (0, 0), (0, 0), (0, 0))
    case.checks.append(("four passes", 0))
    case.checks.append(("two passes", 1))
    return case


# Two pictures of one stream, the second searched with five indices


def plain_random_access(name, description, width, seed, first_number=0, height=128):
    # one random-access row of four 64 by 64 CUs per CTU over a moving layer
    rng = random.Random(seed)
    case = Case(name, description, width, height, False)
    case.first_number = first_number
    layer = random_layer(rng, width, height, 2, 3.0)
    case.planes = plain_planes(case, rng, layer)
    case.params = [(0, 96, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    t0, t1 = reference_times(False)
    cus = uniform_layout(width, height, 64, 64)
    motion_jobs(case, rng, cus, [layer_motion(layer, t0), layer_motion(layer, t1)], [0], 0.3)
    return case


def build_picture_switch_ra(name, seed):
    return plain_random_access(name, "first picture of a two-picture stream, random access, four 64 by 64 CUs per CTU",
                               256, seed)


def build_picture_switch_ld(name, seed):
    # The references are independent noise and the original is 10/8 of
    # list 1 less 2/8 of list 0, rounded, so index 3 at the zero start
    # vectors wins every job, and a search with the three random-access
    # indices cannot return it.
    rng = random.Random(seed)
    width, height = 256, 128
    case = Case(name, "second picture of a two-picture stream, low delay, noise references and an original "
                "of 5/4 of list 1 less 1/4 of list 0, four 16 by 16 CUs per CTU at zero vectors",
                width, height, True)
    count = width * height
    reference0 = array.array("H", (rng.randint(300, 700) for _ in range(count)))
    reference1 = array.array("H", (rng.randint(300, 700) for _ in range(count)))
    original = array.array("H", (int(math.floor(1.25 * q - 0.25 * p + 0.5)) for p, q in zip(reference0, reference1)))
    case.planes = [original, reference0, reference1]
    case.params = [(0, 96, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    for ctu_x, ctu_y in ctu_origins(width, height):
        for x, y in sorted(rng.sample([(column, row) for row in range(0, CTU, 16) for column in range(0, CTU, 16)],
                                      4), key=lambda place: (place[1], place[0])):
            case.add_job((ctu_x + x, ctu_y + y, 16, 16), 0, (0, 0), (0, 0), (0, 0), (0, 0))
    case.checks.append(("start kept", 0))
    case.checks.append(("index", 3))
    return case


# A stream that resumes after a loss with picture_switch_ld but without its
# picture start. The picture ahead of it, searched before the loss, is
# narrower or wider than the resumed one, and the picture after it has job
# numbers that follow on, so the core bench takes the three as one stream.


def build_resume_before(name, width, seed):
    # the job numbers end at 65535
    description = ("{}-column random-access picture searched before a loss, ahead of a stream that resumes "
                   "without the next picture start, four 64 by 64 CUs per CTU".format(width))
    return plain_random_access(name, description, width, seed, 65536 - 4 * (width // 128))


def build_resume_after(name, seed):
    description = ("random-access picture sent with its picture start after a resumed low-delay picture, "
                   "four 64 by 64 CUs per CTU, job numbers from 8")
    return plain_random_access(name, description, 256, seed, 8)


def build_flat_zero_motion(name, seed):
    rng = random.Random(seed)
    width, height = 256, 128
    case = Case(name, "flat and static content with start vectors on their predictors", width, height, False)

    # flat blocks on the left, static texture on the right
    textured = texture(rng, (-MARGIN, -MARGIN), width + 2 * MARGIN, height + 2 * MARGIN, 512, 1.0, 4)
    levels = [64, 300, 512, 777, 1000, 128, 640, 900]
    rows = []
    for y in range(height):
        row = [float(levels[(y // 64) * 4 + x // 32]) for x in range(128)]
        row += textured.sample_row(y, 128, 128, 0.0, 0.0)
        rows.append([float(min(1023, max(0, round(v)))) for v in row])
    plane = array.array("H", [int(v) for row in rows for v in row])
    case.planes = [plane, array.array("H", plane), array.array("H", plane)]
    case.params = [(0, 64, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]

    for cu in ctu_sorted(uniform_layout(width, height, 32, 32) + uniform_layout(width, height, 8, 8)[::7], width):
        x, y, cu_width, cu_height = cu
        if x < 128:
            # flat area: any start vector that stays in the same level
            vectors = [(4 * rng.randint(-2, 2), 4 * rng.randint(-2, 2)) for _ in range(2)]
            if x % 32 < 4 or x % 32 + cu_width > 28 or y % 64 < 4 or y % 64 + cu_height > 60:
                vectors = [(0, 0), (0, 0)]
        else:
            vectors = [(0, 0), (0, 0)]
        job = case.add_job(cu, 0, vectors[0], vectors[1], vectors[0], vectors[1])
        case.expect_flagged[job] = False
    case.checks.append(("start kept", None))
    return case


def catalogue_ctu(rng, ctu_x, ctu_y, width, height, cus):
    # every shape with a 64-sample side, and a random quadrant
    y = ctu_y
    for cu_height in (64, 32, 16, 8, 4, 4):
        cus.append((ctu_x, y, 64, cu_height))
        y += cu_height
    x = ctu_x + 64
    for cu_width in (32, 16, 8, 4, 4):
        cus.append((x, ctu_y, cu_width, 64))
        x += cu_width
    split_tree(rng, ctu_x + 64, ctu_y + 64, 64, 64, width, height, 0.3, cus)


def strip_ctu(ctu_x, ctu_y, vertical, cus):
    offset = 0
    for size in (64, 32, 16, 8, 4, 4):
        cus.append((ctu_x + offset, ctu_y, size, CTU) if vertical else (ctu_x, ctu_y + offset, CTU, size))
        offset += size


def build_mixed(name, low_delay, seed):
    width, height = 256, 256
    small_shapes = {(w, h) for w in (4, 8, 16, 32) for h in (4, 8, 16, 32) if bi_predictable(w, h)}

    # lay out fixed CTUs for the largest shapes, retry seeds until the rest holds every small shape
    for attempt in range(1000):
        rng = random.Random(seed * 1000 + attempt)
        cus = []
        for ctu_x, ctu_y in ctu_origins(width, height):
            if (ctu_x, ctu_y) == (0, 0):
                if low_delay:
                    strip_ctu(ctu_x, ctu_y, True, cus)
                else:
                    cus.append((ctu_x, ctu_y, CTU, CTU))
            elif (ctu_x, ctu_y) == (CTU, 0):
                if low_delay:
                    strip_ctu(ctu_x, ctu_y, False, cus)
                else:
                    catalogue_ctu(rng, ctu_x, ctu_y, width, height, cus)
            elif (ctu_x, ctu_y) == (0, CTU) and low_delay:
                catalogue_ctu(rng, ctu_x, ctu_y, width, height, cus)
            else:
                split_tree(rng, ctu_x, ctu_y, CTU, CTU, width, height, 0.3, cus)
        if small_shapes <= {(w, h) for _, _, w, h in cus}:
            break
    else:
        raise RuntimeError(name + ": no seed gives every CU shape")

    case = Case(name, "random CU sizes and parameter sets", width, height, low_delay)
    case.first_number = 65500 if low_delay else 0
    layer = random_layer(rng, width, height, 3, 3.0)
    case.planes = plain_planes(case, rng, layer)
    sets = [0, 1, 2, 3]
    case.params = [random_params(rng, s) for s in sets if low_delay or s != 2]
    t0, t1 = reference_times(low_delay)
    motion_jobs(case, rng, cus, [layer_motion(layer, t0), layer_motion(layer, t1)], sets, 0.4)
    return case


def build_full(name, low_delay, layout, seed, planes_seed, planes_cache, description=None):
    width, height = 1920, 1080
    rng = random.Random(seed)
    mode = "low delay" if low_delay else "random access"
    case = Case(name, description or "1080p picture covered by " + layout + " CUs, " + mode, width, height,
                low_delay)

    # share the planes of one mode between its streams
    key = low_delay
    if key not in planes_cache:
        layer_rng = random.Random(planes_seed)
        layer = random_layer(layer_rng, width, height, 12, 4.0)
        planes_cache[key] = (layer, plain_planes(case, layer_rng, layer))
    layer, case.planes = planes_cache[key]

    if layout == "mixed":
        cus = random_layout(rng, width, height, 0.45)
    else:
        cu_width, cu_height = (int(v) for v in layout.split("x"))
        cus = uniform_layout(width, height, cu_width, cu_height)
    case.params = [(0, 120, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS), (1, 200, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    t0, t1 = reference_times(low_delay)
    motion_jobs(case, rng, cus, [layer_motion(layer, t0), layer_motion(layer, t1)], [0, 1])
    return case


def build_pan(name, pan, reach, seed):
    width, height = 1920, 1080
    rng = random.Random(seed)
    description = "1080p picture covered by 128x128 CUs, random access, scene panning right {} samples a picture"
    case = Case(name, description.format(pan), width, height, False)
    layer = pan_layer(rng, width, height, 12, pan, 4.0)
    case.planes = plain_planes(case, rng, layer)
    cus = uniform_layout(width, height, CTU, CTU)
    case.params = [(0, 120, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS), (1, 200, DEFAULT_MVD_BITS, DEFAULT_IDX_BITS)]
    t0, t1 = reference_times(False)
    motion_jobs(case, rng, cus, [layer_motion(layer, t0), layer_motion(layer, t1)], [0, 1])

    # every job must be searched, and the full CTUs must reach left on average
    case.expect_flagged = {k: False for k in range(len(case.jobs))}
    case.checks.append(("left reach", reach))
    return case


SHORT_CASES = [
    ("crossfade_ra", lambda seed: build_crossfade("crossfade_ra", False, seed)),
    ("crossfade_ld", lambda seed: build_crossfade("crossfade_ld", True, seed)),
    ("ramp_ra", lambda seed: build_ramp("ramp_ra", False, seed)),
    ("ramp_ld", lambda seed: build_ramp("ramp_ld", True, seed)),
    ("window_edges", lambda seed: build_window_edges("window_edges", 208, seed)),
    ("window_edges_224", lambda seed: build_window_edges("window_edges_224", 224, seed)),
    ("picture_edges_rowchange", lambda seed: build_picture_edges("picture_edges_rowchange", seed)),
    ("small_bcw_stream", lambda seed: build_stream(
        "small_bcw_stream", "streams of the smallest CUs that carry an index", [(16, 16), (8, 32), (32, 8), (64, 4),
                                                                                 (4, 64), (16, 16), (8, 32), (32, 8)],
        True, seed)),
    ("small_nobcw_stream", lambda seed: build_stream(
        "small_nobcw_stream", "streams of CUs below 256 samples, index 0 only", [(8, 8), (8, 16), (16, 8), (4, 16),
                                                                                 (16, 4), (4, 32), (32, 4), (8, 8)],
        True, seed)),
    ("flat_zero_motion", lambda seed: build_flat_zero_motion("flat_zero_motion", seed)),
    ("page_contention", lambda seed: build_page_contention("page_contention", seed)),
    ("ctu_order", lambda seed: build_ctu_order("ctu_order", seed)),
    ("mixed_random_ra", lambda seed: build_mixed("mixed_random_ra", False, seed)),
    ("mixed_random_ld", lambda seed: build_mixed("mixed_random_ld", True, seed)),
    ("narrow_picture", lambda seed: build_narrow_picture("narrow_picture", seed)),
    ("right_edge_next_row", lambda seed: build_right_edge_next_row("right_edge_next_row", seed)),
    ("edge_clamp_release", lambda seed: build_edge_clamp_release("edge_clamp_release", seed)),
    ("picture_switch_ra", lambda seed: build_picture_switch_ra("picture_switch_ra", seed)),
    ("picture_switch_ld", lambda seed: build_picture_switch_ld("picture_switch_ld", seed)),
    ("resume_before_narrow", lambda seed: build_resume_before("resume_before_narrow", 128, seed)),
    ("resume_before_wide", lambda seed: build_resume_before("resume_before_wide", 640, seed)),
    ("resume_after", lambda seed: build_resume_after("resume_after", seed)),
    ("picture_switch_ra_128", lambda seed: plain_random_access(
        "picture_switch_ra_128", "one-CTU picture ahead of picture_switch_ld, random access, four 64 by 64 CUs",
        128, seed)),
    ("picture_switch_ra_384", lambda seed: plain_random_access(
        "picture_switch_ra_384", "three-CTU picture ahead of picture_switch_ld, random access, four 64 by 64 CUs "
        "per CTU", 384, seed)),
    ("picture_switch_ra_640", lambda seed: plain_random_access(
        "picture_switch_ra_640", "two rows of five CTUs around picture_switch_ld, random access, four 64 by 64 CUs "
        "per CTU", 640, seed, height=256)),
]

STUDY_CASES = [
    ("textured_fade_ld", lambda seed: build_textured_fade("textured_fade_ld", True, seed)),
    ("textured_fade_ld_large", lambda seed: build_textured_fade("textured_fade_ld_large", True, seed, 768, 512)),
    ("textured_fade_ra", lambda seed: build_textured_fade("textured_fade_ra", False, seed)),
]

RANDOM_ACCESS_LAYOUTS = ["16x16", "64x4", "4x64", "32x8", "8x8", "16x8", "128x128", "mixed"]
LOW_DELAY_LAYOUTS = ["16x16", "64x4", "mixed"]

# A random-access stream may carry one picture in 16 whose references all
# precede it, and a host may name five indices for it with the picture's
# low-delay flag. The core bench runs one picture per case, so this case is
# that one picture, with 16 by 16 CUs, the flag set and the references of a
# low-delay picture. Its cycles per picture are read against the 2.0 M-cycle
# budget of 1080p60. The excess is the slip it leaves, and each of the 15
# three-index pictures that follow (full_ra_1080p_16x16) wins back its own
# margin below the budget.
FIVE_INDEX_CASE = "full_ra_1080p_five_index"
FIVE_INDEX_DESCRIPTION = ("one picture in 16 of a random-access 1080p60 stream, references all before it, "
                          "five indices named by the low-delay flag, 16 by 16 CUs")


# Under a steady pan to the right, list 0 points left by the pan and list 1,
# whose reference follows the picture, right by as much. The window check
# allows a 128 by 128 CU at most 64 samples to the left, and the early
# release of column groups takes the lowest read of either list, so the full
# pan frees no group of a CTU before its results.
PAN_CASES = [
    ("full_ra_1080p_128x128_left", 63.75, 60),
    ("full_ra_1080p_128x128_left_half", 31.75, 28),
]


# Output


def write_case(case, folder, seed):
    case_path = os.path.join(folder, case.name + ".case")
    samples_path = os.path.join(folder, case.name + ".yuv")
    with open(case_path, "w") as out:
        out.write("bcw-case 1\n")
        out.write("# {}\n".format(case.description))
        out.write("# written by tools/gen_cases.py, seed {}\n".format(seed))
        out.write("picture {} {} {} {}\n".format(case.width, case.height, int(case.low_delay), case.window_rows))
        out.write("samples {}.yuv\n".format(case.name))
        for set_index, lambda_q4, mvd_bits, idx_bits in case.params:
            out.write("param {} {} {} {}\n".format(set_index, lambda_q4, " ".join(map(str, mvd_bits)),
                                                   " ".join(map(str, idx_bits))))
        for k, job in enumerate(case.jobs):
            x, y, log2_width, log2_height, set_index, mv0, mv1, mvp0, mvp1 = job
            number = (case.first_number + k) & 0xFFFF
            out.write("job {} {} {} {} {} {} {} {} {} {} {} {} {} {}\n".format(
                number, x, y, log2_width, log2_height, set_index, mv0[0], mv0[1], mv1[0], mv1[1],
                mvp0[0], mvp0[1], mvp1[0], mvp1[1]))

    # write the planes as 16-bit little-endian samples
    with open(samples_path, "wb") as out:
        for plane in case.planes:
            data = array.array("H", plane)
            if sys.byteorder == "big":
                data.byteswap()
            out.write(data.tobytes())
    return case_path


def run_model(model, case_path):
    result = subprocess.run([model, "run", case_path], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("model failed on {}: {}".format(case_path, result.stderr.strip()))
    exp_path = case_path[:-len(".case")] + ".exp"
    with open(exp_path, "w") as out:
        out.write("# written by tools/gen_cases.py with the bit-exact model (bcw_model run)\n")
        out.write(result.stdout)

    results = []
    for line in result.stdout.splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] != "result" or len(fields) != 10:
            raise RuntimeError("unexpected model output: " + line)
        results.append([int(v) for v in fields[1:]])
    return results


def context_passes(model, case_path, number):
    # highest pass of each index in the model's trace of one job
    result = subprocess.run([model, "trace", case_path, str(number)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("model trace failed on {}: {}".format(case_path, result.stderr.strip()))
    passes = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) > 5 and fields[0] == "index" and fields[4] == "pass":
            passes[int(fields[1])] = max(passes.get(int(fields[1]), 0), int(fields[5]))
    return passes


def summarize(case, results, model, case_path):
    # count wins per index and check the intent of the case
    wins = [0] * 5
    flagged = 0
    capable = 0
    unequal = 0
    for k, (number, status, index, mv0x, mv0y, mv1x, mv1y, cost, set_index) in enumerate(results):
        x, y, log2_width, log2_height, _, mv0, mv1, _, _ = case.jobs[k]
        if status:
            flagged += 1
        else:
            wins[index] += 1
            if (1 << (log2_width + log2_height)) >= 256:
                capable += 1
                unequal += index != 0
    summary = "{}: {} jobs, wins by index {}, {} flagged".format(
        case.name, len(results), " ".join(map(str, wins)), flagged)

    problems = []
    for k, expect in case.expect_flagged.items():
        if bool(results[k][1]) != expect:
            problems.append("job {} flagged {} but expected {}".format(results[k][0], bool(results[k][1]), expect))
    for kind, threshold in case.checks:
        if kind == "unequal":
            share = unequal / capable if capable else 0.0
            summary += ", unequal weight wins {:.0%} of {} CUs with an index".format(share, capable)
            if share < threshold:
                problems.append("unequal weights win only {:.0%}".format(share))
        elif kind == "extrapolating":
            share = sum(wins[3:]) / capable if capable else 0.0
            summary += ", indices 3 and 4 win {:.0%}".format(share)
            if share < threshold:
                problems.append("indices 3 and 4 win only {:.0%}".format(share))
        elif kind == "four passes":
            number = results[threshold][0]
            passes = context_passes(model, case_path, number)
            summary += ", job {} passes by index {}".format(
                number, " ".join(str(passes[k]) for k in sorted(passes)))
            if not passes or min(passes.values()) < 4:
                problems.append("job {} has a context that stops before pass 4".format(number))
        elif kind == "two passes":
            number = results[threshold][0]
            passes = context_passes(model, case_path, number)
            summary += ", job {} passes by index {}".format(
                number, " ".join(str(passes[k]) for k in sorted(passes)))
            if not passes or max(passes.values()) != 2:
                problems.append("job {} does not stop after pass 2".format(number))
        elif kind == "left reach":
            # lowest whole-sample column of either start vector, relative to the CTU, for each full CTU
            lowest = {}
            for job in case.jobs:
                x, y, log2_width, log2_height, _, mv0, mv1, _, _ = job
                if log2_width == 7 and log2_height == 7:
                    lowest[(x, y)] = min(mv0[0] >> 2, mv1[0] >> 2)
            values = sorted(lowest.values())
            summary += ", full CTUs reach {} to {} samples left, mean {:.1f}".format(
                -values[-1], -values[0], -sum(values) / len(values)) if values else ", no full CTU"
            if not values or -sum(values) / len(values) < threshold:
                problems.append("full CTUs reach less than {} samples left on average".format(threshold))
        elif kind == "index":
            for result in results:
                if result[1] != 0 or result[2] != threshold:
                    problems.append("job {} returned status {} index {}, not index {}".format(
                        result[0], result[1], result[2], threshold))
        elif kind == "start kept":
            for k, result in enumerate(results):
                job = case.jobs[k]
                if (result[3], result[4]) != job[5] or (result[5], result[6]) != job[6]:
                    problems.append("job {} moved from its start".format(result[0]))
    if any(job[2] + job[3] < 8 and results[k][2] != 0 for k, job in enumerate(case.jobs)):
        problems.append("a CU below 256 samples returned a nonzero index")
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description="Generate BCW test cases and their expected results.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="folder for the short cases")
    parser.add_argument("--long", metavar="DIR", help="write the 1080p rate cases into DIR instead")
    parser.add_argument("--study", metavar="DIR", help="write the width study's textured fades into DIR instead")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    parser.add_argument("--seed", type=int, default=1, help="base seed")
    parser.add_argument("--model", default=os.path.join(ROOT, "build", "model", "bcw_model"),
                        help="model driver")
    args = parser.parse_args()

    if not os.access(args.model, os.X_OK):
        print("gen_cases: model driver {} not found, build it with make -C model".format(args.model),
              file=sys.stderr)
        return 1

    # short cases, or the long ones alone when a folder is given for them
    jobs = []
    if args.long and args.study:
        print("gen_cases: give --long or --study, not both", file=sys.stderr)
        return 1
    if args.study:
        for name, builder in STUDY_CASES:
            jobs.append((name, args.study, builder))
    elif args.long:
        planes_cache = {}
        planes_seeds = {mode: args.seed * 100003 + zlib.crc32(mode.encode()) for mode in ("ra", "ld")}
        for low_delay, layouts in ((False, RANDOM_ACCESS_LAYOUTS), (True, LOW_DELAY_LAYOUTS)):
            mode = "ld" if low_delay else "ra"
            for layout in layouts:
                name = "full_{}_1080p_{}".format(mode, layout)
                jobs.append((name, args.long, functools.partial(build_full, name, low_delay, layout,
                                                                planes_seed=planes_seeds[mode],
                                                                planes_cache=planes_cache)))

        # the five-index picture shares the low-delay planes
        jobs.append((FIVE_INDEX_CASE, args.long, functools.partial(
            build_full, FIVE_INDEX_CASE, True, "16x16", planes_seed=planes_seeds["ld"], planes_cache=planes_cache,
            description=FIVE_INDEX_DESCRIPTION)))

        # the panning streams have planes of their own
        for name, pan, reach in PAN_CASES:
            jobs.append((name, args.long, functools.partial(build_pan, name, pan, reach)))
    else:
        for name, builder in SHORT_CASES:
            jobs.append((name, args.out, builder))

    unknown = set(args.only or []) - {name for name, _, _ in jobs}
    if unknown:
        print("gen_cases: no case named {}".format(", ".join(sorted(unknown))), file=sys.stderr)
        return 1

    failures = 0
    for name, folder, builder in jobs:
        if args.only and name not in args.only:
            continue
        os.makedirs(folder, exist_ok=True)
        seed = args.seed * 100003 + zlib.crc32(name.encode()) % 100000
        start = time.time()
        print("gen_cases: {} ...".format(name), flush=True)
        case = builder(seed)
        case_path = write_case(case, folder, seed)
        results = run_model(args.model, case_path)
        summary, problems = summarize(case, results, args.model, case_path)
        print("  {} ({:.1f} s)".format(summary, time.time() - start), flush=True)
        for problem in problems:
            print("  FAIL {}: {}".format(name, problem), flush=True)
        failures += bool(problems)

    print("gen_cases: {} cases failed their checks".format(failures) if failures else "gen_cases: all cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
