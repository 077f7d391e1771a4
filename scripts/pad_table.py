#!/usr/bin/env python3
"""Bond-pad table of bpm_top from the routed DEF, in the pad order of the floorplan settings."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SIDES = ("north", "east", "south", "west")
SUPPLY = re.compile(r"^(vdd|vss|iovdd|iovss)(\d+)$")
DIRECTION = {"north": "west to east", "south": "west to east", "east": "south to north", "west": "south to north"}

# Pin shape offsets turned by the orientation of the pin
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

errors = []


def fail(message):
    errors.append(message)
    print(f"FAIL {message}", file=sys.stderr)


def microns(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


# Floorplan settings

def expected_pads(settings):
    """Pad entries of each side, in the order the floorplan places them."""
    # tclsh reading from standard input goes on after an error, so every error exits here.
    script = (
        "if {[catch {\n"
        f"  source {{{Path(settings).resolve()}}}\n"
        "  foreach side [dict keys $pad_sides] {\n"
        "    foreach entry [dict get $pad_sides $side] { puts \"$side $entry\" }\n"
        "  }\n"
        "} message]} { puts stderr $message; exit 1 }\n"
    )
    with tempfile.TemporaryDirectory() as scratch:
        environment = dict(os.environ, RESULTS_DIR=scratch, REPORTS_DIR=scratch)
        for name in ("PLATFORM_DIR", "PDK_ROOT"):
            environment.setdefault(name, scratch)
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"FAIL the pad lists of {settings} could not be read: {result.stderr.strip()}")
    sides = {}
    for line in result.stdout.splitlines():
        side, entry = line.split(" ", 1)
        sides.setdefault(side, []).append(entry)
    if sorted(sides) != sorted(SIDES):
        sys.exit(f"FAIL {settings} lists pads for the sides {sorted(sides)}, not for all four")
    return sides


# LEF sizes

def master_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF

def statements(lines):
    """Statements of a DEF section, one list of words per statement."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    units = None
    die = None
    sections = {"COMPONENTS": [], "PINS": []}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] == ["END", section]:
                    section = None
                    if all(sections.values()):
                        break
                else:
                    sections[section].append(line)
            elif words[0] in sections:
                section = words[0]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)][:4]
    if units is None or die is None:
        sys.exit(f"FAIL {path} has no UNITS or DIEAREA line")
    for name, lines in sections.items():
        if not lines:
            sys.exit(f"FAIL {path} has no {name} section")
    die = [value / units for value in die]

    components = {}
    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"FAIL unparsed component in {path}: {' '.join(words)[:120]}")
        master = words[2]
        if not (master.startswith("sg13g2_IOPad") or master.startswith("bondpad")):
            continue
        if "(" not in words:
            sys.exit(f"FAIL pad {words[1]} in {path} is not placed")
        at = words.index("(")
        components[words[1]] = {
            "master": master,
            "x": float(words[at + 1]) / units,
            "y": float(words[at + 2]) / units,
            "orient": words[at + 4],
        }

    pins = []
    for words in statements(sections["PINS"]):
        if words[0] != "-":
            sys.exit(f"FAIL unparsed pin in {path}: {' '.join(words)[:120]}")
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        layer = None
        box = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [float(words[index + step]) / units for step in (3, 4, 7, 8)]
            elif word in ("FIXED", "PLACED", "COVER") and box is not None:
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                orient = words[index + 5]
                if orient not in TRANSFORMS:
                    sys.exit(f"FAIL pin {name} in {path} has the orientation {orient}")
                dx, dy = TRANSFORMS[orient]((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                pins.append({"name": name, "net": net, "layer": layer, "x": x + dx, "y": y + dy})
                box = None
    return die, components, pins


def extent(component, sizes):
    """Placed box of a component, as x1 y1 x2 y2 in um."""
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def side_of(x, y, die):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def simple_table(title, header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="floorplan settings with the pad lists")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad and bond-pad sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sides = expected_pads(args.settings)
    sizes = master_sizes(args.lef)
    die, components, pins = read_def(args.def_file)

    for name, component in components.items():
        if component["master"] not in sizes:
            sys.exit(f"FAIL no LEF size for {component['master']} ({name})")

    io_cells = {name: component for name, component in components.items() if component["master"].startswith("sg13g2_IOPad")}
    bond_pads = {name: component for name, component in components.items() if component["master"].startswith("bondpad")}

    def bond_pad_under(pin):
        for name, component in bond_pads.items():
            x1, y1, x2, y2 = extent(component, sizes)
            if x1 <= pin["x"] <= x2 and y1 <= pin["y"] <= y2:
                return name
        return None

    ports_at = {}
    for pin in pins:
        bond = bond_pad_under(pin)
        if bond is None:
            fail(f"port {pin['name']} at ({microns(pin['x'])}, {microns(pin['y'])}) has no bond pad under it")
        else:
            ports_at.setdefault(bond, []).append(pin)

    rows = {}
    used = set()
    for side in SIDES:
        rows[side] = []
        for entry in sides[side]:
            supply = SUPPLY.match(entry)
            if supply:
                kind, number = supply.groups()
                pattern = re.compile(rf"(^|[./])u_pad_{kind}_({side}|{side[0]}){number}($|[./])")
                found = [name for name in io_cells if pattern.search(name)]
                if len(found) != 1:
                    fail(f"supply pad {entry} on the {side} side: {len(found)} matching pad cells in the DEF")
                    continue
                cell = found[0]
                bond = f"IO_BOND_{cell}"
                wanted = kind.upper()
            else:
                ports = [pin for pin in pins if pin["name"] == entry]
                bonds = {bond for bond, placed in ports_at.items() for pin in placed if pin["name"] == entry}
                if len(ports) != 1 or len(bonds) != 1:
                    fail(f"pad {entry} on the {side} side: {len(ports)} ports and {len(bonds)} bond pads in the DEF")
                    continue
                bond = bonds.pop()
                cell = bond.removeprefix("IO_BOND_")
                wanted = entry

            if cell not in io_cells:
                fail(f"pad {entry} on the {side} side has no pad cell {cell} in the DEF")
                continue
            if bond not in bond_pads:
                fail(f"pad {entry} on the {side} side has no bond pad {bond} in the DEF")
                continue
            used.add(cell)

            # Bond pad over its own pad cell, on the expected side
            x1, y1, x2, y2 = extent(bond_pads[bond], sizes)
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            c1, d1, c2, d2 = extent(io_cells[cell], sizes)
            along, low, high = (centre[1], d1, d2) if side in ("east", "west") else (centre[0], c1, c2)
            if not low <= along <= high:
                fail(f"bond pad of {entry} at {microns(along)} um lies beside its pad cell ({microns(low)} to {microns(high)} um)")
            if side_of(*centre, die) != side:
                fail(f"pad {entry} is listed on the {side} side but placed on the {side_of(*centre, die)} side")

            ports = [pin for pin in ports_at.get(bond, []) if pin["net"] == wanted]
            if len(ports) != 1:
                fail(f"bond pad of {entry} carries {len(ports)} ports of {wanted}")
                continue
            rows[side].append({
                "entry": entry, "signal": wanted, "master": io_cells[cell]["master"],
                "x": centre[0], "y": centre[1], "layer": ports[0]["layer"], "along": along,
            })

        placed = [row["entry"] for row in sorted(rows[side], key=lambda row: row["along"])]
        listed = [row["entry"] for row in rows[side]]
        if placed != listed:
            fail(f"the {side} side is placed in the order {placed}, the settings list {listed}")

    for cell in sorted(set(io_cells) - used):
        fail(f"pad cell {cell} in the DEF is in none of the floorplan's pad lists")

    if errors:
        sys.exit(f"pad_table: {len(errors)} failures, no table written")

    # Table
    lines = [".. Generated by ``make pad-table`` from the routed DEF. Do not edit by hand.", ""]
    summary = []
    for side in SIDES:
        supply = sum(1 for row in rows[side] if SUPPLY.match(row["entry"]))
        along = [row["along"] for row in rows[side]]
        pitches = [second - first for first, second in zip(along, along[1:])]
        summary.append([side.capitalize(), str(len(along) - supply), str(supply),
                        f"{microns(min(pitches))} to {microns(max(pitches))}"])
    lines += simple_table("Pads by side", ["Side", "Signal pads", "Supply pads", "Bond-pad pitch (um)"], summary)
    for side in SIDES:
        body = [[f"{side[0].upper()}{number}", row["signal"], row["master"], microns(row["x"]), microns(row["y"]),
                 row["layer"]] for number, row in enumerate(rows[side], start=1)]
        lines += simple_table(f"{side.capitalize()} side, {DIRECTION[side]}",
                              ["Pad", "Signal", "Pad cell", "x (um)", "y (um)", "Layer"], body)
    Path(args.out).write_text("\n".join(lines) + "\n")
    total = sum(len(rows[side]) for side in SIDES)
    print(f"pad_table: {total} pads on four sides written to {args.out}")


if __name__ == "__main__":
    main()
