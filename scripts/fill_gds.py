"""Adds Activ, GatPoly and metal fill to the top cell of a GDS and prints the densities."""

import argparse
import sys
import time

import klayout.db as db

# Fill is drawn on datatype 22 of each layer.
FILLER = 22
GRID = 0.005
ACTIV, GATPOLY, SEAL = 1, 5, 39

# Metal fill: layer, space to the layer's own shapes, and the passes of square side and
# space between squares (um). A second pass of smaller squares reaches the gaps between
# the signal wires, which the larger ones leave under the density limits. Metal2 to
# Metal5 are packed tighter than Metal1, because in the core their wires and vias leave
# little room, and 800 um windows there stayed under 25% with the looser fill. The top
# metals need 5 um squares at least and 3 um of space.
METALS = {
    "Metal1": (8, 0.45, [(2.0, 1.2), (1.2, 0.6)]),
    "Metal2": (10, 0.45, [(2.0, 0.5), (1.0, 0.5)]),
    "Metal3": (30, 0.45, [(2.0, 0.5), (1.0, 0.5)]),
    "Metal4": (50, 0.45, [(2.0, 0.5), (1.0, 0.5)]),
    "Metal5": (67, 0.45, [(2.0, 0.5), (1.0, 0.5)]),
    "TopMetal1": (126, 3.0, [(6.0, 3.0)]),
    "TopMetal2": (134, 3.0, [(6.0, 3.0)]),
}

# Kit minimum space between fill squares (um)
FILL_SPACE = {f"Metal{number}": 0.42 for number in range(1, 6)}
FILL_SPACE.update({"TopMetal1": 3.0, "TopMetal2": 3.0})

# Kit density limits over the whole die, in percent
LIMITS = {"Activ": (35, 55), "GatPoly": (15, None), "TopMetal1": (25, 70), "TopMetal2": (25, 70)}
LIMITS.update({f"Metal{number}": (35, 60) for number in range(1, 6)})

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--out", required=True)
parser.add_argument("--macros", nargs="*", default=[], help="SRAM cells")
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()
start = time.time()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"fill: {args.gds} has {len(top)} top cells")
top = top[0]
die = top.bbox()


def um(value):
    return round(value / layout.dbu)


