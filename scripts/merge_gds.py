"""Streams a placed and routed DEF to GDS with the layouts of its cells, pads and SRAMs."""

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--cells", action="append", required=True, help="GDS of cells used in the DEF")
parser.add_argument("--map", required=True, help="layer map of the DEF's layers")
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

# Cells are taken from their GDS by their FOREIGN name, never from the LEF's abstracts.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.cells
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = False
config.produce_lef_pins = False
config.dbu = 0.001

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"merge: {len(top)} top cells after reading {args.def_file}")
top = top[0]

# A cell that no GDS has stays empty, which would pass unseen until LVS.
used = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit(f"merge: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

layout.write(args.out)
print(f"merge: {top.name} with {len(used)} cells to {args.out} in {time.time() - start:.0f} s")
