#!/usr/bin/env python3
# ----------------------------------------------------------------------
# frac_model.py    Bit-exact reference model of frac_slice
# ----------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass, field

from stream import SLOT_MASK, Beat, config_of_beats, read_case, read_words, unpack_slot, pixel_word

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

F             = 1 << 20
FIELD_WIDTH   = 1024
BAND_HEIGHT   = 256
ROW_HEIGHT    = 16
COLUMNS       = 64
ROWS          = 16
MAX_ACTIVE    = 16
MIN_VERTICES  = 3
MAX_VERTICES  = 256
SLOTS         = 16
PIXEL_LIMIT   = 65535
FULL_COVERAGE = 4096
COUNTER_LIMIT = 65535


def round_away(numerator, denominator):
    """Nearest integer to numerator / denominator, ties away from zero."""
    assert denominator > 0
    quotient, remainder = divmod(abs(numerator), denominator)
    if 2 * remainder >= denominator:
        quotient += 1
    return quotient if numerator >= 0 else -quotient


def sign(value):
    return (value > 0) - (value < 0)


def to_unsigned(value, width):
    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (value, width)
    return value & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------
# Ingress
# ----------------------------------------------------------------------

@dataclass
class Tile:
    index: int
    start_beat: int
    band_top: int
    field_origin: int
    beats: int = 0
    polygons: list = field(default_factory=list)


def closing_fault(slot0, slot1, polygon_open):
    """Framing faults that close the tile at the beat before."""
    if not slot0.valid and slot1.valid:
        return True
    open_after_slot0 = polygon_open
    if slot0.valid:
        if polygon_open and slot0.first:
            return True
        if not polygon_open and not slot0.first:
            return True
        open_after_slot0 = not slot0.last
    if slot1.valid:
        if not open_after_slot0:
            return True
        if slot1.first:
            return True
    return False


def ingress(beats, segment_of_beat):
    """Tiles of polygons in arrival order, with ERR_VERTS and ERR_FRAME counts.

    A beat counts at most one ERR_FRAME, whatever faults it holds.
    """
    tiles = []
    err_verts = 0
    err_frame = 0
    tile = None
    polygon = None

    for number, beat in enumerate(beats):
        slot0 = unpack_slot(beat.tdata & SLOT_MASK)
        slot1 = unpack_slot(beat.tdata >> 64)
        fault = False

        # tile start and tile faults
        if tile is None or slot0.tile:
            if tile is not None:
                fault = True
                tiles.append(tile)
            elif not slot0.tile:
                continue
            segment = segment_of_beat[number]
            tile = Tile(beat.tuser, number, segment.band_top, segment.field_origin)
            polygon = None
        elif beat.tuser != tile.index:
            err_frame += 1
            tiles.append(tile)
            tile = None
            continue

        # faults that close the tile
        if closing_fault(slot0, slot1, polygon is not None):
            err_frame += 1
            tiles.append(tile)
            tile = None
            continue

        if slot0.reserved or slot1.reserved or slot1.tile:
            fault = True
        tile.beats += 1

        # vertices
        for slot in (slot0, slot1):
            if not slot.valid:
                continue
            if slot.first:
                polygon = []
            polygon.append((slot.x, slot.y))
            if slot.last:
                if MIN_VERTICES <= len(polygon) <= MAX_VERTICES:
                    tile.polygons.append(polygon)
                else:
                    err_verts += 1
                polygon = None

        # end of tile
        if beat.tlast:
            if polygon is not None:
                fault = True
            tiles.append(tile)
            tile = None
            polygon = None

        if fault:
            err_frame += 1

    return tiles, err_verts, err_frame


# ----------------------------------------------------------------------
# Edge builder
# ----------------------------------------------------------------------

@dataclass
class Edge:
    index: int
    xt: int
    yt: int
    dx: int
    dy: int
    ys: int
    ye: int
    xa: int
    s: int
    vert: bool


def tile_frame(band_top, field_origin, tile_index):
    band_y0 = band_top * 16
    field_x0 = ((field_origin + 64 * tile_index) % (1 << 24)) * 16
    return band_y0, field_x0


def edge_kept(top, bottom):
    return top[1] != bottom[1] and bottom[1] > 0 and top[1] < BAND_HEIGHT


def slope(dx, dy):
    return sign(dx) * round_away(abs(dx) * F, dy)


def band_entry(xt, yt, dx, dy):
    if yt >= 0:
        return xt * F
    return xt * F + sign(dx) * round_away(abs(dx) * (-yt) * F, dy)


def build_edges(vertices, band_y0, field_x0):
    """Kept edges of one polygon in key order."""
    local = [(x - field_x0, y - band_y0) for x, y in vertices]
    edges = []
    for index, start in enumerate(local):
        end = local[(index + 1) % len(local)]
        top, bottom = (start, end) if start[1] < end[1] else (end, start)
        if not edge_kept(top, bottom):
            continue
        xt, yt = top
        dx = bottom[0] - xt
        dy = bottom[1] - yt
        edges.append(Edge(index=index, xt=xt, yt=yt, dx=dx, dy=dy,
                          ys=max(yt, 0), ye=min(bottom[1], BAND_HEIGHT),
                          xa=band_entry(xt, yt, dx, dy), s=slope(dx, dy),
                          vert=(dx == 0)))
    edges.sort(key=lambda edge: (edge.ys, edge.index))
    return edges


# ----------------------------------------------------------------------
# Trapezoid queue entries
# ----------------------------------------------------------------------

KIND_SLICE = 0
KIND_EDGE  = 1
KIND_END   = 2


