#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_model.py    Model checks against exact rational areas
# ----------------------------------------------------------------------

import argparse
import multiprocessing
import os
import random
import sys
import time
from fractions import Fraction

import frac_model
import gen_cases
import geometry
from frac_model import F
from stream import Segment, tile_beats

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

def planted_single_height(start, slope, t_start, t_end, scale, column):
    """Each side taken at its mid height, which is exact unless it meets X0 or X1."""
    offset = start - frac_model.ROW_HEIGHT * column * F
    twice_mid = 2 * offset * scale + slope * (t_start + t_end)
    width = 2 * frac_model.ROW_HEIGHT * F * scale
    return (t_end - t_start) * min(max(twice_mid, 0), width), 2 * scale * scale


def planted_lane_near(left, right, column):
    return None


def planted_entry_slope(xt, yt, dx, dy):
    return xt * F + (-yt) * frac_model.slope(dx, dy) if yt < 0 else xt * F


def planted_order_rounded(active, new):
    x_active = active.xa + active.s * (new.ys - active.ys)
    if x_active != new.xa:
        return x_active > new.xa
    return active.s > new.s


def planted_edge_kept(top, bottom):
    right_of_field = min(top[0], bottom[0]) >= frac_model.FIELD_WIDTH
    return not right_of_field and top[1] != bottom[1] and bottom[1] > 0 and top[1] < 256


def planted_saturate_slope(dx, dy):
    limit = (1 << 11) * F
    return max(-limit, min(limit, frac_model.sign(dx) * frac_model.round_away(abs(dx) * F, dy)))


def planted_dose_half_up(value):
    return (min(value, 4096) + 128) // 256


def planted_lo_without_borrow(full, quotient, remainder, denominator):
    return full - quotient, remainder


def planted_plain_compare(left, right):
    return left.remainder > right.remainder


def planted_no_apex(record, beyond):
    return 0


HORNER = frac_model.horner


def planted_left_sign(multiplicand, multiplier, weight, excess, sign):
    return HORNER(multiplicand, multiplier, weight, excess, -1)


PLANTS = {
    "lane_single_height": ("side_integral", planted_single_height,  "random_exact, exact_polygons, workload_exact"),
    "lane_unresolved":    ("lane_near",     planted_lane_near,      "lane_method"),
    "saturate_slope":     ("slope",         planted_saturate_slope, "near_horizontal"),
    "drop_right_edges":   ("edge_kept",     planted_edge_kept,      "exact_polygons, workload_exact"),
    "entry_slope":        ("band_entry",    planted_entry_slope,    "entry_x"),
    "order_rounded":      ("right_of",      planted_order_rounded,  "ordering"),
    "dose_half_up":       ("dose",          planted_dose_half_up,   "drain"),
    "lo_without_borrow":  ("form_lo_rule",  planted_lo_without_borrow, "exact_form"),
    "plain_compare":      ("form_left_larger", planted_plain_compare, "exact_form"),
    "crossing_no_apex":   ("apex_term",     planted_no_apex,        "lane_crossing"),
    "crossing_left_sign": ("horner",        planted_left_sign,      "lane_crossing"),
}


def apply_plant(plant):
    if plant:
        name, replacement, target = PLANTS[plant]
        setattr(frac_model, name, replacement)


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def round_half_even(value, step):
    quotient, remainder = divmod(value, step)
    if 2 * remainder > step or (2 * remainder == step and quotient % 2):
        quotient += 1
    return quotient


def dose_of(value):
    return round_half_even(min(value, 4096), 256)


def single_tile(polygons, band_top=500, field_origin=3000, tile_index=10):
    """Model result of one tile of tile-local polygons."""
    band_y0, field_x0 = frac_model.tile_frame(band_top, field_origin, tile_index)
    placed = [[(x + field_x0, y + band_y0) for x, y in vertices] for vertices in polygons]
    beats = tile_beats(tile_index, placed)
    return frac_model.run(beats, [Segment(band_top, field_origin, 0xF, 0, len(beats))]).tiles[0]


def local_polygons(tile_result):
    tile = tile_result.tile
    band_y0, field_x0 = frac_model.tile_frame(tile.band_top, tile.field_origin, tile.index)
    return [[(x - field_x0, y - band_y0) for x, y in vertices] for vertices in tile.polygons]


def slice_rows(entry):
    y0 = frac_model.ROW_HEIGHT * entry.row + entry.sub_row
    return y0, y0 + entry.height


def slices_with_sides(tile_result):
    """Each slice with the slot definitions in force when it was read."""
    slots = [None] * frac_model.SLOTS
    by_number = {item.entry_number: item for item in tile_result.slices}
    for number, word in enumerate(tile_result.entries):
        kind = frac_model.entry_kind(word)
        if kind == frac_model.KIND_EDGE:
            slot, definition = frac_model.unpack_edge(word)
            slots[slot] = definition
        elif kind == frac_model.KIND_SLICE:
            item = by_number[number]
            yield item, slots[item.entry.left], slots[item.entry.right]


# ----------------------------------------------------------------------
# Independent areas of the fixed-point sides
# ----------------------------------------------------------------------

def covered_rows(left, right, y0, y1):
    """Rows of the slice where the rounded right side lies right of the left one."""
    left_x = [Fraction(frac_model.side_x(left, y), F) for y in (y0, y1)]
    right_x = [Fraction(frac_model.side_x(right, y), F) for y in (y0, y1)]
    gaps = [right_x[0] - left_x[0], right_x[1] - left_x[1]]
    if gaps[0] <= 0 and gaps[1] <= 0:
        return None
    if gaps[0] >= 0 and gaps[1] >= 0:
        return Fraction(y0), Fraction(y1)
    crossing = y0 + (y1 - y0) * gaps[0] / (gaps[0] - gaps[1])
    return (Fraction(y0), crossing) if gaps[0] > 0 else (crossing, Fraction(y1))


def fixed_point_piece(left, right, y0, y1):
    """Covered part of a slice as a polygon in sixteenths, or empty."""
    rows = covered_rows(left, right, y0, y1)
    if rows is None:
        return []
    top, bottom = rows
    return [(Fraction(frac_model.side_x(left, y0), F) + Fraction(left.s, F) * (y - y0), y)
            for y in (top, bottom)] + \
           [(Fraction(frac_model.side_x(right, y0), F) + Fraction(right.s, F) * (y - y0), y)
            for y in (bottom, top)]


