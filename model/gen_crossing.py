#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_crossing.py    Pixels whose rounded sides cross inside the slice
# ----------------------------------------------------------------------

import argparse
import math
import multiprocessing
import random
import sys
import time
from collections import namedtuple
from fractions import Fraction

import numpy

import check_model
import frac_model
from check_model import definition_of
from frac_model import F

COLUMN_WIDTH = 16 * F
FIELD        = frac_model.FIELD_WIDTH
WINDOW       = Fraction(1, 32)
DEPTH_LIMIT  = 256
CHUNK        = 1000
PROCESSES    = 4

# A pixel of one slice, with the slot definitions of its two sides. Aimed
# pixels also carry the edges (xT, yT, DX, DY) that the definitions came from.
Pixel = namedtuple("Pixel", "kind left right y0 y1 column left_edge right_edge")

# ----------------------------------------------------------------------
# Exact areas
# ----------------------------------------------------------------------

def exact_units(left, right, y0, y1, column):
    """4096 a of covered_area before the floor, as a Fraction."""
    height = y1 - y0
    left_start = frac_model.side_x(left, y0)
    right_start = frac_model.side_x(right, y0)
    gap_start = right_start - left_start
    gap_end = gap_start + (right.s - left.s) * height
    if gap_start <= 0 and gap_end <= 0:
        return Fraction(0)
    if gap_start >= 0 and gap_end >= 0:
        t_start, t_end, scale = 0, height, 1
    elif gap_start > 0:
        t_start, t_end, scale = 0, gap_start, left.s - right.s
    else:
        t_start, t_end, scale = -gap_start, height * (right.s - left.s), right.s - left.s
    right_numerator, right_denominator = frac_model.side_integral(right_start, right.s, t_start, t_end,
                                                                   scale, column)
    left_numerator, left_denominator = frac_model.side_integral(left_start, left.s, t_start, t_end,
                                                                 scale, column)
    return Fraction(16 * (right_numerator * left_denominator - left_numerator * right_denominator),
                    F * right_denominator * left_denominator)


def signed_units(left, right, y0, y1, column):
    """4096 times the signed area over the whole slice, which the lanes clamp once."""
    height = y1 - y0
    right_numerator, right_denominator = frac_model.side_integral(frac_model.side_x(right, y0), right.s,
                                                                   0, height, 1, column)
    left_numerator, left_denominator = frac_model.side_integral(frac_model.side_x(left, y0), left.s,
                                                                 0, height, 1, column)
    return Fraction(16 * (right_numerator * left_denominator - left_numerator * right_denominator),
                    F * right_denominator * left_denominator)


def figures(left, right, y0, y1, column):
    """Exact 4096 a, the inverted area C in the column, the exact result and the lanes' result."""
    exact = exact_units(left, right, y0, y1, column)
    inverted = exact - signed_units(left, right, y0, y1, column)
    lane = frac_model.lane_method_area(frac_model.clip_side(left, y0, y1),
                                       frac_model.clip_side(right, y0, y1), column)
    return exact, inverted, math.floor(exact), lane


def in_window(exact):
    return exact - math.floor(exact) < WINDOW


# ----------------------------------------------------------------------
# Depth and slope difference
# ----------------------------------------------------------------------

# With the covered wedge inside one column, 4096 a = g^2 / (dS 2^17) and
# C = depth^2 / (dS 2^17), where dS is the difference of the rounded slopes,
# depth the inversion at the slice end and g = dS h - depth the gap at the
# other end, all in units of 2^-20 sixteenth. The lanes miss when
# g^2 mod (dS 2^17) < depth^2.

FAILING = {}


