#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py    Test cases for the top-level testbench
# ----------------------------------------------------------------------

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

from crossing_cases import CROSSING_CASES
from frac_model import (KIND_EDGE, KIND_SLICE, ROW_HEIGHT, SLOTS, dose, drain, entry_kind, lane_method_buffer, run,
                        side_x, tile_frame, tile_statistics, unpack_edge, unpack_slice)
from geometry import is_simple
from stream import (FLAG_TILE, SLOT_MASK, Beat, Case, Segment, pack_slot, polygon_beats, tile_beats, write_case,
                    write_misses)

ROOT         = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(ROOT, "tests", "cases")
COORD_LIMIT  = 1 << 28
TILE_WIDTH   = 1024
TILE_HEIGHT  = 256
ALL_LANES    = 0xF

# ----------------------------------------------------------------------
# Deterministic random numbers
# ----------------------------------------------------------------------

# Only random() and IEEE arithmetic with sqrt are used, never trigonometry or
# pow from libm, so the cases come out the same on every host.
class Random:
    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.source.random()

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]


# ----------------------------------------------------------------------
# Shapes, in sixteenths
# ----------------------------------------------------------------------

def rectangle(x0, y0, x1, y1):
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def l_shape(x0, y0, x1, y1, notch_x, notch_y):
    return [(x0, y0), (notch_x, y0), (notch_x, notch_y), (x1, notch_y), (x1, y1), (x0, y1)]


def u_shape(x0, y0, x1, y1, slot_left, slot_right, slot_bottom):
    return [(x0, y0), (slot_left, y0), (slot_left, slot_bottom), (slot_right, slot_bottom),
            (slot_right, y0), (x1, y0), (x1, y1), (x0, y1)]


def t_shape(x0, y0, x1, y1, stem_left, stem_right, bar_bottom):
    return [(x0, y0), (x1, y0), (x1, bar_bottom), (stem_right, bar_bottom), (stem_right, y1),
            (stem_left, y1), (stem_left, bar_bottom), (x0, bar_bottom)]


def octagon(x0, y0, x1, y1, cut):
    return [(x0 + cut, y0), (x1 - cut, y0), (x1, y0 + cut), (x1, y1 - cut),
            (x1 - cut, y1), (x0 + cut, y1), (x0, y1 - cut), (x0, y0 + cut)]


def diamond(cx, cy, radius):
    return [(cx, cy - radius), (cx + radius, cy), (cx, cy + radius), (cx - radius, cy)]


def diagonal_bar(x0, y0, width, length):
    return [(x0, y0), (x0 + width, y0), (x0 + width + length, y0 + length), (x0 + length, y0 + length)]


def ellipse(cx, cy, rx, ry, count):
    """A count-gon on an ellipse, count even, spaced evenly in y on each side."""
    half = count // 2
    right = []
    for k in range(half):
        v = -1 + 2 * (k + 0.5) / half
        right.append((round(cx + rx * math.sqrt(1 - v * v)), round(cy + ry * v)))
    left = [(2 * cx - x, y) for x, y in reversed(right)]
    return right + left


def pseudo_angle(dx, dy):
    """Monotone in the angle of (dx, dy), without trigonometry."""
    p = dy / (abs(dx) + abs(dy))
    return 2 - p if dx < 0 else (4 + p if dy < 0 else p)


def star(rng, cx, cy, outer, count):
    """Star-shaped polygon around (cx, cy) with random radii and angles."""
    directions = []
    while len(directions) < count:
        dx = rng.uniform(-1, 1)
        dy = rng.uniform(-1, 1)
        norm = math.sqrt(dx * dx + dy * dy)
        if 0.2 < norm <= 1:
            directions.append((dx / norm, dy / norm))
    directions.sort(key=lambda d: pseudo_angle(*d))
    vertices = []
    for dx, dy in directions:
        radius = outer * rng.uniform(0.25, 1.0)
        point = (round(cx + radius * dx), round(cy + radius * dy))
        if not vertices or point != vertices[-1]:
            vertices.append(point)
    return vertices


def needle(end_x, top_y, length, upper_drop, lower_drop):
    """Thin wedge whose two long edges meet at a tip far to the left."""
    return [(end_x - length, top_y), (end_x, top_y + upper_drop), (end_x, top_y + lower_drop)]