def shapes(layer, datatype=0, skip=()):
    """Shapes of a layer in the top cell and below it, but for cells matching skip."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    for pattern in skip:
        iterator.unselect_cells(pattern)
    region = db.Region(iterator)
    region.threads = args.threads
    return region


def fill(allowed, shapes_by_layer, step_x, step_y, margin=None, draw=True):
    """Fills allowed with a cell of the given shapes on a step and returns the fill of the
    first layer, which it also draws flat in the top cell unless draw is False. Without a
    margin the fill repeats until nothing more fits. With one, a second round fills what
    the first left, that far from its shapes."""
    pattern = layout.create_cell("fill_pattern")
    for layer, box in shapes_by_layer:
        pattern.shapes(layout.layer(layer, FILLER)).insert(box)
    holder = layout.create_cell("fill_holder")
    first = layout.layer(shapes_by_layer[0][0], FILLER)
    fill_box = db.Box(0, 0, step_x, step_y)
    if margin is None:
        holder.fill_region_multi(allowed, pattern.cell_index(), fill_box, db.Vector(step_x, 0),
                                 db.Vector(0, step_y), db.Vector(0, 0))
    else:
        remaining = allowed
        for _ in range(2):
            # The free area of a routed layer is one polygon of some hundred thousand
            # points, on which the fill takes hours, so it is cut into pieces first.
            pieces = remaining.dup()
            pieces.break_polygons(200, 0.0)
            holder.fill_region(pieces, pattern.cell_index(), fill_box, db.Vector(step_x, 0),
                               db.Vector(0, step_y), None, None, db.Vector(0, 0), None)
            remaining = allowed - db.Region(holder.begin_shapes_rec(first)).sized(margin, 5)
            remaining.threads = args.threads
    # The fill picks its own origin for each polygon, to the database unit, so every
    # placement is moved to the nearest point of the manufacturing grid. That moves a
    # shape by 2 nm at most, which the spaces below leave room for.
    grid = um(GRID)
    for instance in holder.each_inst():
        offset = instance.trans.disp
        instance.trans = db.Trans(grid * round(offset.x / grid), grid * round(offset.y / grid))
    # Flattening also deletes the pattern cell, which nothing calls then.
    holder.flatten(True)
    placed = db.Region(holder.shapes(first))
    placed.threads = args.threads
    if draw:
        for layer, _ in shapes_by_layer:
            index = layout.layer(layer, FILLER)
            top.shapes(index).insert(holder.shapes(index))
    layout.delete_cell(holder.cell_index())
    return placed


def keep_legal(squares, metal_space, fill_space, near):
    """The squares that stand on the 5 nm grid, at least metal_space from the region near
    (drawn metal and blocked outlines) and at least fill_space from every other square.
    The fill of cut pieces is not trusted to keep either distance, so each square is
    checked here, and squares that come too close to each other are dropped together."""
    grid = um(GRID)
    # Without merged semantics, or overlapping squares would be merged into one polygon
    # first and then pass as one lone shape.
    squares = squares.dup()
    squares.merged_semantics = False
    squares = squares.snapped(grid, grid)
    squares.merged_semantics = False
    squares.threads = args.threads
    # The squares are grown rather than the blockage, which has millions of shapes: a square
    # whose outline grown by just under metal_space touches a blocked shape is too close.
    # near is taken shape by shape (no merged semantics), which keeps the check fast.
    grown = squares.sized(um(metal_space) - 1, 5)
    grown.merged_semantics = False
    grown.threads = args.threads
    squares = squares.not_interacting(grown.interacting(near))
    squares.merged_semantics = False
    # A square is alone when its outline, grown by just under half the fill space, merges
    # with no other square's.
    grown = squares.sized(um(fill_space / 2) - 1, 5)
    grown.threads = args.threads
    merged = grown.merged()
    merged.merged_semantics = False
    alone = merged.interacting(squares, 1, 1)
    return squares.inside(alone)


# Fill area
# Fill stays 10 um inside the seal ring, or 80 um inside the die without one.
seal = shapes(SEAL)
if seal.is_empty():
    area = db.Region(die.enlarged(-um(80), -um(80)))
    print("fill: no seal ring, filling 80 um inside the die")
else:
    area = seal.merged().holes().sized(-um(10))
area.threads = args.threads

# Instance outlines
# Bond pads get no fill on any layer, and SRAMs (--macros) none below Metal5, which the
# router uses over them. Metal fill may enter the I/O cells, away from their own metal,
# because most of them have no Metal2 and the ring would otherwise stay far below the
# density limits.
PAD_CELLS = ("bondpad",)
PAD_PATTERNS = ("bondpad*",)
SRAM_PATTERNS = tuple(args.macros)
outlines = db.Region()
logic_outlines = db.Region()
pad_outlines = db.Region()
sram_outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name == "sealring" or instance.cell.name.startswith("VIA"):
        continue
    outlines.insert(instance.bbox())
    if not instance.cell.name.startswith("sg13g2_fill_"):
        logic_outlines.insert(instance.bbox())
    if instance.cell.name.startswith(PAD_CELLS):
        pad_outlines.insert(instance.bbox())
    elif instance.cell.name in args.macros:
        sram_outlines.insert(instance.bbox())
# Unmerged copies of the outlines serve the fill's distance check, which is slow on the
# merged ones: the logic cells merge into a few polygons of some hundred thousand points.
single_outlines = {"logic": logic_outlines.dup(), "pad": pad_outlines.dup(), "sram": sram_outlines.dup()}
for region in single_outlines.values():
    region.merged_semantics = False
for region in (outlines, logic_outlines, pad_outlines, sram_outlines):
    region.threads = args.threads
    region.merge()

# Activ and GatPoly
# Both stay 1.1 um outside the drawn extent of every cell, wells included (routing vias
# hold no front-end layers and are not counted). A tile of 5 x 7 um holds a
# 4.2 x 2 um Activ bar and, 1.1 um above it, a 4.2 x 2.8 um GatPoly bar, so that
# neither fill crosses the other and GatPoly, which the cells supply least, gets the
# larger share.
tiles = fill(area - outlines.sized(um(1.1)), [(ACTIV, db.Box(0, 0, um(4.2), um(2.0))),
                                              (GATPOLY, db.Box(0, um(3.1), um(4.2), um(5.9)))], um(5.0), um(7.0))
print(f"fill: {tiles.count()} Activ and GatPoly tiles, {time.time() - start:.0f} s", flush=True)

# Metals
# Shapes inside bond pads and SRAMs are not read, since their outlines are blocked whole. On
# Metal1 the cells are blocked whole too, but for the filler cells, between whose rails
# Metal1 fill fits.
for name, (layer, keep, passes) in METALS.items():
    skip = PAD_PATTERNS + (SRAM_PATTERNS if layer in (8, 10, 30, 50) else ())
    blocked = pad_outlines.dup()
    if layer in (8, 10, 30, 50):
        blocked += sram_outlines
    if layer == 8:
        skip += tuple(f"sg13g2_{letter}*" for letter in "abcdeghijklmnopqrstuvwxyz")
        blocked += logic_outlines
    drawn = shapes(layer, skip=skip) + shapes(layer, 2, skip=skip)
    blocked += drawn
    # The same blockage shape by shape, for the distance check
    near = single_outlines["pad"] + drawn
    if layer in (8, 10, 30, 50):
        near += single_outlines["sram"]
    if layer == 8:
        near += single_outlines["logic"]
    near.merged_semantics = False
    placed = db.Region()
    placed.merged_semantics = False
    dropped = 0
    for side, space in passes:
        # Each square sits in a box with half the space around it, which keeps squares of
        # neighbouring polygons apart. The region is therefore drawn in by half a space less
        # than the wanted distance, or a 1 um square would need a gap of 2.4 um between wires.
        # The blockage is never shrunk, because that would drop its thin wires.
        margin = um(space / 2)
        allowed = area - blocked.sized(max(um(keep) - margin, 0), 5) - placed.sized(margin, 5)
        allowed.threads = args.threads
        squares = fill(allowed, [(layer, db.Box(margin, margin, margin + um(side), margin + um(side)))],
                       um(side + space), um(side + space), margin, draw=False)
        # The kit's fill rules: metal_space from drawn metal, fill_space between squares.
        near_all = near + placed
        near_all.merged_semantics = False
        legal = keep_legal(squares, keep, min(space, FILL_SPACE[name]), near_all)
        dropped += squares.count() - legal.count()
        placed += legal
    top.shapes(layout.layer(layer, FILLER)).insert(placed)
    count = placed.count()
    print(f"fill: {count} {name} squares ({dropped} dropped as too close), {time.time() - start:.0f} s",
          flush=True)

# Densities over the die
# Each layer is measured in tiles on all threads, drawn shapes and fill together. The
# figures guide the fill, and the kit's density deck judges them.
class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.value += area


def covered(layer):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = args.threads
    processor.tile_size(400.0, 400.0)
    processor.input("drawn", top.begin_shapes_rec(layout.layer(layer, 0)))
    processor.input("filled", top.begin_shapes_rec(layout.layer(layer, FILLER)))
    total = Total()
    processor.output("total", total)
    processor.queue("_output(total, (drawn + filled).area(_tile.bbox))")
    processor.execute(f"density of layer {layer}")
    return total.value * layout.dbu ** 2


die_area = die.area() * layout.dbu ** 2
for name, layer in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + [(name, values[0]) for name, values in METALS.items()]:
    low, high = LIMITS[name]
    limits = f"{low} to {high}" if high is not None else f"{low} or more"
    print(f"fill: {name:10s} {100.0 * covered(layer) / die_area:5.1f} % (kit limit {limits} %)", flush=True)

layout.write(args.out)
print(f"fill: wrote {args.out} in {time.time() - start:.0f} s")