def clipped_units(piece, column, y0, y1):
    """Area of a piece within a pixel column, truncated to 1/4096 pixel."""
    if not piece:
        return 0
    clipped = geometry.clip_rectangle(piece, 16 * column, 16 * column + 16, y0, y1)
    return int(16 * geometry.area(clipped)) if len(clipped) >= 3 else 0


def slice_deviation(item, left, right):
    """Sum of a slice's lane areas minus its exact area, both in 1/4096 pixel."""
    y0, y1 = slice_rows(item.entry)
    rows = covered_rows(left, right, y0, y1)
    exact = 0
    if rows is not None:
        top, bottom = rows
        ends = [(Fraction(frac_model.side_x(side, y0), F) + Fraction(side.s, F) * (top - y0),
                 Fraction(frac_model.side_x(side, y0), F) + Fraction(side.s, F) * (bottom - y0))
                for side in (left, right)]
        exact = geometry.slice_area(ends[0], ends[1], bottom - top, frac_model.FIELD_WIDTH)
    return sum(area for column, area in item.lanes) - 16 * exact


def slice_sum_bound(item, deviation):
    """Lane results are truncated once each, so the sum lies within n units below."""
    return -len(item.lanes) < deviation <= 0


def fixed_point_pixels(tile_result):
    """Per pixel: the sum of clipped slice pieces, and the lane results that differ."""
    pixels = [0] * (frac_model.ROWS * frac_model.COLUMNS)
    lane_misses = []
    for item, left, right in slices_with_sides(tile_result):
        y0, y1 = slice_rows(item.entry)
        piece = fixed_point_piece(left, right, y0, y1)
        for column, area in item.lanes:
            units = clipped_units(piece, column, y0, y1)
            pixels[frac_model.COLUMNS * item.entry.row + column] += units
            if units != area:
                lane_misses.append((item.entry, column, area, units))
    return pixels, lane_misses


# ----------------------------------------------------------------------
# Areas of the original polygons
# ----------------------------------------------------------------------

def pixel_comparison(tile_result):
    """Per pixel: model sum, exact truncated area and the lane results that touched it."""
    exact = {}
    for vertices in local_polygons(tile_result):
        for pixel, value in geometry.pixel_areas(vertices).items():
            exact[pixel] = exact.get(pixel, 0) + value
    touches = {}
    for item in tile_result.slices:
        for column, area in item.lanes:
            touches[(item.entry.row, column)] = touches.get((item.entry.row, column), 0) + 1
    pixels = []
    for row in range(frac_model.ROWS):
        for column in range(frac_model.COLUMNS):
            model = tile_result.buffer[frac_model.COLUMNS * row + column]
            truncated = int(16 * exact.get((row, column), 0))
            pixels.append(((row, column), model, truncated, touches.get((row, column), 0)))
    return pixels


def pixel_bound_misses(pixels):
    """Pixels outside [exact - lane results touching it, exact + 1]."""
    return [(pixel, model, truncated) for pixel, model, truncated, touched in pixels
            if not (truncated - touched <= model <= truncated + 1)]


def true_x(edge, y):
    xt, yt, dx, dy = edge
    return Fraction(xt * dy + dx * (y - yt), dy)


def slices_with_edges(tile_result):
    """Each slice with the original edges of its two sides."""
    edges = iter([edge for polygon in tile_result.edges for edge in polygon])
    slots = [None] * frac_model.SLOTS
    by_number = {item.entry_number: item for item in tile_result.slices}
    for number, word in enumerate(tile_result.entries):
        kind = frac_model.entry_kind(word)
        if kind == frac_model.KIND_EDGE:
            slot, definition = frac_model.unpack_edge(word)
            edge = next(edges)
            while (edge.ys, edge.ye, edge.xa, edge.s) != \
                    (definition.ys, definition.ye, definition.xa, definition.s):
                edge = next(edges)
            slots[slot] = edge
        elif kind == frac_model.KIND_SLICE:
            item = by_number[number]
            yield item, slots[item.entry.left], slots[item.entry.right]


def true_pixels(tile_result):
    """Per pixel: each slice's area between the original edges, truncated and summed.

    This is what the lanes give when the fixed-point edges equal the true ones.
    """
    pixels = [0] * (frac_model.ROWS * frac_model.COLUMNS)
    for item, left, right in slices_with_edges(tile_result):
        y0, y1 = slice_rows(item.entry)
        ends = [(edge.xt, edge.yt, edge.dx, edge.dy) for edge in (left, right)]
        piece = [(true_x(ends[0], y0), Fraction(y0)), (true_x(ends[0], y1), Fraction(y1)),
                 (true_x(ends[1], y1), Fraction(y1)), (true_x(ends[1], y0), Fraction(y0))]
        for column, area in item.lanes:
            pixels[frac_model.COLUMNS * item.entry.row + column] += clipped_units(piece, column, y0, y1)
    return pixels


def exact_edges(tile_result):
    """True when every kept edge's slope and band entry are exact in 20 fraction bits."""
    for edge in (edge for polygon in tile_result.edges for edge in polygon):
        if edge.s * edge.dy != edge.dx * F:
            return False
        if (edge.xa - edge.xt * F) * edge.dy != edge.dx * (edge.ys - edge.yt) * F:
            return False
    return True


# ----------------------------------------------------------------------
# Random sides
# ----------------------------------------------------------------------

SLOPE_KINDS = (("vertical", 1), ("diagonal", 1), ("steep", 3), ("flat", 3), ("near_horizontal", 1),
               ("general", 3), ("binary", 2), ("long", 1))
PLACES = (("inside", 6), ("left_edge", 2), ("right_edge", 2))
PAIRS = (("meet_top", 2), ("meet_bottom", 2), ("narrow", 3), ("wide", 2))


def weighted(rng, choices):
    total = sum(weight for name, weight in choices)
    pick = rng.randrange(total)
    for name, weight in choices:
        if pick < weight:
            return name
        pick -= weight
    raise AssertionError


