"""Writes a GDS with two 64x64 tap SRAMs of the kit standing back to back, as the two SRAM 1s
of a half do, a given gap apart. At 0.32 um (the first full pass) the kit's well rules must
find NWell markers; at the floorplan's 2.0 um they must find none."""

import argparse
import os

import klayout.db as db

SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gap", type=float, required=True, help="um between the two SRAMs")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", SRAM + ".gds"))
sram = layout.cell(SRAM)
if sram is None:
    raise SystemExit(f"back_to_back_srams: no cell {SRAM} in the kit's GDS")
top = layout.create_cell("pair")
height = sram.bbox().top
# The south one as placed (R0, pins at the bottom), the north one mirrored above it (MX).
top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Trans.R0, 0, 0)))
north_y = 2 * height + round(args.gap / layout.dbu)
top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Trans.M0, 0, north_y)))
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(args.out)
print(f"back_to_back_srams: {SRAM} twice, {args.gap} um apart, in {args.out}")