def sawtooth(x0, pitch, strokes, segments, tip_y=-10, top=-12, bottom=240):
    """Zigzag of strokes from a bottom tip, closed over the top and down the left.

    Each stroke is a wiggled line of the given segments, so with 16 segments
    every run of 16 keys holds one stroke.
    """
    tips = [(x0 + pitch * k // 2, bottom if k % 2 == 0 else tip_y) for k in range(strokes + 1)]
    tips[-1] = (tips[-1][0], top)
    vertices = [tips[0]]
    for (x_start, y_start), (x_end, y_end) in zip(tips, tips[1:]):
        for step in range(1, segments):
            wiggle = 2 if step % 2 else -2
            vertices.append((x_start + (x_end - x_start) * step // segments + wiggle,
                             y_start + (y_end - y_start) * step // segments))
        vertices.append((x_end, y_end))
    return vertices + [(x0 - 30, top), (x0 - 30, bottom)]


def max_crossings(vertices):
    """Most edges crossing one scan line."""
    levels = sorted({y for x, y in vertices})
    count = len(vertices)
    most = 0
    for upper, lower in zip(levels, levels[1:]):
        middle = (upper + lower) / 2
        crossing = 0
        for k in range(count):
            y0 = vertices[k][1]
            y1 = vertices[(k + 1) % count][1]
            if min(y0, y1) < middle < max(y0, y1):
                crossing += 1
        most = max(most, crossing)
    return most


def acceptable(vertices):
    return 3 <= len(vertices) <= 256 and max_crossings(vertices) <= 16 and is_simple(vertices)


# ----------------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------------

class Builder:
    def __init__(self, name):
        self.case = Case(name, [], [])

    def segment(self, band_top, field_origin, lane_en=ALL_LANES):
        self.case.segments.append(Segment(band_top, field_origin, lane_en, len(self.case.beats), 0))

    def add(self, beats):
        self.case.beats.extend(beats)
        self.case.segments[-1].beats += len(beats)

    def frame(self, tuser):
        segment = self.case.segments[-1]
        return tile_frame(segment.band_top, segment.field_origin, tuser)

    def absolute(self, vertices, tuser):
        """Tile-local vertices placed in the tile of the current segment."""
        band_y0, field_x0 = self.frame(tuser)
        placed = [(x + field_x0, y + band_y0) for x, y in vertices]
        assert all(0 <= x < COORD_LIMIT and 0 <= y < COORD_LIMIT for x, y in placed), placed
        return placed

    def tile(self, tuser, local_polygons):
        self.add(tile_beats(tuser, [self.absolute(vertices, tuser) for vertices in local_polygons]))

    def stripe(self, first_tuser, count, polygons):
        """Tiles of a stripe, each taking every polygon whose box meets it.

        Stripe coordinates are local to the first tile, so tile k spans
        x from 1024 k to 1024 (k + 1).
        """
        for k in range(count):
            chosen = []
            for vertices in polygons:
                xs = [x for x, y in vertices]
                ys = [y for x, y in vertices]
                if (max(xs) > TILE_WIDTH * k and min(xs) < TILE_WIDTH * (k + 1)
                        and max(ys) > 0 and min(ys) < TILE_HEIGHT):
                    chosen.append([(x - TILE_WIDTH * k, y) for x, y in vertices])
            self.tile(first_tuser + k, chosen)


# ----------------------------------------------------------------------
# Tile contents
# ----------------------------------------------------------------------

def line_array(offset_x, x_base=0, width=32, pitch=64, top=-30, bottom=290):
    return [rectangle(x_base + offset_x + pitch * k, top, x_base + offset_x + pitch * k + width, bottom)
            for k in range(16)]


def contact_array(offset_x, offset_y, size, x_base=0):
    return [rectangle(x_base + offset_x + 64 * i, offset_y + 64 * j,
                      x_base + offset_x + 64 * i + size, offset_y + 64 * j + size)
            for j in range(4) for i in range(16)]


def manhattan_cell(rng, x0, y0, x1, y1):
    aligned = rng.integer(0, 1)

    def snap(value):
        return 16 * round(value / 16) if aligned else value

    left = snap(rng.integer(x0 + 8, x0 + 40))
    right = snap(rng.integer(x1 - 40, x1 - 8))
    top = snap(rng.integer(y0 + 8, y0 + 30))
    bottom = snap(rng.integer(y1 - 30, y1 - 8))
    width = right - left
    height = bottom - top
    kind = rng.choice(("rectangle", "l", "u", "t", "none"))
    if kind == "rectangle":
        return rectangle(left, top, right, bottom)
    if kind == "l":
        return l_shape(left, top, right, bottom, snap(left + width // 2), snap(top + height // 2))
    if kind == "u":
        return u_shape(left, top, right, bottom, snap(left + width // 3),
                       snap(right - width // 3), snap(top + 2 * height // 3))
    if kind == "t":
        return t_shape(left, top, right, bottom, snap(left + width // 3),
                       snap(right - width // 3), snap(top + height // 3))
    return None


def angled_cell(rng, x0, y0, x1, y1):
    cx = (x0 + x1) // 2 + rng.integer(-10, 10)
    cy = (y0 + y1) // 2 + rng.integer(-10, 10)
    size = min(x1 - x0, y1 - y0) // 2 - 12
    kind = rng.choice(("octagon", "diamond", "bar", "star", "star", "triangle"))
    if kind == "octagon":
        return octagon(cx - size, cy - size, cx + size, cy + size, rng.integer(4, size // 2))
    if kind == "diamond":
        return diamond(cx, cy, size)
    if kind == "bar":
        return diagonal_bar(cx - size, cy - size, rng.integer(12, 40), 2 * size - 40)
    if kind == "triangle":
        return [(cx - size + rng.integer(0, 20), cy + size), (cx + size, cy + size - rng.integer(0, 60)),
                (cx + rng.integer(-size, size), cy - size)]
    for attempt in range(20):
        vertices = star(rng, cx, cy, size, rng.integer(5, 24))
        if acceptable(vertices):
            return vertices
    return None


def grid(rng, make, x_start, x_end, cell_width, rows):
    polygons = []
    x = x_start
    while x + cell_width <= x_end:
        for y0, y1 in rows:
            shape = make(rng, x, y0, x + cell_width, y1)
            if shape is not None:
                assert acceptable(shape), shape
                polygons.append(shape)
        x += cell_width
    return polygons


def staircase_bar(x0, y0, steps, step_x, step_y, thickness):
    """Manhattan bar stepping down to the right, four vertices a step."""
    upper = []
    for k in range(steps):
        upper += [(x0 + step_x * k, y0 + step_y * k), (x0 + step_x * (k + 1), y0 + step_y * k)]
    lower = [(x, y + thickness) for x, y in reversed(upper)]
    return upper + lower


def comb(x0, spine_top, spine_bottom, tooth_bottom, teeth, pitch, width, tip_points):
    """Spine above, teeth hanging down, each tip rounded with tip_points vertices."""
    right = x0 + pitch * (teeth - 1) + width + 40
    vertices = [(x0 - 40, spine_top), (right, spine_top), (right, spine_bottom)]
    for k in reversed(range(teeth)):
        left_x = x0 + pitch * k
        vertices.append((left_x + width, spine_bottom))
        vertices.append((left_x + width - 6, tooth_bottom - width // 2))
        for point in range(tip_points):
            v = -1 + 2 * (point + 0.5) / tip_points
            vertices.append((round(left_x + width / 2 - v * (width / 2 - 6)),
                             round(tooth_bottom - (width // 2) * v * v)))
        vertices.append((left_x + 6, tooth_bottom - width // 2))
        vertices.append((left_x, spine_bottom))
    vertices.append((x0 - 40, spine_bottom))
    return vertices


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

WORKLOAD_MIX = (
    ("dense fill",            0,  6),
    ("line arrays",           6,  8),
    ("contact arrays",       14,  8),
    ("Manhattan shapes",     22,  8),
    ("45-degree and general", 30, 8),
    ("large polygons",       38, 10),
)


def workload_case():
    rng = Random(7)
    builder = Builder("workload")
    builder.segment(4096, 8192)
    polygons = []

    # dense fill, abutting rectangles across tiles 0 to 5
    polygons += [rectangle(-100, -40, 1505, 300), rectangle(1505, -40, 3009, 133),
                 rectangle(1505, 133, 3009, 300), rectangle(3009, -40, 4703, 300),
                 rectangle(4703, -40, 6136, 300)]

    # line arrays, tiles 6 to 13
    for k, offset in enumerate((0, 8, 5, 13, 0, 3, 11, 7)):
        polygons += line_array(offset, x_base=TILE_WIDTH * (6 + k))

    # contact arrays, tiles 14 to 21
    for k, (offset_x, offset_y, size) in enumerate(((0, 0, 32), (8, 8, 32), (4, 20, 24), (21, 3, 32),
                                                   (0, 16, 24), (30, 30, 24), (13, 5, 32), (2, 27, 29))):
        polygons += contact_array(offset_x, offset_y, size, x_base=TILE_WIDTH * (14 + k))

    # Manhattan and angled cells, some straddling tile edges
    rows = ((-64, 64), (64, 192), (192, 320))
    polygons += grid(rng, manhattan_cell, TILE_WIDTH * 22, TILE_WIDTH * 30, 320, rows)
    polygons += grid(rng, angled_cell, TILE_WIDTH * 30, TILE_WIDTH * 38, 256, rows)

    # large polygons crossing tiles
    base = TILE_WIDTH * 38
    polygons.append(staircase_bar(base, -512, 64, 40, 16, 64))
    polygons.append(ellipse(base + 4096, 128, 1300, 900, 128))
    polygons.append(comb(base + 6000, -100, -20, 230, 8, 500, 200, 18))
    for vertices in polygons[-3:]:
        assert acceptable(vertices), len(vertices)

    builder.stripe(0, 48, polygons)
    return builder.case


NEAR_HORIZONTAL_POWERS = (8, 12, 16, 20, 24)


def near_horizontal_run(power, rise=8):
    """Run of a side with dy/dx near 2^-power whose inverse slope rounds worst.

    The fraction of rise * 2^20 / run is brought near one half, so G is off
    by almost half a unit. Below 2^-21 G rounds to zero whatever the run.
    """
    if power > 20:
        return (rise << power) + 3
    base = 1 << (20 - power)
    for step in range(4096):
        for inverse in (base + step, base - step):
            if inverse < 1:
                continue
            run = (rise * (1 << 20) * 100 + (100 * inverse + 49) // 2) // (100 * inverse + 49)
            remainder = rise * (1 << 20) % run
            if 0.45 * run <= remainder < 0.5 * run:
                return run
    raise ValueError(power)


TRIANGLE = [(4, 0), (28, 0), (28, 8)]

NEEDLE_LENGTHS = (1 << 19, 1 << 21, 1 << 23, 1 << 25, (1 << 27) - 2048)

# A rectangle inside the pixel that the left side crosses last brings the sum
# to 894, 894, 1151 and 1407, two units or less below a dose step.
DOSE_STEP_PAIRS = (
    ([(303, 4), (1000, 4), (1000, 8), (320, 8)], rectangle(305, 9, 316, 11)),
    ([(290, 52), (1000, 52), (1000, 56), (320, 56)], rectangle(305, 57, 308, 60)),
    ([(287, 88), (1000, 88), (1000, 104), (320, 104)], rectangle(305, 105, 306, 111)),
    ([(289, 143), (1000, 143), (1000, 151), (320, 151)], rectangle(305, 152, 308, 155)),
)


# A right side entering from above the band whose q-column product in pixel
# (0, c) is 129 x 2^37 + 4 in the present lanes, with carry-save rows that are
# non-zero down to bit 7. The true polygon holds 129.0001/4096 of the pixel,
# one unit above a dose tie, but the fixed-point side holds 128.9999/4096, so
# the exact area truncates to the tie itself.
TIE_SIDE_DX    = 904972
TIE_SIDE_DY    = 2136747
TIE_SIDE_RISE  = 140354
TIE_SIDE_SHIFT = 59448


def tie_side(column):
    """Left side far left of the field, right side 2.6 sixteenths into the column at y = 16."""
    top = 16 * column - TIE_SIDE_SHIFT
    bottom = TIE_SIDE_DY - TIE_SIDE_RISE
    return [(top - 16, -TIE_SIDE_RISE), (top, -TIE_SIDE_RISE), (top + TIE_SIDE_DX, bottom), (top - 16, bottom)]


def wide_slices(prefix):
    """Single-group slices, then slices whose right side starts its walk far right."""
    polygons = [rectangle(16 * k + 4, 4, 16 * k + 12, 12) for k in range(prefix)]
    polygons.append([(8, 16), (100, 16), (700, 255), (8, 255)])
    return polygons


# Review finding E2: two edges that meet at (478, 239), both entering from
# above the band, whose rounded sides cross inside the slice 224 to 239.
# Section 8.3 gives 1 in pixel (14, 29), the lanes' once-per-pixel clamp 0,
# and the filler's 128 units make that dose 1 against 0.
E2_SLIVER = [(455, -1084), (478, 239), (434, -2211)]
E2_FILLER = [(466, 226), (468, 226), (468, 230), (466, 230)]

# Exact-lane review X1: a parallelogram of slope 3 whose pixel (0, 2) lies at
# k = 0 of the lower window with equal excess on both sides (2048), and a
# trapezoid whose pixel (2, 2) lies 2^24 below a unit in the upper window with
# Z = 0 (768).
WINDOW_PARALLELOGRAM = [(4, 0), (28, 0), (76, 16), (52, 16)]
WINDOW_TRAPEZOID     = [(31, 0), (100, 0), (100, 16), (79, 16)]

# Exact-lane review X2: a left side that starts on a column boundary, where
# the boundary before the walk start has height 0; pixel (4, 4) holds 1024.
BOUNDARY_START = [(64, 0), (200, 0), (200, 8), (80, 8)]

# Exact-lane review X3: a simple polygon whose vertex V lies 3.7e-6 sixteenth
# right of edge AB, so that the rounded sides of the span cross at y = 208.
# Section 8.3 gives 1 in pixel (12, 45) and the lanes 0. Tile-local
# coordinates in a frame at band_y0 = 80,000,000 and field_x0 = 32,000,000,
# with a filler of 128 units.
NOTCH_BAND_TOP     = 5_000_000
NOTCH_TILE         = 58
NOTCH_FIELD_ORIGIN = 2_000_000 - 64 * NOTCH_TILE
NOTCH_POLYGON = [(90530678, -77043644), (-20624624, 17553031), (824, 300), (724, 208), (15435901, -13121844)]
NOTCH_FILLER  = [(722, 194), (724, 194), (724, 198), (722, 198)]

# Review finding X4: a U whose arms come within 2 / 67,725,652 sixteenth of
# each other at the left arm's inner vertex V = (328, 112). The arms' inner
# sides have slopes 0.01 unit apart that round to 41,574 and 41,573, so in
# slice 96 to 112 the left arm's rounded right side lies 95 to 111 units of
# 2^-20 sixteenth right of the right arm's rounded left side. Both slices
# count the overlap, 103/4096 of an area unit in pixel (6, 20), which holds
# 918 + 362 + 128 = 1408 and dose 6. The left arm's slice holds 918.0164
# there, so with the overlap taken out of that slice the pixel would hold
# 917 + 362 + 128 = 1407 and dose 5. Tile-local coordinates in a frame at
# band_y0 = 80,000,000 and field_x0 = 32,000,000, with a filler of 128 units.
U_BAND_TOP     = 5_000_000
U_TILE         = 12
U_FIELD_ORIGIN = 2_000_000 - 64 * U_TILE
U_OVERLAP_ROW  = 6
U_POLYGON = [(-2816594, -71048828), (-2816591, -71048828), (328, 112), (334, 339), (337, 339),
             (-2684821, -67725313), (-2684817, -67725313), (340, 379), (335, 379)]
U_FILLER  = [(320, 98), (322, 98), (322, 102), (320, 102)]

# Review findings X5 and X6, tile-local. The triangle of X5 crosses at the
# top of its one slice with the inverted triangle inside column 32, the only
# column that takes the crossing windows; the other 63 keep section 8.3. In
# the triangle of X6, column 11 lies in the upper window of section 8.3 next
# to the crossing in column 12, and went wrong when the sign of n_L was.
X5_TILE     = 13
X6_TILE     = 14
X5_TRIANGLE = [(0, 0), (1024, 0), (518, 15)]
X6_TRIANGLE = [(85, 125), (231, -215), (193, 140)]

# Review finding R3: pixels where a side crosses a column boundary inside the
# slice, so that crossing heights from the rounded inverse slope can miss the
# exact area. Shapes are tile-local and start at a row top. The comments give
# the model's area in column k of the shape's own span, which two lanes
# compute in lane k mod 2.

# The review triangle heads its span, so it always falls in lane 0. Its
# column 1 (1152, four and a half doses) falls in lane 1, and a strip of 256
# units in the rows below brings that pixel to the tie at 1408.
R3_TRIANGLE_PLACES = ((0, 0), (592, 83), (336, 144), (960, 224))
R3_LANE1_TRIANGLES = (
    [TRIANGLE, rectangle(16, 10, 32, 11)],   # column 1: 1408
    [[(7, 0), (22, 0), (22, 5)]],            # slope 3, column 1: 384
)

# Sides of slope dx/dy 3, 1/3, 5/3 and 3/5 with vertices on the sixteenth
# grid, whose pixels hold a whole number of area units in the true polygon.
# Slopes 1/3, 5/3 and 3/5 are not exact in 20 fraction bits, and where the
# fixed-point edge falls short the model gives one unit less.
WHOLE_UNIT_SHAPES = (
    [(4, 0), (19, 0), (19, 5)],          # 3, column 0: 384
    [(13, 0), (19, 0), (19, 2)],         # 3, column 0: 24
    [(15, 0), (15, 6), (17, 6)],         # 1/3, column 0: 71 (true 72)
    [(14, 0), (14, 15), (19, 15)],       # 1/3, column 0: 383 (true 384)
    [(0, 0), (5, 0), (0, 3)],            # 5/3, column 1: 119 (true 120)
    [(11, 0), (11, 6), (21, 6)],         # 5/3, column 0: 360
    [(6, 0), (6, 15), (31, 15)],         # 5/3, column 0: 1920
    [(1, 0), (26, 0), (26, 15)],         # 5/3, column 1: 1919 (true 1920)
    [(13, 0), (13, 10), (19, 10)],       # 3/5, column 0: 360
)

# Dose ties k * 256 + 128 and one unit either side, each in a pixel that a
# side crosses inside the slice. Each entry is (x, left dx, top width,
# right dx, height) of the polygon (x, 0), (x + width, 0),
# (x + width + right dx, height), (x + left dx, height).
DOSE_TIE_PIECES = (
    (2, -32, 6, 0, 1),       # column 2: 127
    (31, -46, 1, 0, 1),      # column 1: 128
    (13, -26, 12, -24, 1),   # column 1: 129
    (13, 18, 10, 24, 1),     # column 1: 129
    (4, -32, 1, 16, 2),      # column 2: 383
    (19, -22, 1, 0, 3),      # column 1: 383
    (11, 26, 27, 0, 3),      # column 1: 383
    (12, -36, 2, 0, 2),      # column 2: 384
    (3, -24, 18, -16, 2),    # column 2: 385
    (11, 16, 18, 24, 2),     # column 1: 385
    (1, -32, 9, 0, 4),       # column 2: 639
    (26, -48, 1, 0, 4),      # column 2: 640
    (1, -32, 13, 0, 4),      # column 2: 895
    (12, -38, 2, 19, 4),     # column 2: 896
    (1, -48, 11, 0, 6),      # column 3: 1151
    (10, -25, 1, 0, 8),      # column 1: 1152
    (1, -48, 7, 24, 6),      # column 3: 1407
    (12, -36, 1, 0, 8),      # column 2: 1408
    (2, -38, 8, 19, 8),      # column 3: 1920
    (6, -36, 4, 0, 16),      # column 2: 2432
    (28, -48, 1, 0, 16),     # column 3: 2944
    (28, -48, 3, 0, 16),     # column 3: 3456
    (4, -48, 8, 24, 16),     # column 3: 3968
)

# Two sides of different general slopes crossing the same column boundary
# inside a slice of height 3, in the form of the ties above.
CROSSING_PIECES = (
    (3, -40, 11, -35, 3),    # column 3: 128 (true 129)
    (23, -40, 8, -25, 3),    # column 2: 384
    (18, -32, 9, -22, 3),    # column 2: 129
    (24, -40, 11, -20, 3),   # column 2: 383
)

# Pieces whose left side leaves the field across its left edge, one a row,
# so that the cut end sets the walk's start.
CUT_PIECES = (
    (3, -40, 11, -35, 3),    # column 0: 128 (true 129)
    (12, -36, 1, 0, 8),      # column 0: 1408
    (2, -38, 8, 19, 8),      # column 0: 1920
    (6, -36, 4, 0, 16),      # column 0: 2432
)


def piece(x, left_dx, width, right_dx, height):
    return [(x, 0), (x + width, 0), (x + width + right_dx, height), (x + left_dx, height)]


def packed(groups):
    """Groups of shapes moved by whole pixels into rows, a column apart.

    The shapes of a group keep their places relative to each other, and every
    group starts at a row top.
    """
    placed = []
    cursor = 16
    row = 0
    for group in groups:
        low = min(x for shape in group for x, y in shape)
        high = max(x for shape in group for x, y in shape)
        shift = 16 * -(-(cursor - low) // 16)
        if shift + high > TILE_WIDTH - 16:
            row += 1
            cursor = 16
            shift = 16 * -(-(cursor - low) // 16)
        assert row < 16, "tile full"
        placed += [[(x + shift, y + 16 * row) for x, y in shape] for shape in group]
        cursor = shift + high + 16
    return placed


def review_case():
    builder = Builder("review")

    # second review case 3 and findings 1, 4 and 5
    builder.segment(500, 3000)
    builder.tile(10, [TRIANGLE])
    builder.stripe(11, 2, [rectangle(160, 0, 1600, 64), rectangle(-160, 80, 1600, 144),
                           [(700, 160), (1500, 160), (1700, 240), (900, 240)],
                           [(1100, 170), (1300, 170), (1200, 250)],
                           [(-300, 160), (-50, 160), (100, 250), (-200, 250)]])
    builder.tile(13, [ellipse(512, 128, 500, 120, 256)])
    builder.tile(14, line_array(5))

    # finding 2, long edges ending in a band at the bottom of the y range
    builder.segment((1 << 24) - 16, 1000)
    top = -((1 << 28) - 256)
    long_edges = [[(-284, top), (100, 255), (400, 255), (16, top)],
                  [(308, 128 - (1 << 27)), (500, 128), (700, 128), (508, 128 - (1 << 27))],
                  [(950, 255 - (1 << 27)), (1010, 255 - (1 << 27)), (818, 255), (758, 255)]]
    builder.tile(0, long_edges)

    # finding 3, near-horizontal sides crossing the field inside a slice
    builder.segment(1000, 1 << 23)
    for tuser, falling, far_end in ((0, True, False), (1, False, True)):
        polygons = []
        for k, power in enumerate(NEAR_HORIZONTAL_POWERS):
            dx = near_horizontal_run(power)
            left = 1100 - dx if far_end else 512 - dx // 2
            right = left + dx
            y = 48 * k + 4
            if falling:
                polygons.append([(left, y), (right, y + 8), (right, y + 40), (left, y + 40)])
            else:
                polygons.append([(left, y + 8), (right, y), (right, y + 40), (left, y + 40)])
        builder.tile(tuser, polygons)

    # second review case 2, exact order against the rounded slope
    builder.segment(((1 << 21) - 240) // 16, 0)
    builder.tile(0, [[(0, 0), (1, 0), (1, (1 << 21) - 40), (5, 1 << 21), (1, 1 << 21)]])

    # slopes of 8 to 12 integer quotient digits, from tips far left of the field
    builder.segment(1200, (1 << 23) + 64)
    builder.tile(3, [needle(600, 8 + 40 * k, length, 16, 24) for k, length in enumerate(NEEDLE_LENGTHS)])

    # closing edges with their top end at the first vertex, in and above the band
    builder.tile(4, [staircase_bar(20, 8, 12, 40, 16, 64), staircase_bar(540, -40, 12, 36, 16, 64)])

    # fifteen strokes of sixteen edges and a left side, so that all 16 runs
    # of the key sort start at the band top and interleave row by row
    builder.tile(5, [sawtooth(60, 120, 15, 16)])

    # left sides ending on a column boundary, each pixel two units below a dose step
    builder.tile(6, [polygon for pair in DOSE_STEP_PAIRS for polygon in pair])

    # wide slices behind two empty tiles, so that the drain holds the
    # rasterizer at a different group of the walk each time
    for prefix in range(6):
        builder.tile(7 + 3 * prefix, [])
        builder.tile(8 + 3 * prefix, [])
        builder.tile(9 + 3 * prefix, wide_slices(prefix))

    # q-column areas just below 129/4096, in a column of each lane
    builder.segment(10000, 5000)
    builder.tile(40, [tie_side(20)])
    builder.tile(41, [tie_side(21)])

    # finding R3, pixels that crossing heights from the inverse slope can miss
    builder.segment(12000, 7000)
    builder.tile(50, [[(x + dx, y + dy) for x, y in TRIANGLE] for dx, dy in R3_TRIANGLE_PLACES])
    builder.tile(51, packed(R3_LANE1_TRIANGLES))
    builder.tile(52, packed([[shape] for shape in WHOLE_UNIT_SHAPES]))
    builder.tile(53, packed([[piece(*entry)] for entry in DOSE_TIE_PIECES]))
    builder.tile(54, packed([[piece(*entry)] for entry in CROSSING_PIECES]))
    builder.tile(55, [[(x, y + 16 * row) for x, y in piece(*entry)] for row, entry in enumerate(CUT_PIECES)])

    # finding E2, rounded sides that cross at a V bottom inside the slice
    builder.tile(56, [E2_SLIVER, E2_FILLER])

    # exact-lane review X1, ties at k = 0 in the lower and upper windows
    builder.tile(57, [WINDOW_PARALLELOGRAM, [(x, y + 32) for x, y in WINDOW_TRAPEZOID],
                      [(x, y + 64) for x, y in BOUNDARY_START]])

    # exact-lane review X3, rounded sides that cross at a notch
    builder.segment(NOTCH_BAND_TOP, NOTCH_FIELD_ORIGIN)
    builder.tile(NOTCH_TILE, [NOTCH_POLYGON, NOTCH_FILLER])
    return builder.case


def span_overlaps(vertices, band_top, field_origin, tuser):
    """Slices of one polygon where a span's rounded right side passes the next span's left side.

    Yields the slice rows and the overlap at both ends, in units of 2^-20
    sixteenth, as the model's queue entries give the sides.
    """
    band_y0, field_x0 = tile_frame(band_top, field_origin, tuser)
    beats = tile_beats(tuser, [[(x + field_x0, y + band_y0) for x, y in vertices]])
    tile_result = run(beats, [Segment(band_top, field_origin, ALL_LANES, 0, len(beats))]).tiles[0]
    slots = [None] * SLOTS
    spans_by_rows = {}
    for word in tile_result.entries:
        if entry_kind(word) == KIND_EDGE:
            slot, definition = unpack_edge(word)
            slots[slot] = definition
        elif entry_kind(word) == KIND_SLICE:
            entry = unpack_slice(word)
            y0 = ROW_HEIGHT * entry.row + entry.sub_row
            spans_by_rows.setdefault((y0, y0 + entry.height), []).append((slots[entry.left], slots[entry.right]))
    for (y0, y1), spans in spans_by_rows.items():
        for (_, inner_left), (inner_right, _) in zip(spans, spans[1:]):
            widths = [side_x(inner_left, y) - side_x(inner_right, y) for y in (y0, y1)]
            if max(widths) > 0:
                yield y0, y1, widths[0], widths[1]


def crossing_case():
    builder = Builder("crossing")

    # directed crossings, each tile in a frame of its own
    for entry in CROSSING_CASES:
        builder.segment(entry["band_top"], entry["field_origin"])
        builder.tile(entry["tile"], entry["polygons"])

    # review finding X4, a U whose arms overlap after rounding across a whole slice
    assert is_simple(U_POLYGON)
    overlaps = [(y0, y1) for y0, y1, first, last in span_overlaps(U_POLYGON, U_BAND_TOP, U_FIELD_ORIGIN, U_TILE)
                if first > 0 and last > 0]
    assert (16 * U_OVERLAP_ROW, 16 * U_OVERLAP_ROW + 16) in overlaps, overlaps
    builder.segment(U_BAND_TOP, U_FIELD_ORIGIN)
    builder.tile(U_TILE, [U_POLYGON, U_FILLER])

    # review findings X5 and X6
    builder.segment(1000, 5000)
    builder.tile(X5_TILE, [X5_TRIANGLE])
    builder.tile(X6_TILE, [X6_TRIANGLE])
    return builder.case


def random_case(seed):
    rng = Random(seed)
    builder = Builder(f"random{seed}")
    builder.segment(rng.integer(1000, (1 << 24) - 1000), rng.integer(1000, (1 << 24) - 2000))
    tiles = 10
    polygons = []
    centres = []
    for attempt in range(300):
        cx = rng.integer(-300, TILE_WIDTH * tiles + 300)
        cy = rng.integer(-200, TILE_HEIGHT + 200)
        outer = rng.integer(16, 400)
        if any((cx - x) ** 2 + (cy - y) ** 2 <= (outer + radius + 2) ** 2 for x, y, radius in centres):
            continue
        vertices = star(rng, cx, cy, outer, rng.integer(3, 40))
        if acceptable(vertices):
            centres.append((cx, cy, outer))
            polygons.append(vertices)
    builder.stripe(rng.integer(0, 1000), tiles, polygons)
    return builder.case


def local_mix(rng, x_low=-200, y_low=-200, y_high=400):
    polygons = [rectangle(rng.integer(max(x_low, -50), 100), rng.integer(max(y_low, -50), 40),
                          rng.integer(300, 700), rng.integer(60, 120))]
    for cx in (200, 500, 800):
        for attempt in range(20):
            outer = rng.integer(40, 90)
            cy = min(rng.integer(170, 230), y_high - outer - 2)
            vertices = star(rng, cx + rng.integer(-30, 30), cy, outer, rng.integer(3, 20))
            if acceptable(vertices):
                polygons.append(vertices)
                break
    return polygons


def config_case():
    rng = Random(11)
    builder = Builder("config")

    # band at row 0, field at 0
    builder.segment(0, 0)
    builder.tile(0, local_mix(rng, x_low=0, y_low=0))
    builder.tile(1, [])
    builder.tile(2, local_mix(rng, y_low=0))

    # band at the bottom of the y range, field origin wrapping at tile 1
    builder.segment((1 << 24) - 16, (1 << 24) - 64)
    builder.tile(0, local_mix(rng, y_high=256))
    builder.tile(1, local_mix(rng, x_low=0, y_high=256))
    builder.tile(2, local_mix(rng, y_high=256))

    # two ordinary places
    builder.segment(1234, 98765)
    for tuser in (5, 6, 7):
        builder.tile(tuser, local_mix(rng))
    builder.segment(77777, 4321)
    for tuser in (7, 8, 9):
        builder.tile(tuser, local_mix(rng))
    return builder.case


def lanes_case():
    rng = Random(13)
    builder = Builder("lanes")
    contents = [[rectangle(-40, -40, 1100, 300)], line_array(7), contact_array(9, 11, 24),
                local_mix(rng), local_mix(rng), line_array(0)]
    tuser = 20
    for lane_en, polygons in zip((0xF, 0x1, 0x6, 0x8, 0x5, 0xF), contents):
        builder.segment(2000, 3000, lane_en)
        builder.tile(tuser, polygons)
        builder.tile(tuser + 1, local_mix(rng))
        tuser += 2
    return builder.case


def errors_case():
    builder = Builder("errors")
    builder.segment(100, 200)

    def polygon(tuser, vertices):
        return [Beat(word, False, tuser) for word in polygon_beats(builder.absolute(vertices, tuser))]

    def start(beats):
        beats[0].tdata |= pack_slot(0, 0, valid=False, tile=True)
        return beats

    def finish(beats):
        beats[-1].tlast = True
        return beats

    square = rectangle(100, 100, 180, 180)
    triangle = [(300, 20), (420, 20), (380, 120)]

    # beats before any TILE, discarded
    builder.add(polygon(1, square) + finish(polygon(1, triangle)))

    # 18 edges crossing the band top, two of them past the 16th
    teeth = comb(60, -64, -16, 200, 9, 100, 40, 0)
    builder.tile(1, [teeth, rectangle(960, 220, 1000, 250)])

    # polygons of 2 and of 257 vertices between good ones
    two = polygon(2, [(10, 10), (50, 50)])
    many = polygon(2, [(100 + (k % 2) * 30 + k, 60 + (k // 2)) for k in range(257)])
    builder.add(start(polygon(2, square)) + two + many + finish(polygon(2, triangle)))

    # reserved flag bit, then TILE in slot 1, both taken as if clear
    reserved = polygon(3, square)
    reserved[0].tdata |= 1 << 61
    tile_in_slot1 = polygon(3, triangle)
    tile_in_slot1[0].tdata |= 1 << (64 + 59)
    builder.add(start(reserved) + finish(tile_in_slot1))

    # TUSER change: closed at the beat before, then discarded until TILE
    builder.add(start(polygon(4, square)) + polygon(44, triangle) + finish(polygon(44, square)))

    # TILE within a tile: the beat starts the next tile
    builder.add(start(polygon(5, square)) + polygon(5, triangle)[:1])
    builder.add(start(polygon(6, triangle)) + finish(polygon(6, square)))

    # slot 0 invalid and slot 1 valid
    bad = polygon(7, triangle)
    bad[0].tdata &= ~((1 << 64) - 1)
    builder.add(start(polygon(7, square)) + bad + finish(polygon(7, square)))

    # polygon not starting in slot 0 with FIRST
    headless = polygon(8, triangle)
    headless[0].tdata &= ~(1 << 56)
    builder.add(start(polygon(8, square)) + headless + finish(polygon(8, square)))

    # FIRST within an open polygon
    open_polygon = polygon(9, [(600, 20), (700, 20), (700, 90), (650, 120), (600, 90)])[:2]
    builder.add(start(polygon(9, square)) + open_polygon + polygon(9, triangle)
                + finish(polygon(9, square)))

    # tlast with a polygon open: dropped, tile ends normally
    open_polygon = polygon(10, [(600, 20), (700, 20), (700, 90), (650, 120), (600, 90)])[:2]
    builder.add(start(polygon(10, square)) + finish(open_polygon))

    # polygon starting in slot 1 after a LAST in slot 0
    late_start = polygon(11, triangle)
    late_start[1].tdata |= (late_start[0].tdata & SLOT_MASK) << 64
    builder.add(start(polygon(11, square)) + late_start + finish(polygon(11, square)))

    # pixel overflow: 16 full squares on two pixels, 15 on a third, then
    # every pixel of one beat and single pixels in the first two places
    overflow = ([rectangle(160, 32, 192, 48)] * 16 + [rectangle(320, 64, 336, 80)] * 15
                + [rectangle(640, 96, 704, 112)] * 16 + [rectangle(784, 128, 800, 144)] * 16
                + [rectangle(896, 160, 912, 176)] * 17)
    builder.tile(12, overflow)
    return builder.case


def all_cases():
    return ([workload_case(), review_case(), crossing_case()] + [random_case(seed) for seed in (1, 2, 3)]
            + [config_case(), lanes_case(), errors_case()])


# ----------------------------------------------------------------------
# Generation and staleness check
# ----------------------------------------------------------------------

def workload_summary(result):
    rows = []
    for name, first, count in WORKLOAD_MIX:
        tiles = result.tiles[first:first + count]
        totals = {}
        for tile_result in tiles:
            for key, value in tile_statistics(tile_result).items():
                totals[key] = totals.get(key, 0) + value
        rows.append((name, count, totals))
    return rows


def lane_method_differences(result, resolver):
    """Pixels where the lane arithmetic would change the expected area."""
    differences = []
    for tile_result in result.tiles:
        lane = lane_method_buffer(tile_result, resolver)
        for pixel, (exact, approximate) in enumerate(zip(tile_result.buffer, lane)):
            if exact != approximate:
                differences.append((tile_result.tile.index, divmod(pixel, 64), exact, approximate))
    return differences


def listed_misses(result):
    """Pixel beats whose doses the lanes with the crossing resolver change, as (index, lane beat)."""
    misses = []
    for number, tile_result in enumerate(result.tiles):
        beats, overflow = drain(lane_method_buffer(tile_result, resolver=True), tile_result.tile.index)

        # Only pixel beats can be listed, so ERR_OVERFLOW must not change
        assert overflow == tile_result.overflow, tile_result.tile.index
        for offset, beat in enumerate(beats):
            index = len(beats) * number + offset
            if beat.tdata != result.pixels[index].tdata:
                misses.append((index, beat))
    return misses


def print_lane_method(case, result, misses):
    """Pixels that the lanes change, without and with the crossing resolver."""
    lanes = {}
    for resolver in (False, True):
        differences = lane_method_differences(result, resolver)
        doses = [item for item in differences if dose(item[2]) != dose(item[3])]
        label = "with resolver" if resolver else "present lanes"
        print(f"  {label}: {len(differences)} pixels differ, {len(doses)} doses")
        for tile, pixel, exact, approximate in differences:
            lanes.setdefault((tile, pixel), {"exact": exact})[resolver] = approximate
    print(f"  {len(misses)} listed pixel beats")
    if case.name not in ("review", "crossing"):
        return
    for (tile, (row, column)), values in lanes.items():
        exact = values["exact"]
        present = values.get(False, exact)
        resolved = values.get(True, exact)
        print(f"    tile {tile:3} pixel ({row:2}, {column:2}): exact {exact:4} dose {dose(exact):2}, "
              f"present lanes {present:4} dose {dose(present):2}, with resolver {resolved:4} dose {dose(resolved):2}")


def generate(folder, quiet=False):
    os.makedirs(folder, exist_ok=True)
    for case in all_cases():
        for segment in case.segments:
            starts_tile = bool(case.beats[segment.first_beat].tdata & FLAG_TILE)
            assert starts_tile or (case.name == "errors" and segment.first_beat == 0), case.name
        result = run(case.beats, case.segments)
        if case.name != "errors":
            assert result.errors() == [0, 0, 0, 0], (case.name, result.errors())
        write_case(folder, case, result)
        misses = listed_misses(result)
        write_misses(folder, case.name, misses)
        if not quiet:
            print(f"{case.name:10} {len(case.beats):6} beats {len(case.segments):3} segments "
                  f"{len(result.tiles):4} tiles  errors {result.errors()}")
        if not quiet:
            print_lane_method(case, result, misses)
        if case.name == "workload" and not quiet:
            print(f"  {'kind':24} {'tiles':>5} {'polys':>6} {'verts':>6} {'beats':>6} {'edges':>6} "
                  f"{'entries':>7} {'slices':>6} {'columns':>7} {'cyc4':>6} {'cyc2':>6}")
            for name, count, totals in workload_summary(result):
                print(f"  {name:24} {count:5} " + " ".join(
                    f"{totals[key]:>{width}}" for key, width in
                    (("polygons", 6), ("vertices", 6), ("beats", 6), ("edges", 6), ("entries", 7),
                     ("slices", 6), ("columns", 7), ("cycles4", 6), ("cycles2", 6))))


def check(folder):
    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh, quiet=True)
        expected = sorted(os.listdir(fresh))
        present = sorted(name for name in os.listdir(folder) if name.endswith(".hex")) \
            if os.path.isdir(folder) else []
        stale = [name for name in expected
                 if name not in present or not filecmp.cmp(os.path.join(fresh, name),
                                                           os.path.join(folder, name), shallow=False)]
        extra = [name for name in present if name not in expected]
    for name in stale:
        print(f"stale or missing: {os.path.join(folder, name)}")
    for name in extra:
        print(f"not generated: {os.path.join(folder, name)}")
    print(f"{len(expected) - len(stale)} of {len(expected)} case files up to date")
    return 1 if stale or extra else 0


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the model.")
    parser.add_argument("--out", default=CASES_FOLDER, help="folder for the case files")
    parser.add_argument("--check", action="store_true", help="fail if the folder differs from a fresh run")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.out)
    generate(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
