"""Writes a GDS of TopMetal2 pairs of which exactly two break the wide-line spacing rule."""

import argparse

import klayout.db as db

# Each pair is two boxes (x1, y1, x2, y2) in um, and whether the rule is broken.
PAIRS = [
    # wide straps 3 um apart over 200 um
    ((0, 0, 10, 200), (13, 0, 23, 200), True),
    # wide strap beside a narrow line, 3 um apart over 100 um
    ((100, 0, 110, 200), (113, 50, 115, 150), True),
    # wide straps 6 um apart
    ((200, 0, 210, 200), (216, 0, 226, 200), False),
    # wide straps 3 um apart that face each other over 40 um only
    ((300, 0, 310, 200), (313, 160, 323, 360), False),
    # lines of 4 um, 3 um apart over 200 um
    ((400, 0, 404, 200), (407, 0, 411, 200), False),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_straps")
metal = layout.layer(134, 0)
for first, second, _ in PAIRS:
    for box in (first, second):
        top.shapes(metal).insert(db.DBox(*box))
layout.write(args.out)
print(f"{args.out}: {len(PAIRS)} pairs, {sum(broken for *_, broken in PAIRS)} of them too close")
