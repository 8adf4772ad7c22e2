#!/usr/bin/env python3
# ==============================================================================
# check_metal_gaps.py
# Signal metal gaps below each layer's smallest spacing
# ==============================================================================

# Run as: $PYTHON_EXE scripts/check_metal_gaps.py GDS [--report FILE]
#     or: $PYTHON_EXE scripts/check_metal_gaps.py --case tests/cases/metal_gaps.txt
#
# The flow's KLayout deck drops an M1 to M3 spacing marker that touches an
# edge of 36 nm or less, and measures M4 to M7 by projection only, so a gap
# at a line end, a jog or a via pad can be missed. This check measures every
# gap on M1 to M7 over the whole die, in any direction and at any edge
# length, against the smallest spacing that the kit's design rule manual
# allows on the layer (M1.S.1 to M3.S.1, M4.S.1, M5.S.1, M6.S.1, M7.S.1).
# Each gap it reports therefore breaks a rule of the kit. Gaps between 18 and
# 31 nm at short edges, which the manual's rules S.2 to S.5 of M1 to M3 also
# forbid, are not judged here.

import argparse
import sys

import klayout.db as db

# GDS numbers of the platform's layer map, and spacing in nm
LAYERS = [
    ("M1", 19, 18),
    ("M2", 20, 18),
    ("M3", 30, 18),
    ("M4", 40, 24),
    ("M5", 50, 24),
    ("M6", 60, 32),
    ("M7", 70, 32),
]

SHOWN = 10


def read_case(path):
    """Builds a layout from a case file: one 'LAYER X1 Y1 X2 Y2' box in nm a line."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case")
    numbers = {name: number for name, number, _ in LAYERS}
    expected = None
    with open(path) as lines:
        for line in lines:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "expect":
                expected = {name: int(count) for name, count in (word.split("=") for word in words[1:])}
                continue
            if len(words) != 5 or words[0] not in numbers:
                sys.exit(f"check_metal_gaps: cannot read case line: {line.rstrip()}")
            x1, y1, x2, y2 = (round(float(word) / 1000 / layout.dbu) for word in words[1:])
            top.shapes(layout.layer(numbers[words[0]], 0)).insert(db.Box(x1, y1, x2, y2))
    if expected is None:
        sys.exit("check_metal_gaps: the case names no expected counts")
    return layout, top, expected


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"check_metal_gaps: {path} has {len(tops)} top cells")
    return layout, tops[0]


def measure(layout, top):
    store = db.DeepShapeStore()
    store.threads = 4
    found = {}
    for name, number, spacing_nm in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            found[name] = (spacing_nm, [], None)
            continue
        metal = db.Region(layout.begin_shapes(top, index), store)
        limit = round(spacing_nm / 1000 / layout.dbu)

        # Edge pairs of one gap are merged into one marker
        pairs = metal.space_check(limit, False, db.Metrics.Euclidian)
        smallest = min((pair.distance() for pair in pairs.each()), default=None)
        markers = pairs.polygons(1).merged()
        gaps = []
        for polygon in markers.each():
            centre = polygon.bbox().center()
            gaps.append((centre.x * layout.dbu, centre.y * layout.dbu))
        gaps.sort()
        found[name] = (spacing_nm, gaps, None if smallest is None else smallest * layout.dbu * 1000)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--case")
    parser.add_argument("--report")
    args = parser.parse_args()
    if bool(args.gds) == bool(args.case):
        sys.exit("check_metal_gaps: give a GDS or a case")

    if args.case:
        layout, top, expected = read_case(args.case)
    else:
        layout, top = read_gds(args.gds)
        expected = None
    found = measure(layout, top)

    lines = [f"{'Layer':<6} {'Spacing':>8} {'Gaps':>7}  Smallest, first places (um)"]
    for name, (spacing_nm, gaps, smallest) in found.items():
        places = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in gaps[:SHOWN])
        least = f"{smallest:.1f} nm" if gaps else "-"
        lines.append(f"{name:<6} {spacing_nm:>5} nm {len(gaps):>7}  {least} {places}".rstrip())
    total = sum(len(gaps) for _, gaps, _ in found.values())
    lines.append(f"total {total} gaps below the layer's smallest spacing")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)

    # A case passes when the counts are exactly those it expects
    if expected is not None:
        counts = {name: len(gaps) for name, (_, gaps, _) in found.items() if gaps or name in expected}
        if counts != expected:
            print(f"check_metal_gaps: case expects {expected}, found {counts}")
            return 1
        print("check_metal_gaps: case found as expected")
        return 0
    if total:
        print("check_metal_gaps: FAIL")
        return 1
    print("check_metal_gaps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