@dataclass
class SlotDefinition:
    ys: int
    ye: int
    xa: int
    s: int


@dataclass
class SliceEntry:
    row: int
    sub_row: int
    height: int
    left: int
    right: int
    last: bool


def pack_slice(entry):
    assert 1 <= entry.height <= 16
    return ((KIND_SLICE << 190) | (entry.row << 186) | (entry.sub_row << 182)
            | (entry.height << 177) | (entry.left << 173) | (entry.right << 169)
            | (int(entry.last) << 168))


def pack_edge(slot, edge):
    return ((KIND_EDGE << 190) | (slot << 186) | (edge.ys << 177) | (edge.ye << 168)
            | (to_unsigned(edge.xa, 49) << 119) | (to_unsigned(edge.s, 49) << 70))


def pack_end_tile(tile_index):
    return (KIND_END << 190) | (tile_index << 172)


def entry_kind(word):
    return word >> 190


def unpack_slice(word):
    return SliceEntry(row=(word >> 186) & 0xF, sub_row=(word >> 182) & 0xF,
                      height=(word >> 177) & 0x1F, left=(word >> 173) & 0xF,
                      right=(word >> 169) & 0xF, last=bool((word >> 168) & 1))


def unpack_edge(word):
    slot = (word >> 186) & 0xF
    return slot, SlotDefinition(ys=(word >> 177) & 0x1FF, ye=(word >> 168) & 0x1FF,
                                xa=to_signed((word >> 119) & ((1 << 49) - 1), 49),
                                s=to_signed((word >> 70) & ((1 << 49) - 1), 49))


# ----------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------

def right_of(active, new):
    """Exact x order: True when the active edge lies right of the new one."""
    if active.yt > new.yt:
        top, other = active, new
    else:
        top, other = new, active
    d = other.dx * (top.yt - other.yt) - (top.xt - other.xt) * other.dy
    if d != 0:
        return (d > 0) == (other is active)
    if active.dx * new.dy != new.dx * active.dy:
        return active.dx * new.dy > new.dx * active.dy
    return active.index > new.index


def insert_position(table, new):
    position = 0
    for number, (slot, active) in enumerate(table):
        if not right_of(active, new):
            position = number + 1
    return position


