#!/usr/bin/env python3
"""The GDS view must have one top cell, named as the design, whose box is the die of the DEF."""

import argparse
import re
import sys

import klayout.db as db


def die_area(def_path):
    """Die corners in microns from the DEF header."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                if units is None:
                    raise ValueError(f"{def_path}: DIEAREA before UNITS")
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no rectangular DIEAREA in the header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        die = die_area(args.def_path)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL cannot read: {error}")
        return 1

    failures = 0
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL top cells {tops}, expected [{args.top}]")
        failures += 1
    else:
        box = layout.top_cell().dbbox()
        found = [box.left, box.bottom, box.right, box.top]
        same = all(abs(a - b) < layout.dbu / 2 for a, b in zip(found, die))
        print(f"{'PASS' if same else 'FAIL'} top cell {args.top} box ({found[0]:g} {found[1]:g}) ({found[2]:g} {found[3]:g}) um, "
              f"die ({die[0]:g} {die[1]:g}) ({die[2]:g} {die[3]:g}) um")
        failures += not same
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