def random_run(rng, kind, height):
    """DX and DY of an edge of one slope kind, DY at least the slice height."""
    if kind == "vertical":
        dy, dx = rng.randint(height, 64), 0
    elif kind == "diagonal":
        dy = rng.randint(height, 64)
        dx = dy
    elif kind == "steep":
        dy = rng.randint(max(height, 2), 4096)
        dx = rng.randint(1, dy - 1)
    elif kind == "flat":
        dy = rng.randint(height, 64)
        dx = rng.randint(dy + 1, 64 * dy)
    elif kind == "near_horizontal":
        dy = rng.randint(height, 16)
        dx = min((dy << rng.randint(8, 22)) + rng.randint(-dy, dy), 1 << 27)
    elif kind == "general":
        dy = rng.randint(height, 1 << 20)
        dx = rng.randint(1, 4 * dy)
    elif kind == "binary":
        odd = rng.choice((1, 3, 5))
        dy = odd << rng.randint(0, 6)
        while dy < height:
            dy <<= 1
        dx = odd * rng.randint(1, 8 * dy // odd)
    else:
        dy = rng.randint(1 << 26, (1 << 28) - 1)
        dx = rng.randint(1, 1 << 27)
    return (dx if rng.randrange(2) else -dx), dy


def random_place(rng, place):
    if place == "left_edge":
        return rng.randint(-24, 24)
    if place == "right_edge":
        return frac_model.FIELD_WIDTH + rng.randint(-24, 24)
    return rng.randint(0, frac_model.FIELD_WIDTH - 1)


def edge_through(rng, kind, y0, y1, x, y):
    """Top end, DX and DY of an edge over rows y0 .. y1 passing near (x, y)."""
    dx, dy = random_run(rng, kind, y1 - y0)
    yt = rng.randint(max(y1 - dy, -(1 << 27)), y0)
    xt = x - frac_model.round_away(dx * (y - yt), dy)
    return xt, yt, dx, dy


def edge_from(rng, kind, y0, y1, x, end):
    """An edge over rows y0 .. y1 with its top end at (x, y0) or its bottom end at (x, y1)."""
    dx, dy = random_run(rng, kind, y1 - y0)
    if end == "top":
        return x, y0, dx, dy
    return x - dx, y1 - dy, dx, dy


def definition_of(xt, yt, dx, dy):
    return frac_model.SlotDefinition(ys=max(yt, 0), ye=min(yt + dy, 256),
                                     xa=frac_model.band_entry(xt, yt, dx, dy),
                                     s=frac_model.slope(dx, dy))


def random_slice(rng):
    """Two sides of a span and the slice rows, as a simple polygon would give them.

    The true edges never cross inside the slice. Pairs that meet at the top
    or bottom of the slice share a vertex there, so their rounded sides may
    cross by a few units of 2^-20 sixteenth.
    """
    while True:
        row = rng.randrange(16)
        sub_row = rng.randrange(16)
        y0 = 16 * row + sub_row
        y1 = y0 + rng.randint(1, 16 - sub_row)
        pair = weighted(rng, PAIRS)
        x = random_place(rng, weighted(rng, PLACES))
        if pair in ("meet_top", "meet_bottom"):
            end = "top" if pair == "meet_top" else "bottom"
            first = edge_from(rng, weighted(rng, SLOPE_KINDS), y0, y1, x, end)
            second = edge_from(rng, weighted(rng, SLOPE_KINDS), y0, y1, x, end)
        else:
            gap = rng.randint(0, 24) if pair == "narrow" else rng.randint(0, 400)
            first = edge_through(rng, weighted(rng, SLOPE_KINDS), y0, y1, x, rng.randint(y0, y1))
            second = edge_through(rng, weighted(rng, SLOPE_KINDS), y0, y1, x + gap, rng.randint(y0, y1))
        gaps = [true_x(second, y) - true_x(first, y) for y in (y0, y1)]
        if gaps[0] < 0 and gaps[1] <= 0 or gaps[0] <= 0 and gaps[1] < 0:
            first, second = second, first
        elif gaps[0] * gaps[1] < 0 or gaps == [0, 0]:
            continue
        return definition_of(*first), definition_of(*second), y0, y1


def random_pixels(seed, slices):
    """Each column of random slices' spans as (slice number, left, right, y0, y1, column)."""
    rng = random.Random(seed)
    for number in range(slices):
        left, right, y0, y1 = random_slice(rng)
        first, last = frac_model.column_span(frac_model.clip_side(left, y0, y1),
                                             frac_model.clip_side(right, y0, y1))
        for column in range(first, last + 1):
            yield number, left, right, y0, y1, column


def lane_method_job(arguments):
    """Lane arithmetic against the exact area over one worker's random pixels."""
    seed, slices, plant = arguments
    apply_plant(plant)
    tally = {key: 0 for key in ("count", "cut", "both_cross", "near", "plain", "plain_differ", "crossing",
                                "crossing_differ", "crossing_largest", "dose_changes")}
    examples = []
    field = frac_model.FIELD_WIDTH * F
    slice_number = None
    for number, left, right, y0, y1, column in random_pixels(seed, slices):
        if number != slice_number:
            crossing = rounded_sides_cross(left, right, y0, y1)
            record = frac_model.crossing_record(left, right, y0, y1)
            slice_number = number
        sides = (frac_model.clip_side(left, y0, y1), frac_model.clip_side(right, y0, y1))
        exact = frac_model.covered_area(left, right, y0, y1, column)
        lane = frac_model.lane_method_area(sides[0], sides[1], column, record)
        tally["count"] += 1

        # mix of the pixels compared
        bounds = (16 * column * F, 16 * (column + 1) * F)
        tally["cut"] += any(side.lo < 0 < side.hi or side.lo < field < side.hi for side in sides)
        tally["both_cross"] += all(any(side.lo < bound < side.hi for bound in bounds) for side in sides)
        tally["near"] += frac_model.lane_near(sides[0], sides[1], column) is not None

        key = "crossing" if crossing else "plain"
        tally[key] += 1
        if lane != exact:
            tally[key + "_differ"] += 1
            tally["dose_changes"] += dose_of(lane) != dose_of(exact)
            if crossing:
                tally["crossing_largest"] = max(tally["crossing_largest"], abs(lane - exact))
            elif len(examples) < 2:
                examples.append((left, right, y0, y1, column, exact, lane))
    return tally, examples


def random_exact_job(arguments):
    """Model area against clipping of the fixed-point slice over random pixels."""
    seed, slices, plant = arguments
    apply_plant(plant)
    count = 0
    misses = []
    piece_number = None
    for number, left, right, y0, y1, column in random_pixels(seed, slices):
        if number != piece_number:
            piece = fixed_point_piece(left, right, y0, y1)
            piece_number = number
        model = frac_model.covered_area(left, right, y0, y1, column)
        exact = clipped_units(piece, column, y0, y1)
        count += 1
        if model != exact:
            misses.append((left, right, y0, y1, column, model, exact))
    return count, len(misses), misses[:2]


def rounded_sides_cross(left, right, y0, y1):
    """True where the rounded sides cross strictly inside the slice (design review E2)."""
    gaps = [frac_model.side_x(right, y) - frac_model.side_x(left, y) for y in (y0, y1)]
    return gaps[0] * gaps[1] < 0


def form_tally(tally, crossing, exact, form):
    key = "crossing" if crossing else "plain"
    tally[key] += 1
    if form != exact:
        tally[key + "_differ"] += 1
        tally[key + "_largest"] = max(tally[key + "_largest"], abs(form - exact))


def new_form_tally():
    return {key: 0 for key in ("plain", "plain_differ", "plain_largest", "crossing", "crossing_differ",
                               "crossing_largest", "crossing_slices", "products")}


def exact_form_job(arguments):
    """Exact form against the exact area over one worker's random pixels."""
    seed, slices, plant = arguments
    apply_plant(plant)
    tally = new_form_tally()
    examples = []
    slice_number = None
    for number, left, right, y0, y1, column in random_pixels(seed, slices):
        if number != slice_number:
            crossing = rounded_sides_cross(left, right, y0, y1)
            tally["crossing_slices"] += crossing
            slice_number = number
        exact = frac_model.covered_area(left, right, y0, y1, column)
        form = frac_model.exact_form_area(left, right, y0, y1, column)
        form_tally(tally, crossing, exact, form)
        sides = [frac_model.form_side(definition, y0, y1, column) for definition in (left, right)]
        tally["products"] += frac_model.form_needs_products(*sides)
        if form != exact and not crossing and len(examples) < 2:
            examples.append((left, right, y0, y1, column, exact, form))
    return tally, examples


PROCESSES       = 3
LANE_SLICES     = 501_000
EXACT_SLICES    = 9_000
FORM_SLICES     = 126_000
CROSSING_COUNTS = (100_000, 1_000_000)
LANE_SEED       = 20
EXACT_SEED      = 40
FORM_SEED       = 60
AIMED_SEED      = 80
CROSSING_SEED   = 90

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

LANE_RESULTS = {}


def lane_results(plant):
    if plant not in LANE_RESULTS:
        share = -(-LANE_SLICES // PROCESSES)
        jobs = [(LANE_SEED + k, share, plant) for k in range(PROCESSES)]
        with multiprocessing.get_context("fork").Pool(PROCESSES) as pool:
            results = pool.map(lane_method_job, jobs)
        tally = {}
        for part, examples in results:
            for key, value in part.items():
                tally[key] = max(tally.get(key, 0), value) if key.endswith("largest") \
                    else tally.get(key, 0) + value
        LANE_RESULTS[plant] = (PROCESSES * share, tally, [item for part, examples in results for item in examples])
    return LANE_RESULTS[plant]


def check_lane_method(plant):
    """The lane arithmetic against the exact area over a million random sides."""
    slices, tally, examples = lane_results(plant)
    detail = (f"{tally['count']} pixels of {slices} random slices compared ({tally['cut']} with a cut end, "
              f"{tally['both_cross']} with both sides crossing a column boundary, {tally['near']} resolved "
              f"exactly next to a unit boundary); where the rounded sides do not cross: "
              f"{tally['plain_differ']} of {tally['plain']} differ")
    for left, right, y0, y1, column, exact, lane in examples[:3]:
        detail += (f"\n      rows {y0}..{y1} column {column}: exact {exact} lane {lane}, "
                   f"left XA {left.xa} S {left.s} ys {left.ys}, "
                   f"right XA {right.xa} S {right.s} ys {right.ys}")
    return tally["plain_differ"] == 0 and tally["plain"] > 0, detail


# Rounded sides that cross inside the slice, as (edge, edge, y0, y1, column)
# with each edge as (xT, yT, DX, DY): six V bottoms found by a search over
# pairs of edges that meet at a vertex, and the notch of review tile 58
E2_PAIRS = (
    ((455, -1084, 23, 1323), (434, -2211, 44, 2450), 224, 239, 29),
    ((208, -1819, 170, 1959), (324, -476, 54, 616), 128, 140, 23),
    ((750, -934, -376, 1171), (537, -279, -163, 516), 224, 237, 23),
    ((2072, -1555, -1541, 1778), (2621, -2190, -2090, 2413), 208, 223, 33),
    ((598, -1053, -7, 1308), (598, -1212, -7, 1467), 240, 255, 36),
    ((1343, -1663, -340, 1822), (1704, -3609, -701, 3768), 144, 159, 62),
    ((90530678, -77043644, -111155302, 94596675), (15435901, -13121844, -15435177, 13122052), 192, 208, 45),
)


def crossing_window(left, right, y0, y1, column):
    """Window of the crossing resolver that a lane result falls in, or None."""
    sides = [frac_model.clip_side(definition, y0, y1) for definition in (left, right)]
    terms = [frac_model.lane_side(side, column) for side in sides]
    units, rest = divmod(terms[1][0] - terms[0][0], 1 << frac_model.UNIT_BITS)
    return frac_model.crossing_window(units, rest, terms[1][2]), sides, terms, rest


def new_crossing_tally():
    return {key: 0 for key in ("count", "differ", "largest", "present_differ", "present_largest",
                               "present_doses", "upper", "lower", "zero", "unmarked", "off_field",
                               "off_range", "delta_largest")}


def inversion_depth(left, right, y0, y1):
    """delta of section 7.4, the rounded sides' inversion at the inverted end."""
    gaps = [frac_model.side_x(right, y) - frac_model.side_x(left, y) for y in (y0, y1)]
    return -min(gaps)


def crossing_tally(tally, examples, pixel):
    """One crossing pixel: the lanes with and without the resolver against the exact area."""
    left, right, y0, y1, column = pixel.left, pixel.right, pixel.y0, pixel.y1, pixel.column
    record = frac_model.crossing_record(left, right, y0, y1)
    window, sides, terms, rest = crossing_window(left, right, y0, y1, column)
    exact = frac_model.covered_area(left, right, y0, y1, column)
    lane = frac_model.lane_method_area(sides[0], sides[1], column, record)
    present = frac_model.lane_method_area(sides[0], sides[1], column)
    tally["count"] += 1
    delta = inversion_depth(left, right, y0, y1)
    tally["delta_largest"] = max(tally["delta_largest"], delta)
    if record is None:
        # a slice is left unmarked by delta only beyond a simple polygon's bound
        tally["unmarked" if delta >= frac_model.DELTA_LIMIT else "off_field"] += 1
    elif not record.first <= column <= record.last:
        tally["off_range"] += 1
    elif window:
        tally[window] += 1
        tally["zero"] += frac_model.cross_resolve(record, sides[0], sides[1], column, terms, window, rest) == 0
    if lane != exact:
        tally["differ"] += 1
        tally["largest"] = max(tally["largest"], abs(lane - exact))
        if len(examples) < 2:
            examples.append((pixel.kind, left, right, y0, y1, column, exact, lane))
    if present != exact:
        tally["present_differ"] += 1
        tally["present_largest"] = max(tally["present_largest"], abs(present - exact))
        tally["present_doses"] += dose_of(present) != dose_of(exact)


def lane_crossing_job(arguments):
    """Crossing pixels of one worker, aimed or random, from the crossing generator."""
    import gen_crossing
    kind, seed, count, plant = arguments
    apply_plant(plant)
    tally = new_crossing_tally()
    examples = []
    pixels = gen_crossing.aimed_pixels if kind == "aimed" else gen_crossing.random_pixels
    for pixel in pixels(seed, count, processes=1):
        crossing_tally(tally, examples, pixel)
    return tally, examples


def merge_tally(total, part):
    for key, value in part.items():
        total[key] = max(total[key], value) if key.endswith("largest") else total[key] + value


def crossing_line(name, tally):
    return (f"{name}: {tally['differ']} of {tally['count']} differ (largest {tally['largest']}/4096); "
            f"{tally['upper']} upper and {tally['lower']} lower window, {tally['zero']} with Ec = 0, "
            f"{tally['off_range']} outside the range of T, {tally['off_field']} in slices whose T misses the "
            f"field, {tally['unmarked']} not marked by delta, delta at most {tally['delta_largest']}; present lanes "
            f"{tally['present_differ']} differ (largest {tally['present_largest']}/4096, "
            f"{tally['present_doses']} doses)")


def check_lane_crossing(plant, counts):
    """Design review E2: lanes with the crossing resolver where the rounded sides cross."""
    # gen_crossing imports this module, so it can only be imported once this one is loaded
    import gen_crossing
    aimed_count, random_count = counts
    directed = new_crossing_tally()
    examples = []
    lines = []
    for pixel in gen_crossing.e2_pixels():
        before = directed["differ"], directed["present_differ"]
        crossing_tally(directed, examples, pixel)
        lines.append(f"rows {pixel.y0}..{pixel.y1} column {pixel.column}: "
                     f"{'differs' if directed['differ'] > before[0] else 'equal'}, present lanes "
                     f"{'differ' if directed['present_differ'] > before[1] else 'equal'}")

    # aimed and random pixels, a fixed share and seed per worker
    groups = []
    with multiprocessing.get_context("fork").Pool(PROCESSES) as pool:
        for kind, seed, count in (("aimed", AIMED_SEED, aimed_count), ("random", CROSSING_SEED, random_count)):
            share = -(-count // PROCESSES)
            jobs = [(kind, seed + k, share, plant) for k in range(PROCESSES)]
            tally = new_crossing_tally()
            for part, part_examples in pool.map(lane_crossing_job, jobs):
                merge_tally(tally, part)
                examples += part_examples
            groups.append((kind, tally, count))

    lane_tally = lane_results(plant)[1]
    detail = (f"{crossing_line('directed', directed)}\n      "
              + "\n      ".join(crossing_line(kind, tally) for kind, tally, count in groups)
              + f"\n      random pixels of lane_method whose rounded sides cross: "
              f"{lane_tally['crossing_differ']} of {lane_tally['crossing']} differ\n      "
              + "\n      ".join(lines))
    for kind, left, right, y0, y1, column, exact, lane in examples[:3]:
        detail += (f"\n      miss: {kind} rows {y0}..{y1} column {column}: exact {exact} lanes {lane}, "
                   f"left XA {left.xa} S {left.s} ys {left.ys}, right XA {right.xa} S {right.s} ys {right.ys}")
    passed = (directed["differ"] == 0 and directed["count"] == len(E2_PAIRS)
              and all(tally["differ"] == 0 and tally["unmarked"] == 0 and tally["count"] >= count
                      for kind, tally, count in groups)
              and lane_tally["crossing_differ"] == 0)
    return passed, detail


def check_exact_form(plant, tile_results):
    """The exact form of the R3 study against the exact area, random pixels and every case."""
    share = -(-FORM_SLICES // PROCESSES)
    jobs = [(FORM_SEED + k, share, plant) for k in range(PROCESSES)]
    with multiprocessing.get_context("fork").Pool(PROCESSES) as pool:
        results = pool.map(exact_form_job, jobs)
    random_tally = new_form_tally()
    for tally, examples in results:
        for key, value in tally.items():
            random_tally[key] = max(random_tally[key], value) if key.endswith("largest") \
                else random_tally[key] + value
    examples = [item for tally, examples in results for item in examples]

    # every lane result of every case
    case_tally = new_form_tally()
    case_slices = 0
    case_examples = []
    for case_name, tile_result in tile_results:
        for item, left, right in slices_with_sides(tile_result):
            y0, y1 = slice_rows(item.entry)
            crossing = rounded_sides_cross(left, right, y0, y1)
            case_tally["crossing_slices"] += crossing
            case_slices += 1
            for column, area in item.lanes:
                form = frac_model.exact_form_area(left, right, y0, y1, column)
                form_tally(case_tally, crossing, area, form)
                sides = [frac_model.form_side(definition, y0, y1, column) for definition in (left, right)]
                case_tally["products"] += frac_model.form_needs_products(*sides)
                if form != area and not crossing and len(case_examples) < 3:
                    case_examples.append((case_name, tile_result.tile.index, item.entry, column, area, form))

    lines = []
    for name, tally, slices in (("random", random_tally, PROCESSES * share), ("cases", case_tally, case_slices)):
        lines.append(f"{name}: {tally['plain'] + tally['crossing']} pixels of {slices} slices, "
                     f"{tally['plain_differ']} of {tally['plain']} differ where the rounded sides do not cross "
                     f"(largest {tally['plain_largest']}/4096); sides crossing inside the slice (E2, not "
                     f"judged): {tally['crossing_differ']} of {tally['crossing']} pixels differ in "
                     f"{tally['crossing_slices']} slices (largest {tally['crossing_largest']}/4096); "
                     f"{tally['products']} pixels need the cross-slope products")
    detail = "only pixels whose rounded sides do not cross inside the slice are judged\n      " + \
        "\n      ".join(lines)
    for left, right, y0, y1, column, exact, form in examples[:3]:
        detail += (f"\n      miss: rows {y0}..{y1} column {column} exact {exact} form {form}, "
                   f"left XA {left.xa} S {left.s} ys {left.ys}, right XA {right.xa} S {right.s} ys {right.ys}")
    for case_name, tile, entry, column, area, form in case_examples:
        detail += f"\n      miss: case {case_name} tile {tile} {entry} column {column} exact {area} form {form}"
    passed = random_tally["plain_differ"] == 0 and case_tally["plain_differ"] == 0
    return passed, detail


def check_random_exact(plant):
    """Model areas against clipped fixed-point slices, over random sides."""
    share = -(-EXACT_SLICES // PROCESSES)
    jobs = [(EXACT_SEED + k, share, plant) for k in range(PROCESSES)]
    with multiprocessing.get_context("fork").Pool(PROCESSES) as pool:
        results = pool.map(random_exact_job, jobs)
    count = sum(result[0] for result in results)
    misses = sum(result[1] for result in results)
    detail = f"{count} pixels of {PROCESSES * share} random slices, {misses} differ from the clipped slice"
    for left, right, y0, y1, column, model, exact in [item for result in results for item in result[2]][:3]:
        detail += (f"\n      miss: rows {y0}..{y1} column {column} model {model} clipped {exact}, "
                   f"left XA {left.xa} S {left.s}, right XA {right.xa} S {right.s}")
    return misses == 0, detail


def check_slice_sum(tile_results):
    """Every slice's lane areas sum to its exact area, at most one unit a lane below."""
    worst = 0
    misses = []
    count = 0
    for case_name, tile_result in tile_results:
        for item, left, right in slices_with_sides(tile_result):
            deviation = slice_deviation(item, left, right)
            count += 1
            worst = max(worst, abs(deviation))
            if not slice_sum_bound(item, deviation):
                misses.append((case_name, tile_result.tile.index, item.entry, float(deviation)))
    detail = f"{count} slices, largest |deviation| {float(worst):.3f}/4096, {len(misses)} outside"
    for miss in misses[:5]:
        detail += f"\n      miss: case {miss[0]} tile {miss[1]} {miss[2]} deviation {miss[3]:.1f}"
    return not misses, detail


def check_cases_exact(tile_results):
    """Every lane result of the cases against its clipped fixed-point slice."""
    count = 0
    misses = []
    for case_name, tile_result in tile_results:
        pixels, lane_misses = fixed_point_pixels(tile_result)
        count += sum(len(item.lanes) for item in tile_result.slices)
        misses += [(case_name, tile_result.tile.index) + miss for miss in lane_misses]
    detail = f"{count} lane results, {len(misses)} differ from the clipped slice"
    for miss in misses[:5]:
        detail += (f"\n      miss: case {miss[0]} tile {miss[1]} {miss[2]} column {miss[3]} "
                   f"model {miss[4]} clipped {miss[5]}")
    return not misses, detail


def near_horizontal_tile(tile_result):
    return tile_result.tile.field_origin == 1 << 23


def check_near_horizontal(tile_results):
    """Finding 3: near-horizontal sides crossing the field inside a slice."""
    slice_misses = 0
    pixel_misses = 0
    lines = []
    for case_name, tile_result in tile_results:
        for item, left, right in slices_with_sides(tile_result):
            if not slice_sum_bound(item, slice_deviation(item, left, right)):
                slice_misses += 1
        pixels = pixel_comparison(tile_result)
        pixel_misses += len(pixel_bound_misses(pixels))
        for k, power in enumerate(gen_cases.NEAR_HORIZONTAL_POWERS):
            rows = range(3 * k, 3 * k + 3)
            worst = max(abs(model - truncated) for (row, column), model, truncated, touched in pixels
                        if row in rows)
            lines.append(f"tile {tile_result.tile.index} dy/dx 2^-{power}: largest pixel deviation {worst}/4096")
    detail = (f"{slice_misses} slices outside the slice-sum bound, {pixel_misses} pixels outside "
              f"the bound of the true polygon\n      " + "\n      ".join(lines))
    return slice_misses == 0 and pixel_misses == 0, detail


EXACT_POLYGONS = {
    "triangle":           gen_cases.TRIANGLE,
    "triangle mirrored":  [(28, 0), (4, 0), (4, 8)],
    "triangle flipped":   [(4, 8), (28, 8), (28, 0)],
    "triangle turned":    [(4, 0), (4, 8), (28, 8)],
    "right edge":         gen_cases.rectangle(160, 0, 1600, 64),
    "both edges":         gen_cases.rectangle(-160, 80, 1600, 144),
    "slanted right":      [(700, 160), (1500, 160), (1700, 240), (900, 240)],
    "octagon":            gen_cases.octagon(300, 40, 500, 240, 50),
    "slopes 4 and 5/2":   [(100, 16), (170, 16), (210, 32), (164, 32)],
}

OTHER_POLYGONS = {
    "star":               [(520, 30), (610, 110), (700, 60), (650, 170), (760, 230), (590, 200),
                           (530, 250), (540, 160), (450, 140)],
    "ellipse 256":        gen_cases.ellipse(512, 128, 500, 120, 256),
    "slopes 1/3 and 4/3": [(600, 16), (630, 16), (606, 34)],
}


def legitimate_differences(tile_result, pixels):
    """Pixels whose model sum differs from the truncated polygon area, by cause.

    Truncation by slice counts pixels where the truncated pieces of the true
    polygons fall short of the truncated whole. Fixed-point edges counts
    pixels where the model differs from those truncated true pieces.
    """
    true = true_pixels(tile_result)
    truncation = []
    fixed_point = []
    for (row, column), model, truncated, touched in pixels:
        by_slice = true[frac_model.COLUMNS * row + column]
        if by_slice != truncated:
            truncation.append(((row, column), truncated, by_slice))
        if model != by_slice:
            fixed_point.append(((row, column), by_slice, model))
    return truncation, fixed_point


def check_exact_polygons():
    """Check polygons against exact rational pixel areas; the triangle must give 384."""
    misses = []
    lines = []
    triangle_pixel = None
    for name, vertices in {**EXACT_POLYGONS, **OTHER_POLYGONS}.items():
        tile_result = single_tile([vertices])
        pixels = pixel_comparison(tile_result)
        fixed, lane_misses = fixed_point_pixels(tile_result)
        truncation, fixed_point = legitimate_differences(tile_result, pixels)
        exact_class = name in EXACT_POLYGONS
        if exact_class and not exact_edges(tile_result):
            misses.append((name, "an edge is not exact in 20 fraction bits"))
        if exact_class:
            misses += [(name, pixel, "true by slice", by_slice, "model", model)
                       for pixel, by_slice, model in fixed_point]
        misses += [(name, "lane", miss) for miss in lane_misses]
        misses += [(name,) + miss for miss in pixel_bound_misses(pixels)]
        deviation = max(abs(model - truncated) for pixel, model, truncated, touched in pixels)
        line = (f"{name}: largest deviation {deviation}/4096 from the truncated polygon area, "
                f"{len(truncation)} pixels from truncation by slice, {len(fixed_point)} from fixed-point edges")
        for pixel, by_slice, model in fixed_point[:2]:
            line += f", pixel {pixel} true {by_slice} fixed-point {model}"
        lines.append(line)
        if name == "triangle":
            triangle_pixel = pixels[0][1:3]
    passed = not misses and triangle_pixel == (384, 384)
    detail = (f"triangle pixel 0 model {triangle_pixel[0]} exact {triangle_pixel[1]}, "
              f"{len(misses)} misses\n      " + "\n      ".join(lines))
    for miss in misses[:5]:
        detail += f"\n      miss: {miss}"
    return passed, detail


def check_workload_exact(workload):
    """Workload pixels against exact areas, and what the lane method would change."""
    result = frac_model.run(workload.beats, workload.segments)
    fixed_misses = []
    bound_misses = []
    polygon_differ = 0
    polygon_worst = 0
    polygon_dose_changes = 0
    truncation_count = 0
    fixed_point_count = 0
    lane_differ = 0
    lane_worst = 0
    lane_dose_changes = 0
    lane_examples = []
    crossing = {key: 0 for key in ("slices", "pixels", "upper", "lower")}
    for tile_result in result.tiles:
        fixed, lane_misses = fixed_point_pixels(tile_result)
        lane_buffer = frac_model.lane_method_buffer(tile_result, resolver=True)
        for item, left, right in slices_with_sides(tile_result):
            y0, y1 = slice_rows(item.entry)
            record = frac_model.crossing_record(left, right, y0, y1)
            if record is None:
                continue
            crossing["slices"] += 1
            for column, area in item.lanes:
                crossing["pixels"] += 1
                window = crossing_window(left, right, y0, y1, column)[0]
                if window and record.first <= column <= record.last:
                    crossing[window] += 1
        pixels = pixel_comparison(tile_result)
        truncation, fixed_point = legitimate_differences(tile_result, pixels)
        truncation_count += len(truncation)
        fixed_point_count += len(fixed_point)
        for (row, column), model, truncated, touched in pixels:
            pixel = frac_model.COLUMNS * row + column
            if model != fixed[pixel]:
                fixed_misses.append((tile_result.tile.index, (row, column), model, fixed[pixel]))
            polygon_differ += model != truncated
            polygon_worst = max(polygon_worst, abs(model - truncated))
            polygon_dose_changes += dose_of(model) != dose_of(truncated)
            lane = lane_buffer[pixel]
            if lane != model:
                lane_differ += 1
                lane_worst = max(lane_worst, abs(lane - model))
                changed = dose_of(lane) != dose_of(model)
                lane_dose_changes += changed
                lane_examples.append((tile_result.tile.index, (row, column), model, lane, changed))
        bound_misses += [(tile_result.tile.index,) + miss for miss in pixel_bound_misses(pixels)]
    detail = (f"{len(result.tiles) * 1024} pixels, {len(fixed_misses)} differ from the clipped "
              f"fixed-point slices, {len(bound_misses)} outside the bound of the true polygons"
              f"\n      against the truncated polygon area: {polygon_differ} pixels differ, largest "
              f"{polygon_worst}/4096, {polygon_dose_changes} dose changes; {truncation_count} pixels "
              f"from truncation by slice, {fixed_point_count} from fixed-point edges"
              f"\n      lane method: {lane_differ} pixels differ, largest {lane_worst}/4096, "
              f"{lane_dose_changes} dose changes; {crossing['slices']} of "
              f"{sum(len(tile_result.slices) for tile_result in result.tiles)} slices cross, "
              f"{crossing['pixels']} lane results, {crossing['upper']} in the upper and "
              f"{crossing['lower']} in the lower window of the crossing resolver")
    for tile, pixel, model, lane, changed in lane_examples[:3]:
        detail += f"\n      lane method: tile {tile} pixel {pixel} exact {model} lane {lane}"
    for miss in fixed_misses[:5]:
        detail += f"\n      miss: tile {miss[0]} pixel {miss[1]} model {miss[2]} clipped {miss[3]}"
    for miss in bound_misses[:5]:
        detail += f"\n      miss: tile {miss[0]} pixel {miss[1]} model {miss[2]} polygon {miss[3]}"
    return not fixed_misses and not bound_misses, detail


def check_entry_x():
    """Finding 2: band entry of long edges within 2^-21 sixteenth, sides within 2^-13 + 2^-21."""
    entry_limit = Fraction(1, 1 << 21)
    side_limit = Fraction(1, 1 << 13) + entry_limit
    worst_entry = Fraction(0)
    worst_side = Fraction(0)
    count = 0
    for dy in (1 << 27, (1 << 28) - 1, (1 << 27) + 3, 200000007):
        for dx in (192, -192, 384, -384, 1, (1 << 27) + 1, -((1 << 28) - 1), 12345678, 3 << 10):
            for yt in (-(dy - 1), -(dy - 256), -(dy // 2), -(dy // 3) - 1, -1):
                xt = 100
                xa = frac_model.band_entry(xt, yt, dx, dy)
                worst_entry = max(worst_entry, abs(Fraction(xa, F) - (xt + Fraction(dx * -yt, dy))))
                definition = frac_model.SlotDefinition(0, min(yt + dy, 256), xa, frac_model.slope(dx, dy))
                for y in range(0, min(yt + dy, 256) + 1):
                    exact = xt + Fraction(dx * (y - yt), dy)
                    worst_side = max(worst_side, abs(Fraction(frac_model.side_x(definition, y), F) - exact))
                count += 1
    passed = worst_entry <= entry_limit and worst_side <= side_limit
    unit = Fraction(1, 1 << 21)
    detail = (f"{count} edges, largest entry error {float(worst_entry / unit):.3f} (limit 1), "
              f"largest side error {float(worst_side / unit):.3f} (limit 257), in 2^-21 sixteenth")
    return passed, detail


def check_ordering():
    """Second review case 2: exact order puts CA left of DE, pixel near 819/4096."""
    band_top = ((1 << 21) - 240) // 16
    vertices = [(0, 0), (1, 0), (1, (1 << 21) - 40), (5, 1 << 21), (1, 1 << 21)]
    beats = tile_beats(0, [vertices])
    tile_result = frac_model.run(beats, [Segment(band_top, 0, 0xF, 0, len(beats))]).tiles[0]

    slope_ca = frac_model.slope(1, 1 << 21)
    slope_de = frac_model.slope(4, 40)
    order_ok = True
    narrowest = None
    for item, left, right in slices_with_sides(tile_result):
        y0 = frac_model.ROW_HEIGHT * item.entry.row + item.entry.sub_row
        if y0 >= 200:
            order_ok &= left.s == slope_ca and right.s == slope_de
        for y in (y0, y0 + item.entry.height):
            span = frac_model.side_x(right, y) - frac_model.side_x(left, y)
            narrowest = span if narrowest is None else min(narrowest, span)

    pixels = pixel_comparison(tile_result)
    model, truncated, touched = pixels[14 * 64][1:]
    entry_ca = frac_model.band_entry(0, -((1 << 21) - 240), 1, 1 << 21)
    rounded_gap = entry_ca + slope_ca * 200 - F
    passed = order_ok and narrowest >= -(1 << 8) and truncated - touched <= model <= truncated + 1
    detail = (f"CA left of DE: {order_ok}, narrowest span {narrowest}/2^20 sixteenth "
              f"(limit -2^8), pixel (14, 0) model {model} exact {truncated}; "
              f"rounded CA lies {rounded_gap}/2^20 right of D at y = 200")
    return passed, detail


def check_drain():
    """Clamp, round half to even and overflow count on drain."""
    values = [0, 127, 128, 384, 640, 4095, 4096, 4200, 65534, 65535]
    expected = [0, 0, 0, 2, 2, 16, 16, 16, 16, 16]
    buffer = values + [0] * (1024 - len(values))
    beats, overflow = frac_model.drain(buffer, 5)
    doses = [(beats[k // 4].tdata >> (5 * (k % 4))) & 0x1F for k in range(len(values))]
    passed = doses == expected and overflow == 1 and beats[255].tlast and beats[0].tuser == 5
    return passed, f"doses {doses}, overflow {overflow}"


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------

PENDING_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")

# checks that a row of signoff/pending may hold open
OPEN_ROWS = {
    "lane_crossing": "lane_crossing_sides",
}


def pending_rows(path):
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description="Check the frac_slice model against exact areas.")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="break one model step in memory")
    arguments = parser.parse_args()

    if arguments.plant:
        name, replacement, target = PLANTS[arguments.plant]
        print(f"planted fault {arguments.plant}: frac_model.{name} replaced, aimed at {target}")
    apply_plant(arguments.plant)

    workload = gen_cases.workload_case()
    cases = [workload, gen_cases.review_case(), gen_cases.config_case(), gen_cases.lanes_case()]
    cases += [gen_cases.random_case(seed) for seed in (1, 2, 3)]
    tile_results = [(case.name, tile_result) for case in cases
                    for tile_result in frac_model.run(case.beats, case.segments).tiles]
    errors = gen_cases.errors_case()
    form_results = tile_results + [(errors.name, tile_result)
                                   for tile_result in frac_model.run(errors.beats, errors.segments).tiles]
    near_horizontal = [item for item in tile_results if near_horizontal_tile(item[1])]
    ordinary = [item for item in tile_results if not near_horizontal_tile(item[1])]

    checks = [
        ("random_exact",    lambda: check_random_exact(arguments.plant)),
        ("cases_exact",     lambda: check_cases_exact(tile_results)),
        ("slice_sum",       lambda: check_slice_sum(ordinary)),
        ("near_horizontal", lambda: check_near_horizontal(near_horizontal)),
        ("exact_polygons",  check_exact_polygons),
        ("workload_exact",  lambda: check_workload_exact(workload)),
        ("lane_method",     lambda: check_lane_method(arguments.plant)),
        ("lane_crossing",   lambda: check_lane_crossing(arguments.plant, CROSSING_COUNTS)),
        ("exact_form",      lambda: check_exact_form(arguments.plant, form_results)),
        ("entry_x",         check_entry_x),
        ("ordering",        check_ordering),
        ("drain",           check_drain),
    ]
    # A failing check is open, not failed, while signoff/pending lists its
    # row. A listed check that passes fails, so that the row is removed.
    listed = pending_rows(PENDING_FILE)
    passed = 0
    failed = 0
    opened = 0
    for name, check in checks:
        start = time.time()
        ok, detail = check()
        row = OPEN_ROWS.get(name)
        if not ok and row in listed:
            verdict = "OPEN"
            opened += 1
        elif ok and row in listed:
            verdict = "FAIL"
            detail += f"; passes, so row {row} must leave signoff/pending"
            ok = False
        else:
            verdict = "PASS" if ok else "FAIL"
        print(f"{verdict} {name:16} {detail}  [{time.time() - start:.1f} s]")
        passed += ok
        failed += not ok and verdict == "FAIL"
    print(f"{passed} passed, {opened} open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