def sweep(edges):
    """Queue entries of one polygon and its ERR_EDGES count."""
    entries = []
    err_edges = 0
    if not edges:
        return entries, err_edges

    table = []
    free_slots = list(range(SLOTS))
    next_edge = 0
    last_slice = None
    y = edges[0].ys

    while True:
        # removals
        for slot, active in table:
            if active.ye == y:
                free_slots.append(slot)
        table = [(slot, active) for slot, active in table if active.ye != y]
        free_slots.sort()

        # insertions in key order
        while next_edge < len(edges) and edges[next_edge].ys == y:
            new = edges[next_edge]
            next_edge += 1
            if len(table) == MAX_ACTIVE:
                err_edges += 1
                continue
            slot = free_slots.pop(0)
            entries.append(pack_edge(slot, new))
            table.insert(insert_position(table, new), (slot, new))

        # next event
        if not table:
            if next_edge == len(edges):
                break
            y = edges[next_edge].ys
            continue
        candidates = [active.ye for slot, active in table]
        candidates.append(ROW_HEIGHT * (y // ROW_HEIGHT + 1))
        if next_edge < len(edges):
            candidates.append(edges[next_edge].ys)
        y_next = min(candidates)

        # slices of the span pairs
        for pair in range(0, len(table) - 1, 2):
            entries.append(SliceEntry(row=y // ROW_HEIGHT, sub_row=y % ROW_HEIGHT,
                                      height=y_next - y, left=table[pair][0],
                                      right=table[pair + 1][0], last=False))
            last_slice = len(entries) - 1
        y = y_next

    if last_slice is not None:
        entries[last_slice].last = True
    packed = [pack_slice(entry) if isinstance(entry, SliceEntry) else entry for entry in entries]
    return packed, err_edges


# ----------------------------------------------------------------------
# Clipper
# ----------------------------------------------------------------------

@dataclass
class Side:
    lo: int
    hi: int
    p: int
    q: int
    magnitude: int
    h: int


def side_x(definition, y):
    return definition.xa + definition.s * (y - definition.ys)


def clip_side(definition, y0, y1):
    xa = side_x(definition, y0)
    xb = side_x(definition, y1)
    lo = min(xa, xb)
    hi = max(xa, xb)
    if hi <= 0:
        lo = hi = 0
    elif lo >= FIELD_WIDTH * F:
        lo = hi = FIELD_WIDTH * F
    p = max(lo, 0)
    q = min(hi, FIELD_WIDTH * F)
    return Side(lo, hi, p, q, abs(definition.s), y1 - y0)


# ----------------------------------------------------------------------
# Rasterizer
# ----------------------------------------------------------------------

def column_span(left, right):
    first = min(COLUMNS - 1, min(left.p, right.p) // (ROW_HEIGHT * F))
    last_edge = -(-max(left.q, right.q) // (ROW_HEIGHT * F))
    last = max(first, min(COLUMNS - 1, last_edge - 1))
    return first, last


def side_integral(start, slope, t_start, t_end, scale, column):
    """Integral of clamp(x(t), X0, X1) - X0 over t_start / scale .. t_end / scale.

    x(t) = start + slope t, with x in units of 2^-20 sixteenth and t in
    sixteenths from the slice top. The result is (numerator, denominator),
    with the denominator positive.
    """
    offset = start - ROW_HEIGHT * column * F
    if slope == 0:
        return (t_end - t_start) * min(max(offset, 0), ROW_HEIGHT * F), scale

    # antiderivative of the clamp, times 2 scale^2, at scale times x - X0
    width = ROW_HEIGHT * F * scale

    def antiderivative(u):
        if u <= 0:
            return 0
        if u <= width:
            return u * u
        return width * (2 * u - width)

    u_start = offset * scale + slope * t_start
    u_end = offset * scale + slope * t_end
    numerator = antiderivative(u_end) - antiderivative(u_start)
    denominator = 2 * scale * scale * slope
    if denominator < 0:
        return -numerator, -denominator
    return numerator, denominator


def covered_area(left, right, y0, y1, column):
    """Exact area of the slice in the pixel, in units of 1/4096, truncated once.

    left and right are slot definitions. The slice is cut to the rows where
    the right side lies right of the left one, as a span whose rounded sides
    cross covers nothing beyond the crossing.
    """
    height = y1 - y0
    left_start = side_x(left, y0)
    right_start = side_x(right, y0)
    gap_start = right_start - left_start
    gap_end = gap_start + (right.s - left.s) * height

    # covered rows as t_start / scale .. t_end / scale
    if gap_start <= 0 and gap_end <= 0:
        return 0
    if gap_start >= 0 and gap_end >= 0:
        t_start, t_end, scale = 0, height, 1
    elif gap_start > 0:
        t_start, t_end, scale = 0, gap_start, left.s - right.s
    else:
        t_start, t_end, scale = -gap_start, height * (right.s - left.s), right.s - left.s

    right_numerator, right_denominator = side_integral(right_start, right.s, t_start, t_end, scale, column)
    left_numerator, left_denominator = side_integral(left_start, left.s, t_start, t_end, scale, column)
    difference = right_numerator * left_denominator - left_numerator * right_denominator
    area = (16 * difference) // (F * right_denominator * left_denominator)
    assert 0 <= area <= FULL_COVERAGE, area
    return area


def raster_slice(entry, slots):
    y0 = ROW_HEIGHT * entry.row + entry.sub_row
    y1 = y0 + entry.height
    left = clip_side(slots[entry.left], y0, y1)
    right = clip_side(slots[entry.right], y0, y1)
    first, last = column_span(left, right)
    return [(column, covered_area(slots[entry.left], slots[entry.right], y0, y1, column))
            for column in range(first, last + 1)]


# ----------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------

# The lanes' own integers: exact crossing heights as quotient and remainder
# over |S|, twice each side's area as a whole part less weight * excess /
# |S|, and the exact compare where the whole parts lie within 2^25 of a unit
# boundary. Used by the model's checks, never for an expected result.

UNIT_BITS   = 37
NEAR_WINDOW = 1 << 25


def walk_height(side, x):
    """Crossing height at boundary x as (quotient, remainder), in 2^-20 sixteenth over |S|."""
    if side.magnitude == 0:
        return 0, 0
    return divmod((x - side.lo) * F, side.magnitude)


def lane_side(side, column):
    """Twice the area left of the side as (whole, weight, excess), whole - weight excess / |S|."""
    x0 = ROW_HEIGHT * column * F
    x1 = x0 + ROW_HEIGHT * F
    full = side.h << 45
    if side.q <= x0:
        return 0, 0, 0
    if side.p >= x1:
        return full, 0, 0
    if side.p <= x0 and side.q >= x1:
        qa, ra = walk_height(side, x0)
        qb, rb = walk_height(side, x1)
        return (side.h * 2 * F - qa - qb) << 24, 1 << 24, ra + rb
    if side.p > x0 and side.q >= x1:
        qb, rb = walk_height(side, x1)
        return full - (x1 - side.p) * qb, x1 - side.p, rb
    if side.p <= x0:
        qa, ra = walk_height(side, x0)
        return (side.q - x0) * (side.h * F - qa), side.q - x0, ra
    return side.h * F * (side.p + side.q - 2 * x0), 0, 0


def lane_near(left, right, column):
    """Which resolution a lane result needs: None, "low" or "high"."""
    whole = [lane_side(side, column)[0] for side in (left, right)]
    units, rest = divmod(whole[1] - whole[0], 1 << UNIT_BITS)
    if rest < NEAR_WINDOW and lane_side(right, column)[2] and units >= 1:
        return "low"
    if rest >= (1 << UNIT_BITS) - NEAR_WINDOW and lane_side(left, column)[2] and units >= 0:
        return "high"
    return None


def lane_method_area(left, right, column, crossing=None):
    """Pixel area as the lanes form it, from clipped sides, clamped once per pixel.

    crossing is the slice's crossing record (crossing_record), or None for a
    slice whose rounded sides do not cross, or to model lanes without the
    crossing resolver.
    """
    terms = [lane_side(side, column) for side in (left, right)]
    units, rest = divmod(terms[1][0] - terms[0][0], 1 << UNIT_BITS)
    if crossing is not None and crossing.first <= column <= crossing.last:
        window = crossing_window(units, rest, terms[1][2])
        if window == "upper":
            units += cross_resolve(crossing, left, right, column, terms, window, rest) >= 0
        elif window == "lower":
            units -= cross_resolve(crossing, left, right, column, terms, window, rest) < 0
        return max(0, units)

    near = lane_near(left, right, column)
    if near:
        # gap against the excess of each side, over both |S|, as the resolver
        divisors = [max(side.magnitude, 1) for side in (left, right)]
        excess = [weight * remainder for whole, weight, remainder in terms]
        if near == "low":
            units -= excess[1] * divisors[0] - excess[0] * divisors[1] > rest * divisors[0] * divisors[1]
        else:
            gap = (1 << UNIT_BITS) - rest
            units += excess[0] * divisors[1] - excess[1] * divisors[0] >= gap * divisors[0] * divisors[1]
    return max(0, units)


def lane_method_slice(entry, slots, resolver=False):
    """Lane results of one slice, with the crossing resolver or without it."""
    y0 = ROW_HEIGHT * entry.row + entry.sub_row
    y1 = y0 + entry.height
    crossing = crossing_record(slots[entry.left], slots[entry.right], y0, y1) if resolver else None
    left = clip_side(slots[entry.left], y0, y1)
    right = clip_side(slots[entry.right], y0, y1)
    first, last = column_span(left, right)
    return [(column, lane_method_area(left, right, column, crossing)) for column in range(first, last + 1)]


def lane_method_pixel(left, right, y0, y1, column):
    """Lane result of one pixel from the slot definitions, with the crossing resolver."""
    return lane_method_area(clip_side(left, y0, y1), clip_side(right, y0, y1), column,
                            crossing_record(left, right, y0, y1))


def lane_method_buffer(tile_result, resolver=False):
    """Tile buffer as the lanes would fill it from the tile's queue entries.

    Without the resolver these are the lanes before the crossing
    correction; with it, the lanes from which the testbench's accepted beats
    are written.
    """
    buffer = [0] * (ROWS * COLUMNS)
    slots = [None] * SLOTS
    for word in tile_result.entries:
        if entry_kind(word) == KIND_EDGE:
            slot, definition = unpack_edge(word)
            slots[slot] = definition
        elif entry_kind(word) == KIND_SLICE:
            entry = unpack_slice(word)
            for column, area in lane_method_slice(entry, slots, resolver):
                accumulate(buffer, entry.row, column, area)
    return buffer


# ----------------------------------------------------------------------
# Crossing correction
# ----------------------------------------------------------------------

# The clipper's crossing record and the serial crossing resolver, bit by
# bit, with every register width asserted. Used by the model's checks, never
# for an expected result.

R0_BITS          = 55
DELTA_BITS       = 9
DELTA_LIMIT      = 384
SIGMA_BITS       = 50
APEX_BITS        = 57
MULTIPLIER_BITS  = 53
WEIGHT_BITS      = 25
EXCESS_BITS      = 49
NUMERATOR_BITS   = 125
SPAN_BITS        = 52
TOP_WEIGHT       = 125
BOTTOM_WEIGHT    = -148
DIGIT_BITS       = 5
DENOMINATOR_BITS = 145
CROSS_WINDOW     = 1 << 33
SQUARE_SHIFT     = 20
PAIR_SHIFT       = 44


@dataclass
class CrossingRecord:
    r0: int
    delta: int
    right_negative: bool
    left_negative: bool
    sigma: int
    first: int
    last: int


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def saturate(value, width):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, value))


def crossing_record(left, right, y0, y1):
    """Crossing record of a slice from its slot definitions, None when the sides do not cross."""
    gap_start = side_x(right, y0) - side_x(left, y0)
    gap_end = side_x(right, y1) - side_x(left, y1)
    if not (gap_start < 0 < gap_end or gap_end < 0 < gap_start):
        return None

    # inverted end and the sides counted from it
    if gap_start < 0:
        end, rho, lam = y0, right.s, left.s
    else:
        end, rho, lam = y1, -right.s, -left.s
    r0 = side_x(right, end)
    delta = side_x(left, end) - r0
    sigma = rho - lam
    if delta >= DELTA_LIMIT:
        return None
    assert 0 < delta and 0 < sigma < 1 << SIGMA_BITS, (delta, sigma)
    assert delta < sigma * (y1 - y0)

    # columns that the inverted triangle can touch, from compares alone
    ends = [(min(side_x(side, y0), side_x(side, y1)), max(side_x(side, y0), side_x(side, y1)))
            for side in (left, right)]
    low = min(r0, max(ends[0][0], ends[1][0]))
    high = max(r0 + delta, min(ends[0][1], ends[1][1]))
    if high <= 0 or low >= FIELD_WIDTH * F:
        return None
    first = max(0, low // (ROW_HEIGHT * F))
    last = min(COLUMNS - 1, -(-high // (ROW_HEIGHT * F)) - 1)
    return CrossingRecord(saturate(r0, R0_BITS), delta, rho < 0, lam < 0, sigma, first, last)


def crossing_window(units, rest, right_excess):
    """Window of a lane result in a crossing slice: None, "upper" or "lower"."""
    if rest >= (1 << UNIT_BITS) - CROSS_WINDOW and units >= 0:
        return "upper"
    if rest < NEAR_WINDOW and units >= 1 and right_excess > 0:
        return "lower"
    return None


def restoring_division(dividend, divisor, bits):
    """Quotient and remainder, one quotient bit a step from bit bits - 1 down."""
    assert 0 <= dividend < 1 << bits and divisor > 0
    quotient = 0
    remainder = 0
    for position in reversed(range(bits)):
        remainder = 2 * remainder + ((dividend >> position) & 1)
        bit = remainder >= divisor
        if bit:
            remainder -= divisor
        quotient = 2 * quotient + bit
    return quotient, remainder


def cross_apex(record, rho_magnitude):
    """(xq, xr), the floor division of rho delta by sigma."""
    product = rho_magnitude * record.delta
    assert product < 1 << APEX_BITS
    quotient, remainder = restoring_division(product, record.sigma, APEX_BITS)
    if record.right_negative and remainder:
        quotient, remainder = -quotient - 1, record.sigma - remainder
    elif record.right_negative:
        quotient = -quotient
    assert fits_signed(quotient, SPAN_BITS + 1) and 0 <= remainder < record.sigma
    return quotient, remainder


def cross_tests(record, rho_magnitude, lambda_magnitude, apex, x):
    """Apex test and both span tests of boundary x, as integer compares against r0."""
    offset = x - record.r0
    assert fits_signed(offset, R0_BITS + 1)
    beyond = offset > apex
    if record.right_negative:
        in_right = beyond and offset < 0
    else:
        in_right = rho_magnitude > 0 and offset > 0 and not beyond
    if record.left_negative:
        in_left = beyond and offset < record.delta
    else:
        in_left = lambda_magnitude > 0 and offset > record.delta and not beyond
    return beyond, in_right, in_left


def square_term(offsets, inside, sign):
    """Multiplicand and multiplier of sign 2^20 ([X1 in span] x1^2 - [X0 in span] x0^2)."""
    for offset, within in zip(offsets, inside):
        assert not within or abs(offset) < 1 << SPAN_BITS, offset
    if inside[0] and inside[1]:
        # x1^2 - x0^2 = 2^24 (x0 + x1), as X1 - X0 = 2^24
        total = offsets[0] + offsets[1]
        return (sign if total >= 0 else -sign) << PAIR_SHIFT, abs(total)
    if inside[1]:
        return sign * abs(offsets[1]) << SQUARE_SHIFT, abs(offsets[1])
    if inside[0]:
        return -sign * abs(offsets[0]) << SQUARE_SHIFT, abs(offsets[0])
    return 0, 0


def horner(multiplicand, multiplier, weight, excess, sign):
    """multiplicand multiplier + sign weight excess, one multiplier bit a step.

    The weight's bits enter in the last WEIGHT_BITS steps, so both products
    end in the same step.
    """
    assert 0 <= multiplier < 1 << MULTIPLIER_BITS
    assert 0 <= weight < 1 << WEIGHT_BITS and 0 <= excess < 1 << EXCESS_BITS
    total = 0
    for position in reversed(range(MULTIPLIER_BITS)):
        total = (2 * total + ((multiplier >> position) & 1) * multiplicand
                 + sign * ((weight >> position) & 1) * excess)
        assert fits_signed(total, NUMERATOR_BITS + 1)
    assert abs(total) < 1 << NUMERATOR_BITS, total
    return total


def apex_term(record, beyond):
    """N_s, the whole of T between the boundaries when only X1 lies past the apex."""
    term = (record.delta * record.delta << SQUARE_SHIFT) * (beyond[1] - beyond[0])
    assert 0 <= term < 1 << (2 * DELTA_BITS + SQUARE_SHIFT)
    return term


def online_sign(terms, constant):
    """Sign of the sum of numerator / divisor over terms, plus an integer constant.

    Each term is a restoring divider in sign and magnitude, and the signed
    quotient bits of one weight are summed into a 5-bit register, from
    2^125 down to 2^-148. Returns 1, -1, or 0 when still undecided at 2^-148.
    """
    dividers = [[numerator < 0, abs(numerator), divisor, 0] for numerator, divisor in terms if numerator]
    denominator = 1
    for negative, magnitude, divisor, remainder in dividers:
        assert magnitude < 1 << NUMERATOR_BITS and divisor > 0
        denominator *= divisor
    assert denominator < 1 << DENOMINATOR_BITS
    assert abs(constant) < 1 << UNIT_BITS

    digits = 0
    for weight in range(TOP_WEIGHT, BOTTOM_WEIGHT - 1, -1):
        total = 0
        for divider in dividers:
            negative, magnitude, divisor, remainder = divider
            remainder = 2 * remainder + ((magnitude >> weight) & 1 if weight >= 0 else 0)
            bit = remainder >= divisor
            divider[3] = remainder - divisor if bit else remainder
            total += -bit if negative else bit
        if weight >= 0:
            bit = (abs(constant) >> weight) & 1
            total += -bit if constant < 0 else bit
        digits = 2 * digits + total
        assert fits_signed(digits, DIGIT_BITS), digits
        if digits >= 4:
            return 1
        if digits <= -4:
            return -1
    return 0


def cross_resolve(record, left, right, column, terms, window, rest):
    """Sign of Ec for a lane result of a crossing slice flagged in a window."""
    x0 = ROW_HEIGHT * column * F
    x1 = x0 + ROW_HEIGHT * F

    # apex
    apex = cross_apex(record, right.magnitude)[0]
    tests = [cross_tests(record, right.magnitude, left.magnitude, apex, x) for x in (x0, x1)]
    beyond = [test[0] for test in tests]

    # numerators
    right_offsets = [x - record.r0 for x in (x0, x1)]
    left_offsets = [offset - record.delta for offset in right_offsets]
    multiplicand, multiplier = square_term(right_offsets, [test[1] for test in tests], 1)
    right_numerator = horner(multiplicand, multiplier, terms[1][1], terms[1][2], -1)
    multiplicand, multiplier = square_term(left_offsets, [test[2] for test in tests], -1)
    left_numerator = horner(multiplicand, multiplier, terms[0][1], terms[0][2], 1)
    apex_numerator = apex_term(record, beyond)

    # compare
    constant = rest - (1 << UNIT_BITS) if window == "upper" else rest
    return online_sign([(left_numerator, max(left.magnitude, 1)),
                        (right_numerator, max(right.magnitude, 1)),
                        (apex_numerator, record.sigma)], constant)


@dataclass
class CompareStep:
    count: int
    late_bits: int
    level: int
    digit: int
    final: int
    positive: bool
    passed_low: tuple


COMPARE_LAST = TOP_WEIGHT - BOTTOM_WEIGHT
UNIT_COUNT   = -BOTTOM_WEIGHT
REST_BITS    = 33


def cross_operands(record, left, right, column, terms, window, rest):
    """Dividers (numerator, divisor) of the left side, right side and apex, and the resolver's rest input."""
    x0 = ROW_HEIGHT * column * F
    x1 = x0 + ROW_HEIGHT * F
    apex = cross_apex(record, right.magnitude)[0]
    tests = [cross_tests(record, right.magnitude, left.magnitude, apex, x) for x in (x0, x1)]
    beyond = [test[0] for test in tests]

    right_offsets = [x - record.r0 for x in (x0, x1)]
    left_offsets = [offset - record.delta for offset in right_offsets]
    multiplicand, multiplier = square_term(right_offsets, [test[1] for test in tests], 1)
    right_numerator = horner(multiplicand, multiplier, terms[1][1], terms[1][2], -1)
    multiplicand, multiplier = square_term(left_offsets, [test[2] for test in tests], -1)
    left_numerator = horner(multiplicand, multiplier, terms[0][1], terms[0][2], 1)
    dividers = [(left_numerator, max(left.magnitude, 1)), (right_numerator, max(right.magnitude, 1)),
                (apex_term(record, beyond), record.sigma)]
    return dividers, rest & ((1 << REST_BITS) - 1)


def resolver_compare(dividers, rest_low, upper):
    """Compare phase of frac_cross_resolve, one digit a count, to the step that ends it.

    The constant enters as the resolver takes it: bit w of rest_low as a +1
    digit at 2^w, and in the upper window one -1 digit at 2^33. Late bits
    are {sigma quotient, right quotient, left quotient}.
    """
    negative = [numerator < 0 for numerator, divisor in dividers]
    remainders = [0, 0, 0]
    level = 0
    passed_low = []
    for count in range(COMPARE_LAST, -1, -1):
        weight = count - UNIT_COUNT
        quotient = []
        for index, (numerator, divisor) in enumerate(dividers):
            partial = 2 * remainders[index] + ((abs(numerator) >> weight) & 1 if weight >= 0 else 0)
            bit = partial >= divisor
            remainders[index] = partial - divisor if bit else partial
            quotient.append(int(bit))
        assert not (quotient[2] and negative[2])

        digit = sum(-bit if sign else bit for bit, sign in zip(quotient, negative))
        digit += 0 <= weight < REST_BITS and (rest_low >> weight) & 1
        digit -= upper and weight == REST_BITS
        final = 2 * level + digit
        assert fits_signed(final, DIGIT_BITS), final
        late_bits = 4 * quotient[2] + 2 * quotient[1] + quotient[0]
        if final >= 4 or final <= -4 or count == 0:
            return CompareStep(count, late_bits, level, digit, final, final > -4, tuple(passed_low))
        if final == -3:
            passed_low.append(late_bits)
        level = final


# ----------------------------------------------------------------------
# Exact form of the R3 study
# ----------------------------------------------------------------------

# The smaller exact form of the R3 study, in the integers a lane would use.
# It is compared with covered_area and feeds no expected result.

COLUMN_WIDTH  = ROW_HEIGHT * F
WALK_STEP     = 2 * COLUMN_WIDTH * COLUMN_WIDTH
QUOTIENT_BITS = 28


@dataclass
class FormSide:
    kind: str
    whole: int
    remainder: int
    denominator: int


def form_division(numerator, denominator):
    """Exact quotient and remainder, as the divider would give them."""
    quotient, remainder = divmod(numerator, denominator)
    assert 0 <= quotient < 1 << QUOTIENT_BITS, (numerator, denominator)
    return quotient, remainder


def form_column_kind(lo, hi, column):
    x0 = COLUMN_WIDTH * column
    x1 = x0 + COLUMN_WIDTH
    if hi <= x0:
        return "empty"
    if lo >= x1:
        return "full"
    if x0 <= lo and hi <= x1:
        return "within"
    if lo <= x0 and x1 <= hi:
        return "crossed"
    if lo > x0:
        return "lo"
    return "hi"


def form_first_crossed(lo):
    return max(0, -(-lo // COLUMN_WIDTH))


def form_lo_from_hi(side, column):
    """True when the lo column follows from the next column's division."""
    return side.hi < COLUMN_WIDTH * (column + 2) and column + 1 < COLUMNS


def form_crossed(side, magnitude, column):
    denominator = 2 * magnitude
    first = form_first_crossed(side.lo)
    x0 = COLUMN_WIDTH * first
    whole, remainder = form_division(COLUMN_WIDTH * (2 * side.hi - 2 * x0 - COLUMN_WIDTH), denominator)

    # walk from the first crossed column
    if column > first:
        assert magnitude >= 2 * F
        step, step_remainder = form_division(WALK_STEP, denominator)
        for _ in range(column - first):
            whole -= step
            remainder -= step_remainder
            if remainder < 0:
                remainder += denominator
                whole -= 1
    return whole, remainder


def form_hi_term(side, magnitude, column):
    return form_division((side.hi - COLUMN_WIDTH * column) ** 2, 2 * magnitude)


def form_lo_term(side, magnitude, column):
    """Quotient and remainder of (X1 - lo)^2 by 2 |S|."""
    x1 = COLUMN_WIDTH * (column + 1)
    denominator = 2 * magnitude
    if not form_lo_from_hi(side, column):
        return form_division((x1 - side.lo) ** 2, denominator)

    # (X1 - lo)^2 = e^2 + |S| m, with e = hi - X1 and m = h ((X1 - lo) - e)
    quotient, remainder = form_hi_term(side, magnitude, column + 1)
    m = side.h * ((x1 - side.lo) - (side.hi - x1))
    quotient += m >> 1
    remainder += magnitude * (m & 1)
    if remainder >= denominator:
        remainder -= denominator
        quotient += 1
    return quotient, remainder


def form_lo_rule(full, quotient, remainder, denominator):
    """Area full - (quotient + remainder / denominator), remainder kept non-negative."""
    if remainder:
        return full - quotient - 1, denominator - remainder
    return full - quotient, 0


def form_side(definition, y0, y1, column):
    """Area left of one side in the column, as whole units and a remainder over 2 |S|."""
    side = clip_side(definition, y0, y1)
    magnitude = abs(definition.s)
    denominator = 2 * magnitude if magnitude else 1
    full = COLUMN_WIDTH * side.h
    kind = form_column_kind(side.lo, side.hi, column)

    if kind == "empty":
        return FormSide(kind, 0, 0, denominator)
    if kind == "full":
        return FormSide(kind, full, 0, denominator)
    if kind == "within":
        twice = side.h * (side.lo + side.hi - 2 * COLUMN_WIDTH * column)
        return FormSide(kind, twice >> 1, magnitude * (twice & 1), denominator)
    if kind == "crossed":
        whole, remainder = form_crossed(side, magnitude, column)
    elif kind == "hi":
        whole, remainder = form_hi_term(side, magnitude, column)
    else:
        quotient, remainder = form_lo_term(side, magnitude, column)
        whole, remainder = form_lo_rule(full, quotient, remainder, denominator)
        if form_lo_from_hi(side, column):
            kind = "lo_from_hi"
    return FormSide(kind, whole, remainder, denominator)


def form_left_larger(left, right):
    """Left remainder's fraction above the right one's, by the cross-slope products."""
    return left.remainder * right.denominator > right.remainder * left.denominator


def form_needs_products(left, right):
    """Both remainders non-zero, different |S|, difference a non-negative multiple of 2^16."""
    difference = right.whole - left.whole
    return bool(left.remainder and right.remainder and left.denominator != right.denominator
                and difference >= 0 and difference % (1 << 16) == 0)


def exact_form_area(left, right, y0, y1, column):
    """Pixel area by the exact form, in units of 1/4096, from slot definitions."""
    sides = [form_side(definition, y0, y1, column) for definition in (left, right)]
    units, rest = divmod(sides[1].whole - sides[0].whole, 1 << 16)
    if rest == 0 and form_left_larger(sides[0], sides[1]):
        units -= 1
    return max(0, units)


# ----------------------------------------------------------------------
# Accumulator and drain
# ----------------------------------------------------------------------

def accumulate(buffer, row, column, area):
    pixel = COLUMNS * row + column
    buffer[pixel] = min(PIXEL_LIMIT, buffer[pixel] + area)


def dose(value):
    clamped = min(value, FULL_COVERAGE)
    quotient, remainder = divmod(clamped, 256)
    if remainder > 128 or (remainder == 128 and quotient % 2):
        quotient += 1
    return quotient


def drain(buffer, tile_index):
    beats = []
    for number in range(ROWS * COLUMNS // 4):
        tdata = 0
        for lane in range(4):
            tdata |= dose(buffer[4 * number + lane]) << (5 * lane)
        beats.append(Beat(tdata, number == ROWS * COLUMNS // 4 - 1, tile_index))
    overflow = sum(1 for value in buffer if value == PIXEL_LIMIT)
    return beats, overflow


# ----------------------------------------------------------------------
# Whole slice
# ----------------------------------------------------------------------

@dataclass
class SliceResult:
    entry_number: int
    entry: SliceEntry
    lanes: list


@dataclass
class TileResult:
    tile: Tile
    edges: list
    entries: list
    slices: list
    buffer: list
    err_edges: int
    overflow: int


@dataclass
class Result:
    tiles: list
    pixels: list
    err_edges: int
    err_verts: int
    err_frame: int
    err_overflow: int

    def errors(self):
        return [min(COUNTER_LIMIT, count) for count in
                (self.err_edges, self.err_verts, self.err_frame, self.err_overflow)]


def process_tile(tile):
    band_y0, field_x0 = tile_frame(tile.band_top, tile.field_origin, tile.index)
    edges = []
    entries = []
    err_edges = 0
    for vertices in tile.polygons:
        polygon_edges = build_edges(vertices, band_y0, field_x0)
        polygon_entries, errors = sweep(polygon_edges)
        edges.append(polygon_edges)
        entries.extend(polygon_entries)
        err_edges += errors
    entries.append(pack_end_tile(tile.index))

    slots = [None] * SLOTS
    slices = []
    buffer = [0] * (ROWS * COLUMNS)
    for number, word in enumerate(entries):
        if entry_kind(word) == KIND_EDGE:
            slot, definition = unpack_edge(word)
            slots[slot] = definition
        elif entry_kind(word) == KIND_SLICE:
            entry = unpack_slice(word)
            lanes = raster_slice(entry, slots)
            for column, area in lanes:
                accumulate(buffer, entry.row, column, area)
            slices.append(SliceResult(number, entry, lanes))

    return TileResult(tile, edges, entries, slices, buffer, err_edges, 0)


def run(beats, segments):
    tiles, err_verts, err_frame = ingress(beats, config_of_beats(segments))
    results = []
    pixels = []
    err_edges = 0
    err_overflow = 0
    for tile in tiles:
        result = process_tile(tile)
        tile_pixels, result.overflow = drain(result.buffer, tile.index)
        pixels.extend(tile_pixels)
        err_edges += result.err_edges
        err_overflow += result.overflow
        results.append(result)
    return Result(results, pixels, err_edges, err_verts, err_frame, err_overflow)


# ----------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------

def tile_statistics(result):
    """Counts of one tile that set its cycles in each unit."""
    polygons = result.tile.polygons
    columns = [len(item.lanes) for item in result.slices]
    return {
        "polygons": len(polygons),
        "vertices": sum(len(vertices) for vertices in polygons),
        "beats": result.tile.beats,
        "edges": sum(len(edges) for edges in result.edges),
        "entries": len(result.entries),
        "slices": len(result.slices),
        "columns": sum(columns),
        "cycles4": sum(-(-count // 4) for count in columns),
        "cycles2": sum(-(-count // 2) for count in columns),
    }


# ----------------------------------------------------------------------
# Debug dump
# ----------------------------------------------------------------------

EDGE_FIELDS = (("kind", 2, False), ("index", 8, False), ("ys", 9, False), ("ye", 9, False),
               ("xa", 49, True), ("s", 49, True), ("vert", 1, False),
               ("xt", 29, True), ("yt", 29, True), ("dx", 29, True), ("dy", 28, False),
               ("tile", 18, False))


def edge_record(kind, tile_index, edge=None):
    """Stream A record, fields concatenated in stream order from the top bit."""
    values = {name: 0 for name, width, signed in EDGE_FIELDS}
    values["kind"] = kind
    values["tile"] = tile_index
    if edge is not None:
        values.update(index=edge.index, ys=edge.ys, ye=edge.ye, xa=edge.xa, s=edge.s,
                      vert=int(edge.vert), xt=edge.xt, yt=edge.yt,
                      dx=edge.dx, dy=edge.dy)
    word = 0
    for name, width, signed in EDGE_FIELDS:
        value = to_unsigned(values[name], width) if signed else values[name]
        assert 0 <= value < (1 << width)
        word = (word << width) | value
    return word, values


def dump(result, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "edges.txt"), "w") as text, \
         open(os.path.join(folder, "edges.hex"), "w") as words:
        names = [name for name, width, signed in EDGE_FIELDS]
        text.write(" ".join(f"{name:>16}" for name in names) + "\n")
        for tile_result in result.tiles:
            records = []
            for polygon_edges in tile_result.edges:
                records += [edge_record(0, tile_result.tile.index, edge) for edge in polygon_edges]
                records.append(edge_record(1, tile_result.tile.index))
            records.append(edge_record(2, tile_result.tile.index))
            for word, values in records:
                text.write(" ".join(f"{values[name]:>16}" for name in names) + "\n")
                words.write(f"{word:065x}\n")

    with open(os.path.join(folder, "queue.hex"), "w") as words:
        for tile_result in result.tiles:
            for word in tile_result.entries:
                words.write(f"{word:048x}\n")

    with open(os.path.join(folder, "lanes.txt"), "w") as text:
        text.write("tile entry row sub_row height left right : column=area ...\n")
        for tile_result in result.tiles:
            for item in tile_result.slices:
                entry = item.entry
                areas = " ".join(f"{column}={area}" for column, area in item.lanes)
                text.write(f"{tile_result.tile.index} {item.entry_number} {entry.row} "
                           f"{entry.sub_row} {entry.height} {entry.left} {entry.right} : {areas}\n")

    with open(os.path.join(folder, "tile.hex"), "w") as words:
        for tile_result in result.tiles:
            buffer = tile_result.buffer
            for number in range(ROWS * COLUMNS // 4):
                word = 0
                for lane in range(4):
                    word |= buffer[4 * number + lane] << (16 * lane)
                words.write(f"{word:016x}\n")


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run the frac_slice model on a case.")
    parser.add_argument("case", help="case prefix, e.g. tests/cases/review")
    parser.add_argument("--dump", metavar="FOLDER", help="write edges, queue entries and lane areas")
    parser.add_argument("--stats", action="store_true", help="print per-tile counts")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    result = run(case.beats, case.segments)
    print(f"{case.name}: {len(case.beats)} beats, {len(result.tiles)} tiles, "
          f"errors (edges verts frame overflow) {result.errors()}")

    if arguments.stats:
        print(f"{'tile':>6} {'polys':>6} {'verts':>6} {'beats':>6} {'edges':>6} {'entries':>8} "
              f"{'slices':>7} {'columns':>8} {'cyc4':>6} {'cyc2':>6}")
        for tile_result in result.tiles:
            counts = tile_statistics(tile_result)
            print(f"{tile_result.tile.index:>6} {counts['polygons']:>6} {counts['vertices']:>6} "
                  f"{counts['beats']:>6} {counts['edges']:>6} {counts['entries']:>8} "
                  f"{counts['slices']:>7} {counts['columns']:>8} {counts['cycles4']:>6} "
                  f"{counts['cycles2']:>6}")

    if arguments.dump:
        dump(result, arguments.dump)

    status = 0
    expected = arguments.case + ".pix.hex"
    if os.path.exists(expected):
        words = read_words(expected)
        produced = [pixel_word(beat) for beat in result.pixels]
        mismatches = sum(1 for a, b in zip(words, produced) if a != b) + abs(len(words) - len(produced))
        errors_match = read_words(arguments.case + ".err.hex") == result.errors()
        print(f"against {expected}: {mismatches} beats differ, error counters "
              f"{'match' if errors_match else 'differ'}")
        status = int(mismatches != 0 or not errors_match)
    return status


if __name__ == "__main__":
    sys.exit(main())