def failing_table(height):
    """Every (dS, depth) that misses for this height, depth up to 256."""
    if height not in FAILING:
        top = min(2 * F, 12 * F // height)
        slopes = numpy.arange(-(-(1 << 17) // (height * height)), top + 1, dtype=numpy.int64)
        whole = slopes * height
        modulus = slopes << 17
        units = (whole - 1) ** 2 // modulus
        target = units * modulus
        gap = numpy.floor(numpy.sqrt(target.astype(numpy.float64))).astype(numpy.int64)
        for _ in range(2):
            gap = numpy.where(gap * gap < target, gap + 1, gap)
            gap = numpy.where((gap - 1) * (gap - 1) >= target, gap - 1, gap)
        depth = whole - gap
        rest = gap * gap - target
        chosen = (units >= 1) & (depth >= 1) & (depth <= DEPTH_LIMIT) & (rest < depth * depth)
        FAILING[height] = list(zip(slopes[chosen].tolist(), depth[chosen].tolist()))
    return FAILING[height]


def exact_ties():
    """(height, dS, depth) where 4096 a is a whole number. dS must divide depth^2."""
    ties = []
    for depth in range(1, DEPTH_LIMIT + 1):
        square = depth * depth
        for slope in (k for k in range(1, square + 1) if square % k == 0):
            for height in range(1, 17):
                gap = slope * height - depth
                if gap > 0 and slope * height <= 12 * F and gap * gap % (slope << 17) == 0 \
                        and gap * gap >= slope << 17:
                    ties.append((height, slope, depth))
    return ties


TIES = exact_ties()


def window_pair(rng, height, depth, below=False):
    """A slope difference whose wedge lands within 2^-5 above a whole unit, or below one."""
    low = -(-(1 << 17) // (height * height)) + 1
    high = min(2 * F, 12 * F // height)
    for _ in range(400):
        slope = rng.randint(low, high)
        gap = slope * height - depth
        modulus = slope << 17
        if gap <= 0 or gap * gap < modulus:
            continue
        fraction = (gap * gap) % modulus
        if below and fraction > modulus - modulus // 32 or not below and fraction < modulus // 32:
            return slope
    return None


# ----------------------------------------------------------------------
# Edges with chosen rounded sides
# ----------------------------------------------------------------------

def edge_to(rng, x, y, slope, error, tries=300):
    """Edge from above the band ending at (x, y), rounded slope and rounded x at y chosen."""
    if slope == 0 and error == 0:
        return (x, y - rng.randint(y + 1, 1 << 20), 0, None)
    lean = error / y
    longest = min((1 << 27) - 1, (F << 26) // max(abs(slope), 1))
    for _ in range(tries):
        dy = rng.randint(min(1 << 25, longest // 2), longest)
        center = round((slope - lean) * dy / F)
        for dx in range(center - 4, center + 5):
            definition = definition_of(x - dx, y - dy, dx, dy)
            if definition.s == slope and frac_model.side_x(definition, y) - x * F == error:
                return (x - dx, y - dy, dx, dy)
    return None


def edge_past(rng, x, y, slope, error, side, tries=300):
    """Edge through the band passing (x, y) at k / DY sixteenth, left (side -1) or right (+1)."""
    lean = error / y if y else 0.0
    highest = min((1 << 26) - 1, (F << 24) // max(abs(slope), 1))
    for _ in range(tries):
        rise = rng.randint(min(1 << 24, highest // 2), highest)
        center = round((slope - lean) * rise / F)
        for run in range(center - 3, center + 4):
            if run == 0 or math.gcd(run, rise) != 1:
                continue
            near = rng.randint(1, 8)
            base = (-side * near * pow(run, -1, rise)) % rise
            for turns in (2, 3):
                dy = base + turns * rise
                if dy >= 1 << 28 or dy <= rise + 300:
                    continue
                dx = (run * dy + side * near) // rise
                edge = (x - run, y - rise, dx, dy)
                definition = definition_of(*edge)
                if definition.s == slope and frac_model.side_x(definition, y) - x * F == error:
                    return edge
    return None


def edge_from(x, y, slope):
    """Edge starting at (x, y) and running down 2^20 sixteenths, so its slope is exact."""
    return (x, y, slope, F)


def vertical(x, y_top, dy):
    return (x, y_top, 0, dy)


def mirror(edge):
    xt, yt, dx, dy = edge
    return (FIELD - xt, yt, -dx, dy)


def true_x(edge, y):
    xt, yt, dx, dy = edge
    return Fraction(xt * dy + dx * (y - yt), dy)


# ----------------------------------------------------------------------
# Aimed pixels
# ----------------------------------------------------------------------

KINDS = (("v_bottom", 5), ("v_boundary", 3), ("v_field", 2), ("v_vertical", 2), ("notch_bottom", 3),
         ("notch_top", 3))
MODES = (("miss", 6), ("window", 3), ("tie", 1), ("far", 1))


def split_depth(rng, depth, limit):
    """Rounded errors (left, right) of the two sides with left - right = depth, both within limit."""
    low = max(depth - limit, 1)
    high = min(limit, depth - 1)
    if low > high:
        return None
    left = rng.randint(low, high)
    return left, left - depth


def choose_rows(rng, height, end_at_vertex, least):
    """Slice rows inside one pixel row, with the vertex row at least `least`."""
    for _ in range(50):
        row = rng.randrange(16)
        place = rng.randrange(3)
        if place == 0:
            y0 = 16 * row
        elif place == 1:
            y0 = 16 * row + 16 - height
        else:
            y0 = 16 * row + rng.randint(0, 16 - height)
        vertex = y0 + height if end_at_vertex else y0
        if vertex >= least and y0 + height <= 256:
            return y0, y0 + height
    return None


def choose_target(rng, mode, inversion_limit):
    """Height, slope difference and depth for one pixel."""
    if mode == "tie":
        ties = [tie for tie in TIES if tie[2] <= inversion_limit]
        return rng.choice(ties) if ties else None
    if mode == "far":
        # crossing near the far end of the slice: T at its largest, area below one unit
        height = rng.randint(2, 16)
        depth = rng.randint(max(1, inversion_limit // 2), inversion_limit)
        slope = -(-depth * 2 // (2 * height - 1))
        if slope * height <= depth:
            slope = depth // height + 1
        return height, slope, depth
    # Heights 1, 2 and 4 have no missing pair: there g^2 mod (dS 2^17) is
    # never below depth^2 while the wedge stays inside one column.
    if mode == "miss":
        height = rng.choice((3, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16))
        pairs = [pair for pair in failing_table(height) if pair[1] <= inversion_limit]
        if not pairs:
            return None
        slope, depth = rng.choice(pairs)
        return height, slope, depth
    height = rng.randint(1, 16)
    depth = rng.randint(1, inversion_limit)
    slope = window_pair(rng, height, depth, mode == "below")
    return None if slope is None else (height, slope, depth)


def lean_range(height, slope_difference, kind_place):
    """Range of the smaller rounded slope that keeps the wedge inside its column."""
    spare = (14 * F) // height - slope_difference
    if kind_place == "wedge_right":
        return -slope_difference - spare, -slope_difference
    if kind_place == "wedge_left":
        return 0, spare
    return -slope_difference - spare // 2, spare // 2


def aimed_skeleton(rng, kind, mode):
    """Edges of two sides and slice rows for one kind, or None when this draw does not fit."""
    vertex_at_top = kind == "notch_top"
    base_limit = 125 if kind in ("v_vertical", "notch_top") else 250
    target = choose_target(rng, mode, base_limit)
    if target is None:
        return None
    height, difference, depth = target
    if kind == "notch_top":
        rows = choose_rows(rng, height, False, 2 * depth + 6)
    elif kind == "v_vertical":
        rows = choose_rows(rng, height, True, 2 * depth + 6)
    else:
        rows = choose_rows(rng, height, True, depth + 6)
    if rows is None:
        return None
    y0, y1 = rows
    y_vertex = y0 if vertex_at_top else y1
    limit = y_vertex // 2 - 2

    # place of the vertex and lean of the wedge
    place = "inside"
    if kind == "v_boundary":
        column = rng.randint(1, 63)
        x = 16 * column
        place = rng.choice(("wedge_right", "wedge_left"))
    elif kind == "v_field":
        place = rng.choice(("wedge_right", "wedge_left"))
        x = 0 if place == "wedge_right" else FIELD
    else:
        column = rng.randrange(64)
        x = None

    low, high = lean_range(height, difference, place)
    if low > high:
        return None
    smaller = rng.randint(low, high)
    if kind == "v_vertical":
        smaller = rng.choice((0, -difference))

    if x is None:
        # wedge between the vertex and the far ends of the sides, kept inside the column
        offsets = [0, smaller * height, (smaller + difference) * height]
        if not vertex_at_top:
            offsets = [-offset for offset in offsets]
        left_reach = -(min(offsets) // F) + 1
        right_reach = -(-max(offsets) // F) + 1
        first = 16 * column + left_reach
        last = 16 * column + 15 - right_reach
        if first > last:
            return None
        x = rng.randint(first, last)

    if kind == "notch_top":
        # the long left side passes the top vertex of the right side
        left_slope = smaller
        right_slope = smaller + difference
        left = edge_past(rng, x, y_vertex, left_slope, depth, -1)
        right = edge_from(x, y_vertex, right_slope)
    else:
        left_slope = smaller + difference
        right_slope = smaller
        if kind == "v_vertical":
            errors = (depth, 0) if right_slope == 0 else (0, -depth)
        else:
            errors = split_depth(rng, depth, limit)
        if errors is None or max(abs(errors[0]), abs(errors[1])) > limit:
            return None
        if kind == "notch_bottom":
            left = edge_past(rng, x, y_vertex, left_slope, errors[0], -1)
        else:
            left = edge_to(rng, x, y_vertex, left_slope, errors[0])
        right = edge_to(rng, x, y_vertex, right_slope, errors[1])
    if left is None or right is None:
        return None
    left = fill_vertical(rng, left, y_vertex)
    right = fill_vertical(rng, right, y_vertex)
    if rng.randrange(2):
        left, right = mirror(right), mirror(left)
    return left, right, y0, y1


def fill_vertical(rng, edge, y_vertex):
    xt, yt, dx, dy = edge
    if dy is None:
        return (xt, yt, dx, y_vertex - yt)
    return edge


def crossing_columns(left, right, y0, y1):
    """Columns that the inverted triangle T touches."""
    gaps = [frac_model.side_x(right, y) - frac_model.side_x(left, y) for y in (y0, y1)]
    if gaps[0] * gaps[1] >= 0:
        return []
    inverted_end = y0 if gaps[0] < 0 else y1
    crossing = y0 + Fraction(gaps[0], gaps[0] - gaps[1]) * (y1 - y0)
    points = [frac_model.side_x(left, inverted_end), frac_model.side_x(right, inverted_end),
              left.xa + left.s * (crossing - left.ys)]
    first = math.floor(Fraction(min(points), COLUMN_WIDTH))
    last = math.floor(Fraction(max(points), COLUMN_WIDTH))
    return [column for column in range(max(first, 0), min(last, 63) + 1)]


def ordered(first, second, y0, y1):
    """The two edges as (left, right) by their true x inside the slice."""
    middle = Fraction(y0 + y1, 2)
    return (first, second) if true_x(first, middle) < true_x(second, middle) else (second, first)


def aimed_chunk(arguments):
    """Aimed pixels of one chunk, from its own seed."""
    seed, index, count = arguments
    rng = random.Random(f"aimed:{seed}:{index}")
    pixels = []
    while len(pixels) < count:
        kind = check_model.weighted(rng, KINDS)
        mode = check_model.weighted(rng, MODES)
        skeleton = aimed_skeleton(rng, kind, mode)
        if skeleton is None:
            continue
        left_edge, right_edge, y0, y1 = skeleton
        left_edge, right_edge = ordered(left_edge, right_edge, y0, y1)
        left, right = definition_of(*left_edge), definition_of(*right_edge)
        for column in crossing_columns(left, right, y0, y1):
            exact = exact_units(left, right, y0, y1, column)
            if in_window(exact) and exact > signed_units(left, right, y0, y1, column):
                pixels.append(Pixel(f"{kind}/{mode}", left, right, y0, y1, column, left_edge, right_edge))
    return pixels[:count]


# ----------------------------------------------------------------------
# Random pixels
# ----------------------------------------------------------------------

def random_chunk(arguments):
    """Every column of random slices whose rounded sides cross, as random_pixels gives them."""
    seed, index, count = arguments
    rng = random.Random(f"random:{seed}:{index}")
    pixels = []
    while len(pixels) < count:
        left, right, y0, y1 = check_model.random_slice(rng)
        if not check_model.rounded_sides_cross(left, right, y0, y1):
            continue
        first, last = frac_model.column_span(frac_model.clip_side(left, y0, y1),
                                             frac_model.clip_side(right, y0, y1))
        for column in range(first, last + 1):
            pixels.append(Pixel("random", left, right, y0, y1, column, None, None))
    return pixels[:count]


# ----------------------------------------------------------------------
# Function interface
# ----------------------------------------------------------------------

def generate(kind, seed, count, processes=PROCESSES):
    """Yield count pixels, "aimed" or "random", the same for any number of processes."""
    job = aimed_chunk if kind == "aimed" else random_chunk
    chunks = [(seed, index, min(CHUNK, count - CHUNK * index)) for index in range(-(-count // CHUNK))]
    if processes <= 1:
        for chunk in chunks:
            yield from job(chunk)
        return
    with multiprocessing.get_context("fork").Pool(min(processes, PROCESSES)) as pool:
        for pixels in pool.imap(job, chunks):
            yield from pixels


def aimed_pixels(seed, count, processes=PROCESSES):
    return generate("aimed", seed, count, processes)


def random_pixels(seed, count, processes=PROCESSES):
    return generate("random", seed, count, processes)


def e2_pixels():
    """The seven pairs of the model check's lane_crossing list."""
    for first, second, y0, y1, column in check_model.E2_PAIRS:
        left_edge, right_edge = ordered(first, second, y0, y1)
        yield Pixel("e2", definition_of(*left_edge), definition_of(*right_edge), y0, y1, column,
                    left_edge, right_edge)


# ----------------------------------------------------------------------
# Comparison of the present lanes
# ----------------------------------------------------------------------

def features(pixel):
    """Labels of where the crossing lies, for the tallies."""
    left, right, y0, y1 = pixel.left, pixel.right, pixel.y0, pixel.y1
    gaps = [frac_model.side_x(right, y) - frac_model.side_x(left, y) for y in (y0, y1)]
    crossing = y0 + Fraction(gaps[0], gaps[0] - gaps[1]) * (y1 - y0)
    labels = [f"height {y1 - y0:2}", "inverted at top" if gaps[0] < 0 else "inverted at bottom"]
    if crossing - y0 < 1:
        labels.append("crossing in first sub-row")
    if y1 - crossing < 1:
        labels.append("crossing in last sub-row")
    if min(crossing - y0, y1 - crossing) < Fraction(1, 16):
        labels.append("crossing within 1/16 of y0 or y1")
    if y0 % 16 == 0:
        labels.append("slice at row top")
    if y1 % 16 == 0:
        labels.append("slice at row bottom")
    sides = [frac_model.clip_side(side, y0, y1) for side in (left, right)]
    if any(side.lo < 0 < side.hi or side.lo < FIELD * F < side.hi for side in sides):
        labels.append("side cut by the field")
    edges = [edge for edge in (pixel.left_edge, pixel.right_edge) if edge]
    if any(edge[2] == 0 for edge in edges):
        labels.append("vertical side")
    if len(crossing_columns(left, right, y0, y1)) > 1:
        labels.append("T across a column boundary")
    return labels


def compare_chunk(pixels):
    tally = {}
    for pixel in pixels:
        exact, inverted, expected, lane = figures(pixel.left, pixel.right, pixel.y0, pixel.y1, pixel.column)
        assert expected == frac_model.covered_area(pixel.left, pixel.right, pixel.y0, pixel.y1, pixel.column)
        keys = {"all", *pixel.kind.split("/"), *features(pixel)}
        for key in keys:
            entry = tally.setdefault(key, {"count": 0, "differ": 0, "window": 0, "largest_c": Fraction(0),
                                           "largest_c_differ": Fraction(0), "ties": 0, "deltas": {}})
            entry["count"] += 1
            entry["window"] += in_window(exact)
            entry["ties"] += exact == expected > 0
            entry["largest_c"] = max(entry["largest_c"], inverted)
            if lane != expected:
                entry["differ"] += 1
                entry["deltas"][lane - expected] = entry["deltas"].get(lane - expected, 0) + 1
                entry["largest_c_differ"] = max(entry["largest_c_differ"], inverted)
    return tally


def merge(total, part):
    for key, entry in part.items():
        if key not in total:
            total[key] = entry
            continue
        into = total[key]
        for name in ("count", "differ", "window", "ties"):
            into[name] += entry[name]
        for name in ("largest_c", "largest_c_differ"):
            into[name] = max(into[name], entry[name])
        for delta, number in entry["deltas"].items():
            into["deltas"][delta] = into["deltas"].get(delta, 0) + number


def compare_job(arguments):
    kind, seed, index, count = arguments
    job = aimed_chunk if kind == "aimed" else random_chunk
    return compare_chunk(job((seed, index, count)))


def compare(kind, seed, count, processes=PROCESSES):
    chunks = [(kind, seed, index, min(CHUNK, count - CHUNK * index)) for index in range(-(-count // CHUNK))]
    total = {}
    with multiprocessing.get_context("fork").Pool(min(processes, PROCESSES)) as pool:
        for part in pool.imap_unordered(compare_job, chunks):
            merge(total, part)
    return total


def print_tally(tally):
    print(f"{'group':34} {'pixels':>9} {'window':>9} {'ties':>6} {'differ':>8}  {'largest C':>10} "
          f"{'largest C, differ':>17}  lane - exact")
    for key in sorted(tally, key=lambda name: (name != "all", name)):
        entry = tally[key]
        deltas = ", ".join(f"{delta:+d}: {number}" for delta, number in sorted(entry["deltas"].items()))
        print(f"{key:34} {entry['count']:9} {entry['window']:9} {entry['ties']:6} {entry['differ']:8}  "
              f"{float(entry['largest_c']):10.3e} {float(entry['largest_c_differ']):17.3e}  {deltas or '-'}")


# ----------------------------------------------------------------------
# Decision table of the crossing resolver
# ----------------------------------------------------------------------

# The resolver forms its stop test and decision for each value of the late
# bits {sigma, right, left quotient}. An entry is at its boundary when the
# step that ends the compare stops at exactly -4 with an even digit, or at
# exactly +4, under that value.

def entry_class(step):
    """Boundary that the deciding step of the compare hits: "low", "high", "tie" or None."""
    if step.final == -4 and step.digit % 2 == 0:
        return "low"
    if step.final == 4:
        return "high"
    if step.count == 0 and step.final == -3:
        return "tie"
    return None


def resolver_steps(left, right, y0, y1, column):
    """Deciding step of the resolver's compare and online_sign's result, or None when not flagged."""
    record = frac_model.crossing_record(left, right, y0, y1)
    if record is None or not record.first <= column <= record.last:
        return None
    window, sides, terms, rest = check_model.crossing_window(left, right, y0, y1, column)
    if window is None:
        return None
    dividers, rest_low = frac_model.cross_operands(record, sides[0], sides[1], column, terms, window, rest)
    step = frac_model.resolver_compare(dividers, rest_low, window == "upper")
    constant = rest - (1 << frac_model.UNIT_BITS) if window == "upper" else rest
    return window, step, frac_model.online_sign(dividers, constant)


def table_chunk(pixels):
    tally = {"tried": 0, "flagged": 0, "agree": 0, "disagree": [], "entries": {}}
    for pixel in pixels:
        tally["tried"] += 1
        result = resolver_steps(pixel.left, pixel.right, pixel.y0, pixel.y1, pixel.column)
        if result is None:
            continue
        window, step, sign = result
        tally["flagged"] += 1
        if step.positive == (sign >= 0):
            tally["agree"] += 1
        else:
            tally["disagree"].append(pixel)
        key = (step.late_bits, entry_class(step))
        tally["entries"][key] = tally["entries"].get(key, 0) + 1
        for value in set(step.passed_low) if step.positive else ():
            tally["entries"][(value, "pass")] = tally["entries"].get((value, "pass"), 0) + 1
    return tally


TABLE_MODES = (("miss", 4), ("window", 3), ("below", 4), ("tie", 1), ("far", 1))


def flagged_chunk(arguments):
    """Pixels of aimed slices that the resolver takes, with the wedge also aimed just below a unit."""
    seed, index, count = arguments
    rng = random.Random(f"flagged:{seed}:{index}")
    pixels = []
    while len(pixels) < count:
        kind = check_model.weighted(rng, KINDS)
        mode = check_model.weighted(rng, TABLE_MODES)
        skeleton = aimed_skeleton(rng, kind, mode)
        if skeleton is None:
            continue
        left_edge, right_edge, y0, y1 = skeleton
        left_edge, right_edge = ordered(left_edge, right_edge, y0, y1)
        left, right = definition_of(*left_edge), definition_of(*right_edge)
        for column in crossing_columns(left, right, y0, y1):
            pixels.append(Pixel(f"{kind}/{mode}", left, right, y0, y1, column, left_edge, right_edge))
    return pixels[:count]


def table_job(arguments):
    kind, seed, index, count = arguments
    job = flagged_chunk if kind == "aimed" else random_chunk
    return table_chunk(job((seed, index, count)))


def table_search(kind, seed, count, processes=PROCESSES):
    chunks = [(kind, seed, index, min(CHUNK, count - CHUNK * index)) for index in range(-(-count // CHUNK))]
    total = {"tried": 0, "flagged": 0, "agree": 0, "disagree": [], "entries": {}}
    with multiprocessing.get_context("fork").Pool(min(processes, PROCESSES)) as pool:
        for part in pool.imap_unordered(table_job, chunks):
            for key in ("tried", "flagged", "agree", "disagree"):
                total[key] += part[key]
            for key, number in part["entries"].items():
                total["entries"][key] = total["entries"].get(key, 0) + number
    return total


def print_table(total):
    print(f"{total['tried']} crossing pixels, {total['flagged']} flagged for the resolver, "
          f"{total['agree']} decisions equal to online_sign, {len(total['disagree'])} differ")
    print(f"{'late bits':>9} {'stop -4, even':>14} {'stop +4':>8} {'tie at -3':>10} {'other':>8} "
          f"{'-3 then positive':>17}")
    for value in range(8):
        counts = [total["entries"].get((value, name), 0) for name in ("low", "high", "tie", None, "pass")]
        print(f"{value:9d} {counts[0]:14d} {counts[1]:8d} {counts[2]:10d} {counts[3]:8d} {counts[4]:17d}")


# ----------------------------------------------------------------------
# Directed tiles
# ----------------------------------------------------------------------

# name, kind, mode, wanted labels; the slice must start at its row top, or
# end at its row bottom for an inversion at the top, so that the polygon
# needs no other vertex in the band
DIRECTED = (
    ("v_bottom",          "v_bottom",     "miss", ("slice at row top",)),
    ("notch_bottom",      "notch_bottom", "miss", ()),
    ("notch_top",         "notch_top",    "miss", ("inverted at top", "crossing in first sub-row")),
    ("column_boundary",   "v_boundary",   "miss", ("T across a column boundary",)),
    ("sub_row_boundary",  "v_bottom",     "miss", ("crossing within 1/16 of y0 or y1",)),
    ("last_sub_row",      "v_bottom",     "miss", ("slice at row top", "slice at row bottom", "height 16")),
    ("field_left",        "v_field",      "miss", ("side cut by the field",)),
    ("field_right",       "v_field",      "miss", ("side cut by the field",)),
    ("vertical_side",     "v_vertical",   "miss", ("vertical side",)),
    ("exact_tie",         "v_bottom",     "tie",  ()),
    ("notch_mirrored",    "notch_bottom", "miss", ()),
    ("short_slice",       "v_bottom",     "miss", ("height  3",)),
)

BOUNDARY_DOSES = [value for value in range(1, 4097)
                  if check_model.dose_of(value) != check_model.dose_of(value - 1)]


def below_edge(x, y, slope_past, side):
    """Edge from (x, y) downwards that leaves the passing edge on the given side."""
    return edge_from(x, y, slope_past + side * (F // 8))


def above_edge(x, y, past, side):
    """Edge from above the band to (x, y) that stays off the passing edge."""
    rise = y + 64
    lean = math.floor(Fraction(past[2], past[3]) * rise) - side * (rise // 8 + 1)
    return (x - lean, y - rise, lean, rise)


def directed_polygon(left_edge, right_edge, y0, y1):
    """The simple polygon that gives the two sides, or None."""
    ends = {}
    for edge in (left_edge, right_edge):
        xt, yt, dx, dy = edge
        ends.setdefault((xt + dx, yt + dy), []).append(edge)
        ends.setdefault((xt, yt), []).append(edge)
    shared = [point for point, edges in ends.items() if len(edges) == 2]
    if shared:
        vertex = shared[0]
        tops = [(edge[0], edge[1]) for edge in (left_edge, right_edge)]
        return [tops[0], vertex, tops[1]]

    # notch: one edge ends or starts at the vertex, the other passes it
    for short, past, side in ((right_edge, left_edge, 1), (left_edge, right_edge, -1)):
        xt, yt, dx, dy = short
        if dx != 0 and dy == F and yt == y0:
            vertex = (xt, yt)
            upper = above_edge(vertex[0], vertex[1], past, side)
            lower = short
        elif yt + dy == y1 and -(1 << 28) < yt < 0 and (xt + dx, yt + dy) not in ((past[0], past[1]),):
            vertex = (xt + dx, yt + dy)
            upper = short
            lower = below_edge(vertex[0], vertex[1], (past[2] * F) // past[3], side)
        else:
            continue
        past_bottom = (past[0] + past[2], past[1] + past[3])
        lower_end = (lower[0] + lower[2], lower[1] + lower[3])
        polygon = [(past[0], past[1]), past_bottom, lower_end, vertex, (upper[0], upper[1])]
        if check_model.geometry.is_simple(polygon):
            return polygon
    return None


def pixel_of_tile(polygons, band_top, field_origin, tile):
    """Exact and lane buffers of one tile of tile-local polygons."""
    tile_result = check_model.single_tile(polygons, band_top, field_origin, tile)
    return tile_result.buffer, frac_model.lane_method_buffer(tile_result)


def frame_for(polygons, tile):
    """band_top and field_origin that keep every absolute coordinate in 28 bits."""
    xs = [x for polygon in polygons for x, y in polygon]
    ys = [y for polygon in polygons for x, y in polygon]
    band_top = max(0, -(-(-min(ys)) // 16)) + 1
    field_base = max(0, -(-(-min(xs)) // 16)) + 1
    field_origin = (field_base - 64 * tile) % (1 << 24)
    band_y0, field_x0 = frac_model.tile_frame(band_top, field_origin, tile)
    if band_y0 + max(ys) >= 1 << 28 or field_x0 + max(xs) >= 1 << 28 or band_top >= 1 << 24:
        return None
    return band_top, field_origin


def filler(polygon, row, column, exact_total):
    """Lattice rectangle and triangle in the pixel that bring the total to a dose step."""
    if exact_total % 8 not in (0, 1):
        return None
    top, bottom = 16 * row, 16 * row + 16
    reach = [true_x(edge, y) for edge in polygon_edges(polygon) for y in (top, bottom)
             if edge[1] <= y <= edge[1] + edge[3] or edge[1] <= top <= edge[1] + edge[3]]
    low = math.floor(min(reach)) - 1
    high = math.ceil(max(reach)) + 1
    spans = [(16 * column, min(low, 16 * column + 16)), (max(high, 16 * column), 16 * column + 16)]
    start, end = max(spans, key=lambda span: span[1] - span[0])
    width = end - start
    for step in BOUNDARY_DOSES:
        need = step - exact_total
        if need < 0 or need % 8:
            continue
        halves = need // 8
        for height in range(1, 15):
            for rectangle_width in range(0, width):
                rest = halves - 2 * rectangle_width * height
                if rest < 0:
                    break
                if rest == 0 and rectangle_width:
                    return [[(start, top + 1), (start + rectangle_width, top + 1),
                             (start + rectangle_width, top + 1 + height), (start, top + 1 + height)]]
                if 0 < rest <= 14 and rectangle_width + 2 <= width:
                    shapes = [[(start + rectangle_width + 1, top + 1), (start + rectangle_width + 2, top + 1),
                               (start + rectangle_width + 1, top + 1 + rest)]]
                    if rectangle_width:
                        shapes.append([(start, top + 1), (start + rectangle_width, top + 1),
                                       (start + rectangle_width, top + 1 + height), (start, top + 1 + height)])
                    return shapes
    return None


def polygon_edges(polygon):
    for index, start in enumerate(polygon):
        end = polygon[(index + 1) % len(polygon)]
        top, bottom = (start, end) if start[1] < end[1] else (end, start)
        if top[1] != bottom[1]:
            yield (top[0], top[1], bottom[0] - top[0], bottom[1] - top[1])


def directed_case(number, name, kind, mode, labels, seed):
    """One directed tile whose crossing pixel the present lanes give one unit low, and a dose step."""
    rng = random.Random(f"directed:{seed}:{name}")
    tile = number
    while True:
        skeleton = aimed_skeleton(rng, kind, mode)
        if skeleton is None:
            continue
        y0, y1 = skeleton[2:]
        left_edge, right_edge = ordered(skeleton[0], skeleton[1], y0, y1)
        at_top = kind == "notch_top"
        if at_top and y1 % 16 or not at_top and y0 % 16:
            continue
        if name == "field_left" and not min(left_edge[0] + left_edge[2], right_edge[0] + right_edge[2]) <= 0:
            continue
        if name == "field_right" and min(left_edge[0] + left_edge[2], right_edge[0] + right_edge[2]) < FIELD \
                and max(left_edge[0] + left_edge[2], right_edge[0] + right_edge[2]) < FIELD:
            continue
        left, right = definition_of(*left_edge), definition_of(*right_edge)
        polygon = directed_polygon(left_edge, right_edge, y0, y1)
        if polygon is None:
            continue
        if name == "notch_mirrored" and polygon[3][0] > true_x(left_edge, y1) + 1:
            continue
        if name == "notch_bottom" and polygon[3][0] < true_x(right_edge, y1) - 1:
            continue
        for column in crossing_columns(left, right, y0, y1):
            exact, inverted, expected, lane = figures(left, right, y0, y1, column)
            pixel = Pixel(f"{kind}/{mode}", left, right, y0, y1, column, left_edge, right_edge)
            if lane != expected - 1 or not all(label in features(pixel) for label in labels):
                continue
            frame = frame_for([polygon], tile)
            if frame is None:
                continue
            row = y0 // 16
            buffer, lanes = pixel_of_tile([polygon], *frame, tile)
            index = 64 * row + column
            if lanes[index] != buffer[index] - 1:
                continue
            shapes = filler(polygon, row, column, buffer[index])
            if shapes is None:
                continue
            polygons = [polygon] + shapes
            frame = frame_for(polygons, tile)
            if frame is None or not all(check_model.geometry.is_simple(shape) for shape in shapes):
                continue
            buffer, lanes = pixel_of_tile(polygons, *frame, tile)
            differ = [(pixel_index // 64, pixel_index % 64, buffer[pixel_index], lanes[pixel_index])
                      for pixel_index in range(1024) if buffer[pixel_index] != lanes[pixel_index]]
            if [(item[0], item[1]) for item in differ] != [(row, column)]:
                continue
            if check_model.dose_of(buffer[index]) == check_model.dose_of(lanes[index]):
                continue
            return {"name": name, "band_top": frame[0], "field_origin": frame[1], "tile": tile,
                    "polygons": polygons, "slice": (y0, y1), "pixel": (row, column),
                    "crossing": f"{float(exact):.9f}", "inverted": f"{float(inverted):.3e}",
                    "slice_exact": expected, "slice_lanes": lane,
                    "pixel_exact": buffer[index], "pixel_lanes": lanes[index],
                    "dose_exact": check_model.dose_of(buffer[index]),
                    "dose_lanes": check_model.dose_of(lanes[index])}


def tile_steps(tile_result, row, column):
    """Deciding steps of the resolver for one pixel, from the slices of the tile's queue."""
    steps = []
    slots = [None] * frac_model.SLOTS
    for word in tile_result.entries:
        if frac_model.entry_kind(word) == frac_model.KIND_EDGE:
            slot, definition = frac_model.unpack_edge(word)
            slots[slot] = definition
        elif frac_model.entry_kind(word) == frac_model.KIND_SLICE:
            entry = frac_model.unpack_slice(word)
            if entry.row != row:
                continue
            y0, y1 = check_model.slice_rows(entry)
            result = resolver_steps(slots[entry.left], slots[entry.right], y0, y1, column)
            if result is not None:
                steps.append(result[1])
    return steps


TABLE_TRIES = 40000


def table_cases(first_tile, seed):
    """Directed tiles whose crossing pixel ends the compare on a table entry's boundary.

    A wrong "low" entry gives one unit more and a wrong "high" entry one unit
    less, so the pixel is filled to one below a dose step or to the step.
    """
    cases = {}
    jobs = [(first_tile, seed, index) for index in range(PROCESSES)]
    with multiprocessing.get_context("fork").Pool(PROCESSES) as pool:
        for part in pool.map(table_chunk_cases, jobs):
            for key, case in part.items():
                cases.setdefault(key, case)
    return [cases[key] for key in sorted(cases)]


def table_chunk_cases(arguments):
    first_tile, seed, index = arguments
    rng = random.Random(f"table:{seed}:{index}")
    cases = {}
    for _ in range(TABLE_TRIES):
        kind = check_model.weighted(rng, KINDS)
        mode = check_model.weighted(rng, TABLE_MODES)
        skeleton = aimed_skeleton(rng, kind, mode)
        if skeleton is None:
            continue
        y0, y1 = skeleton[2:]
        left_edge, right_edge = ordered(skeleton[0], skeleton[1], y0, y1)
        at_top = kind == "notch_top"
        if at_top and y1 % 16 or not at_top and y0 % 16:
            continue
        left, right = definition_of(*left_edge), definition_of(*right_edge)
        for column in crossing_columns(left, right, y0, y1):
            result = resolver_steps(left, right, y0, y1, column)
            if result is None:
                continue
            target = (result[1].late_bits, entry_class(result[1]))
            if target[1] not in ("low", "high") or target in cases:
                continue
            polygon = directed_polygon(left_edge, right_edge, y0, y1)
            if polygon is None:
                break
            tile = first_tile + 2 * target[0] + (target[1] == "high")
            frame = frame_for([polygon], tile)
            if frame is None:
                continue
            row = y0 // 16
            index = 64 * row + column
            buffer, lanes = pixel_of_tile([polygon], *frame, tile)
            offset = 1 if target[1] == "low" else 0
            shapes = filler(polygon, row, column, buffer[index] + offset)
            if shapes is None:
                continue
            polygons = [polygon] + shapes
            frame = frame_for(polygons, tile)
            if frame is None or not all(check_model.geometry.is_simple(shape) for shape in shapes):
                continue
            tile_result = check_model.single_tile(polygons, *frame, tile)
            if frac_model.lane_method_buffer(tile_result, resolver=True) != tile_result.buffer:
                continue
            total = tile_result.buffer[index]
            wrong = total + 1 if target[1] == "low" else total - 1
            if check_model.dose_of(total) == check_model.dose_of(wrong):
                continue
            if not any((step.late_bits, entry_class(step)) == target for step in tile_steps(tile_result, row, column)):
                continue
            step = result[1]
            cases[target] = {"name": f"table_{target[0]}_{target[1]}", "band_top": frame[0],
                             "field_origin": frame[1], "tile": tile, "polygons": polygons,
                             "slice": (y0, y1), "pixel": (row, column), "window": result[0],
                             "late_bits": step.late_bits, "level": step.level, "digit": step.digit,
                             "final": step.final, "pixel_exact": total,
                             "dose_exact": check_model.dose_of(total), "dose_wrong": check_model.dose_of(wrong)}
    return cases


def write_cases(path, seed):
    cases = [directed_case(number, *entry, seed) for number, entry in enumerate(DIRECTED)]
    cases += table_cases(len(DIRECTED) + 3, seed)
    with open(path, "w") as handle:
        handle.write("# " + "-" * 70 + "\n")
        handle.write("# crossing_cases.py    Directed tiles of crossing rounded sides\n")
        handle.write("# " + "-" * 70 + "\n\n")
        handle.write(f"# Generated by model/gen_crossing.py --cases --seed {seed}. Do not edit.\n")
        handle.write("# Polygons are tile-local, in sixteenths, for Builder.segment(band_top,\n")
        handle.write("# field_origin) and Builder.tile(tile, polygons) of gen_cases.py. The first\n")
        handle.write("# polygon gives the crossing, the others fill the pixel to a dose step.\n")
        handle.write("# Slice and pixel areas are in 1/4096 pixel, exact by section 8.3 and as\n")
        handle.write("# the present lanes give them. The table tiles end the resolver's compare\n")
        handle.write("# on one decision table entry's boundary and fill the pixel so that a wrong\n")
        handle.write("# entry changes its dose.\n\n")
        handle.write("CROSSING_CASES = (\n")
        for case in cases:
            handle.write("    {\n")
            for key, value in case.items():
                handle.write(f"        {key!r:16}: {value!r},\n")
            handle.write("    },\n")
        handle.write(")\n")
    return cases


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Generate pixels whose rounded sides cross inside the slice.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1000)
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--aimed", action="store_true", help="pixels aimed at the window (default)")
    group.add_argument("--random", action="store_true", help="random crossing pixels")
    parser.add_argument("--processes", type=int, default=PROCESSES, choices=range(1, PROCESSES + 1))
    parser.add_argument("--compare", action="store_true",
                        help="compare the present lanes with the exact area instead of listing pixels")
    parser.add_argument("--e2", action="store_true", help="compare the lanes on the model check's E2 pairs")
    parser.add_argument("--cases", metavar="FILE", help="write the directed tiles to FILE")
    parser.add_argument("--table", action="store_true",
                        help="tally the resolver's deciding steps by decision table entry")
    arguments = parser.parse_args()
    kind = "random" if arguments.random else "aimed"

    start = time.time()
    status = 0
    if arguments.cases:
        for case in write_cases(arguments.cases, arguments.seed):
            if "late_bits" in case:
                print(f"{case['name']:18} tile {case['tile']:2} pixel {case['pixel']} slice {case['slice']}: "
                      f"{case['window']} window, late bits {case['late_bits']}, level {case['level']:+d}, "
                      f"digit {case['digit']:+d}, final {case['final']:+d}, pixel {case['pixel_exact']} "
                      f"dose {case['dose_exact']}, wrong entry {case['dose_wrong']}")
                continue
            print(f"{case['name']:18} tile {case['tile']:2} pixel {case['pixel']} slice {case['slice']}: "
                  f"4096 a = {case['crossing']}, C = {case['inverted']}, slice {case['slice_exact']} "
                  f"lanes {case['slice_lanes']}, pixel {case['pixel_exact']} lanes {case['pixel_lanes']}, "
                  f"dose {case['dose_exact']} lanes {case['dose_lanes']}")
    elif arguments.table:
        total = table_search(kind, arguments.seed, arguments.count, arguments.processes)
        print_table(total)
        status = int(bool(total["disagree"]))
    elif arguments.e2:
        for pixel in e2_pixels():
            exact, inverted, expected, lane = figures(pixel.left, pixel.right, pixel.y0, pixel.y1, pixel.column)
            print(f"rows {pixel.y0}..{pixel.y1} column {pixel.column}: 4096 a = {float(exact):.6f}, "
                  f"C = {float(inverted):.3e}, exact {expected}, lanes {lane}")
            status |= lane != expected
    elif arguments.compare:
        tally = compare(kind, arguments.seed, arguments.count, arguments.processes)
        print(f"{kind} pixels, seed {arguments.seed}, count {arguments.count}, "
              f"{arguments.processes} processes")
        print_tally(tally)
        status = int(tally["all"]["differ"] != 0)
    else:
        for pixel in generate(kind, arguments.seed, arguments.count, arguments.processes):
            print(f"{pixel.kind} rows {pixel.y0}..{pixel.y1} column {pixel.column} "
                  f"left {pixel.left_edge or pixel.left} right {pixel.right_edge or pixel.right}")
    print(f"time {time.time() - start:.1f} s", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
