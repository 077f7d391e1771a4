"""Spacing of wide TopMetal2 lines in a GDS (kit rule TM2.bR)."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--space", type=float, default=5.0, help="least space in um")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this in um")
    parser.add_argument("--run", type=float, default=50.0, help="parallel runs longer than this in um")
    parser.add_argument("--report", help="file that gets one line for each violation")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"FAIL no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"FAIL {args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.threads = args.threads
        return shapes

    def dbu(microns):
        return round(microns / layout.dbu)

    # A GDS without TopMetal2 is taken as a wrong input, not as a clean one.
    metal = region(TOPMETAL2).merged()
    if metal.is_empty():
        sys.exit(f"FAIL no TopMetal2 shapes in {top.name}")

    # The rule is not applied inside inductor marks.
    metal -= region(INDUCTOR)

    # Wide parts are what survives shrinking by half the width and growing back.
    # A line of exactly the width vanishes, so only wider ones count.
    half = dbu(args.width / 2)
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2 spacing: {metal.count()} TopMetal2 shapes, {wide.count()} with parts wider than {args.width:g} um")

    # Facing edges closer than the space, from the outline of a wide part to any TopMetal2
    # edge, whose projection onto each other exceeds the parallel run.
    outline = wide.edges() & metal.edges()
    pairs = outline.separation_check(
        metal.edges(), dbu(args.space), False, db.Metrics.Projection, None, dbu(args.run) + 1, None)

    found = []
    for pair in pairs.each():
        box = pair.bbox().to_dtype(layout.dbu)
        found.append((box.left, box.bottom, box.right, box.top, pair.distance() * layout.dbu))
    found = sorted(set((round(a, 3), round(b, 3), round(c, 3), round(d, 3), round(e, 3)) for a, b, c, d, e in found))

    if args.report:
        with open(args.report, "w") as report:
            for left, bottom, right, top_y, distance in found:
                report.write(f"{left} {bottom} {right} {top_y} space {distance}\n")
    for left, bottom, right, top_y, distance in found[:20]:
        print(f"violation at ({left}, {bottom}) - ({right}, {top_y}) um, space {distance} um")
    if found:
        print(f"FAIL tm2 spacing: {len(found)} places where a line wider than {args.width:g} um "
              f"runs over {args.run:g} um beside TopMetal2 closer than {args.space:g} um")
        sys.exit(1)
    print("PASS tm2 spacing")


if __name__ == "__main__":
    main()
