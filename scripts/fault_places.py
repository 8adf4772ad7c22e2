#!/usr/bin/env python3
# ==============================================================================
# fault_places.py
# What a GDS holds at the places of the spacing faults of run group-384c
# ==============================================================================

# Run as: $PYTHON_EXE scripts/fault_places.py GDS
#
# A diagnostic for the run records, outside make signoff and CI; it judges
# nothing and always exits 0 once it has read the GDS. For each place where
# the final GDS of group-384c broke M1.S.1, M3.S.1, M5.AUX.3 or M6.S.1
# outside the sign-off deck's windows (runs/metal_gaps.rst section 1), it
# prints every gap below the layer's smallest spacing (Euclidean, and for M6
# by projection too) and, for M5, every concave corner of the merged metal,
# within a window of 0.6 um centred on the place.

import sys

import klayout.db as db

# Layer, GDS number, smallest spacing in nm (0: look for bends), x, y in um
PLACES = [
    ("M1", 19, 18, 75.731, 108.738),
    ("M1", 19, 18, 114.363, 156.500),
    ("M3", 30, 18, 7.892, 110.142),
    ("M3", 30, 18, 2.513, 143.640),
    ("M3", 30, 18, 115.857, 139.344),
    ("M3", 30, 18, 107.253, 166.452),
    ("M3", 30, 18, 105.489, 151.764),
    ("M5", 50, 0, 105.192, 101.877),
    ("M6", 60, 32, 115.808, 159.424),
]
HALF = 0.3


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: fault_places.py GDS")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cells()[0]
    dbu = layout.dbu

    def um(value):
        return round(value / dbu)

    for name, number, space, x, y in PLACES:
        box = db.Box(um(x - HALF), um(y - HALF), um(x + HALF), um(y + HALF))
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"fault_places: no layer {number}/0 in the GDS")
        region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        region.merge()
        if space == 0:
            found = [(round(c.bbox().center().x * dbu, 3), round(c.bbox().center().y * dbu, 3))
                     for c in region.corners(90, 90).each()]
            print(f"{name} ({x:.3f}, {y:.3f}) concave corners: {found if found else 'none'}")
            continue
        found = []
        metrics = [("", db.Metrics.Euclidian)]
        if name == "M6":
            metrics.append(("projection ", db.Metrics.Projection))
        for label, metric in metrics:
            for pair in region.space_check(um(space / 1000), False, metric).each():
                centre = pair.bbox().center()
                found.append(f"{label}{pair.distance() * dbu * 1000:.1f} nm at "
                             f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f})")
        print(f"{name} ({x:.3f}, {y:.3f}) gaps below {space} nm: {'; '.join(found) if found else 'none'}")


main()
