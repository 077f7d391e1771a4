"""Placement picture of the bpm_top core with the standard cells coloured by unit."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("engine0", "engine 0", "#4e79a7"),
    ("engine1", "engine 1", "#59a14f"),
    ("engine2", "engine 2", "#f28e2b"),
    ("engine3", "engine 3", "#b07aa1"),
    ("adc_a", "ADC A capture, FIFO, reader", "#e15759"),
    ("adc_b", "ADC B capture, FIFO, reader", "#ff9da7"),
    ("position", "position unit", "#d4a017"),
    ("results", "result buffer", "#76b7b2"),
    ("train", "train control", "#9c755f"),
    ("registers", "register file and ring", "#17becf"),
    ("output", "output port", "#7f7f00"),
    ("clock", "clock, reset, clock trees", "#222222"),
    ("scan", "scan", "#8c2d04"),
    ("other", "other", "#a0a0a0"),
]
AREA_LABELS = {
    "engine0": "engine 0",
    "engine1": "engine 1",
    "engine2": "engine 2",
    "engine3": "engine 3",
    "column_north": "column north",
    "column_south": "column south",
    "fifo_b_east": "east of FIFO B",
}
REPORT_ROWS = {
    "engine 0": "engine0",
    "engine 1": "engine1",
    "engine 2": "engine2",
    "engine 3": "engine3",
    "column north": "column_north",
    "column south": "column_south",
    "east of FIFO B": "fifo_b_east",
}
DBU = 0.001


def read_cells(path):
    core = None
    database = None
    areas = {}
    macros = []
    cells = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "database":
                    database = fields[1]
                elif kind == "core":
                    core = [float(value) for value in fields[1:5]]
                elif kind == "area":
                    areas.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
                elif kind == "macro":
                    macros.append([float(value) for value in fields[2:10]])
                elif kind == "cell":
                    cells.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"{path}:{number}: cannot read line: {line.strip()}")
    if database is None or core is None or not cells or not macros:
        sys.exit(f"{path}: database, core, macros or cells missing")
    unknown = set(cells) - {key for key, _, _ in UNITS}
    if unknown:
        sys.exit(f"{path}: units without a colour: {' '.join(sorted(unknown))}")
    missing = set(AREA_LABELS) - set(areas)
    if missing:
        sys.exit(f"{path}: areas missing: {' '.join(sorted(missing))}")
    return database, core, areas, macros, cells


def read_densities(path):
    densities = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^\s*(engine \d|column north|column south|east of FIFO B)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                densities[REPORT_ROWS[match.group(1)]] = float(match.group(5))
    missing = set(AREA_LABELS) - set(densities)
    if missing:
        sys.exit(f"{path}: no density for {' '.join(sorted(missing))}")
    return densities


def box(values):
    x1, y1, x2, y2 = values
    return db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def text(string, x, y, height):
    region = db.TextGenerator.default_generator().text(string, DBU, height / 0.7)
    return region.moved(round(x / DBU), round(y / DBU))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell list written by the density report")
    parser.add_argument("--report", required=True, help="density table, for the density of each area")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    database, core, areas, macros, cells = read_cells(args.cells)
    densities = read_densities(args.report)
    x1, y1, x2, y2 = core
    side = max(x2 - x1, y2 - y1)

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("placement")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    def layer(number, fill, frame=None, pattern=0, width=0, line_style=0):
        index = layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int((frame or fill)[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        properties.line_style = line_style
        return index, properties

    layers = []

    # Macros and halos
    macro_layer, properties = layer(1, "#d0d0d0", "#404040", width=1)
    layers.append(properties)
    halo_layer, properties = layer(2, "#b0b0b0", "#b0b0b0", pattern=5)
    layers.append(properties)
    for mx1, my1, mx2, my2, left, bottom, right, top_margin in macros:
        macro = db.Region(box([mx1, my1, mx2, my2]))
        outer = db.Region(box([mx1 - left, my1 - bottom, mx2 + right, my2 + top_margin]))
        top.shapes(macro_layer).insert(macro)
        top.shapes(halo_layer).insert((outer - macro) & db.Region(box(core)))

    # Cells by unit
    unit_layers = {}
    for number, (key, _, colour) in enumerate(UNITS, 10):
        index, properties = layer(number, colour, colour)
        layers.append(properties)
        unit_layers[key] = index
        shapes = top.shapes(index)
        for cell in cells.get(key, []):
            shapes.insert(box(cell))

    # Core edge, measured areas and their densities
    edge_layer, properties = layer(3, "#000000", "#000000", pattern=1, width=2)
    layers.append(properties)
    top.shapes(edge_layer).insert(box(core))
    area_layer, properties = layer(4, "#000000", "#000000", pattern=1, width=3, line_style=2)
    layers.append(properties)
    label_back_layer, properties = layer(5, "#ffffff", "#000000", width=1)
    layers.append(properties)
    text_layer, properties = layer(6, "#000000", "#000000")
    layers.append(properties)
    label_height = side * 0.018
    for name, boxes in areas.items():
        region = db.Region()
        for values in boxes:
            region.insert(box(values))
        region.merge()
        top.shapes(area_layer).insert(region)
        if name not in AREA_LABELS:
            continue
        largest = max(boxes, key=lambda values: (values[2] - values[0]) * (values[3] - values[1]))
        label = text(f"{AREA_LABELS[name]} {densities[name]:.0f}%", 0, 0, label_height)
        bounds = label.bbox()
        centre_x = (largest[0] + largest[2]) / 2
        centre_y = (largest[1] + largest[3]) / 2
        if name == "column_south":
            centre_y = (largest[1] + largest[3]) * 0.5 + (largest[3] - largest[1]) * 0.3
        label = label.moved(round(centre_x / DBU) - bounds.center().x, round(centre_y / DBU) - bounds.center().y)
        pad = round(label_height * 0.3 / DBU)
        top.shapes(label_back_layer).insert(label.bbox().enlarged(pad, pad))
        top.shapes(text_layer).insert(label)

    # Legend
    legend_x = x2 + side * 0.04
    line = side * 0.052
    swatch = side * 0.03
    text_height = side * 0.022
    y = y2 - line
    entries = [(unit_layers[key], f"{label} ({sum((c[2] - c[0]) * (c[3] - c[1]) for c in cells.get(key, [])) / 1e6:.3f} mm2)")
               for key, label, _ in UNITS]
    entries += [(macro_layer, "SRAM"), (halo_layer, "SRAM halo"), (area_layer, "measured area, cell density")]
    for index, label in entries:
        top.shapes(index).insert(box([legend_x, y, legend_x + swatch, y + swatch]))
        top.shapes(text_layer).insert(text(label, legend_x + swatch * 1.5, y + (swatch - text_height) / 2, text_height))
        y -= line
    caption = f"Standard cells of bpm_top by unit, from {database}. Generated by make doc/placement.png."
    top.shapes(text_layer).insert(text(caption, x1, y1 - side * 0.045, side * 0.02))

    view.show_layout(layout, False)
    view.clear_layers()
    for properties in layers:
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    bounds = top.dbbox().enlarged(side * 0.015, side * 0.015)
    height = round(args.width * bounds.height() / bounds.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, bounds, False)


if __name__ == "__main__":
    main()
