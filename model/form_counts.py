#!/usr/bin/env python3
# ----------------------------------------------------------------------
# form_counts.py    Workload counts of the exact form's divisions
# ----------------------------------------------------------------------

import sys

import frac_model
import gen_cases
from frac_model import (KIND_EDGE, KIND_SLICE, ROW_HEIGHT, SLOTS, clip_side, column_span, entry_kind,
                        exact_form_area, form_column_kind, form_lo_from_hi, form_needs_products,
                        form_side, side_x, unpack_edge, unpack_slice)

FIELDS = (("slices", "slices"), ("divided", "div slices"), ("general", "not 2^n"), ("first", "first"),
          ("lo", "lo"), ("hi", "hi"), ("lo_from_hi", "lo from hi"), ("walk_edges", "walk edges"),
          ("compare", "compares"), ("crossing_slices", "E2 slices"), ("crossing_pixels", "E2 pixels"),
          ("crossing_differ", "E2 differ"))


def sides_cross(left, right, y0, y1):
    gaps = [side_x(right, y) - side_x(left, y) for y in (y0, y1)]
    return gaps[0] * gaps[1] < 0


def side_divisions(counts, definition, y0, y1, first, last):
    """Count one side's divisions over the span. Returns divided, by a non-binary |S|, walks."""
    side = clip_side(definition, y0, y1)
    kinds = [form_column_kind(side.lo, side.hi, column) for column in range(first, last + 1)]
    crossed = kinds.count("crossed")
    counts["first"] += crossed > 0
    for column, kind in zip(range(first, last + 1), kinds):
        if kind == "lo":
            counts["lo_from_hi" if form_lo_from_hi(side, column) else "lo"] += 1
        elif kind == "hi":
            counts["hi"] += 1
    divided = crossed > 0 or "lo" in kinds or "hi" in kinds
    magnitude = abs(definition.s)
    return divided, divided and magnitude & (magnitude - 1) != 0, crossed >= 2


def tile_counts(tile_result):
    counts = {key: 0 for key, title in FIELDS}
    walk_edges = set()
    slots = [None] * SLOTS
    loaded_at = [None] * SLOTS
    lanes = {item.entry_number: dict(item.lanes) for item in tile_result.slices}
    for number, word in enumerate(tile_result.entries):
        if entry_kind(word) == KIND_EDGE:
            slot, definition = unpack_edge(word)
            slots[slot] = definition
            loaded_at[slot] = number
            continue
        if entry_kind(word) != KIND_SLICE:
            continue
        entry = unpack_slice(word)
        y0 = ROW_HEIGHT * entry.row + entry.sub_row
        y1 = y0 + entry.height
        left = slots[entry.left]
        right = slots[entry.right]
        first, last = column_span(clip_side(left, y0, y1), clip_side(right, y0, y1))
        counts["slices"] += 1

        # divisions of each side
        divided = False
        general = False
        for slot in (entry.left, entry.right):
            side_divided, side_general, walks = side_divisions(counts, slots[slot], y0, y1, first, last)
            divided |= side_divided
            general |= side_general
            if walks:
                walk_edges.add(loaded_at[slot])
        counts["divided"] += divided
        counts["general"] += general

        # pixels
        crossing = sides_cross(left, right, y0, y1)
        counts["crossing_slices"] += crossing
        exact = lanes[number]
        for column in range(first, last + 1):
            sides = [form_side(definition, y0, y1, column) for definition in (left, right)]
            counts["compare"] += form_needs_products(*sides)
            if crossing:
                counts["crossing_pixels"] += 1
                counts["crossing_differ"] += exact_form_area(left, right, y0, y1, column) != exact[column]
    counts["walk_edges"] = len(walk_edges)
    return counts


def row(label, counts):
    return f"{label:26} " + " ".join(f"{counts[key]:>{max(len(title), 6)}}" for key, title in FIELDS)


def main():
    case = gen_cases.workload_case()
    result = frac_model.run(case.beats, case.segments)
    print("Exact form on the sustained workload: divisions a slice needs, by column kind")
    print("(not 2^n: slices with a division by an |S| that is not a power of two)")
    print(f"{'tile':26} " + " ".join(f"{title:>{max(len(title), 6)}}" for key, title in FIELDS))
    per_tile = []
    for tile_result in result.tiles:
        counts = tile_counts(tile_result)
        per_tile.append(counts)
        print(row(f"{tile_result.tile.index}", counts))

    print()
    total = {key: 0 for key, title in FIELDS}
    for name, first, count in gen_cases.WORKLOAD_MIX:
        group = {key: sum(counts[key] for counts in per_tile[first:first + count]) for key, title in FIELDS}
        for key in total:
            total[key] += group[key]
        print(row(f"{name} ({count})", group))
    print(row("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
