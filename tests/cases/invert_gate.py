#!/usr/bin/env python3
"""Netlist with one XOR gate turned into an XNOR, which the equivalence proof must refuse."""

import argparse
import re
import sys
from pathlib import Path

OPPOSITE = {"sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"), "sg13g2_xnor2_1": ("sg13g2_xor2_1", "Y", "X")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--under", required=True, help="instance path that the gate must lie under")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # First XOR or XNOR under the path
    text = Path(args.netlist).read_text()
    pattern = r"^(\s*)(sg13g2_xn?or2_1)(\s+\\" + re.escape(args.under) + r"\.\S+\s*)\((.*?)\);"
    match = re.search(pattern, text, re.S | re.M)
    if not match:
        sys.exit(f"invert_gate: no XOR or XNOR gate under {args.under}")
    indent, master, name, pins = match.groups()

    # Same inputs, inverted output
    other, output, other_output = OPPOSITE[master]
    pins, count = re.subn(r"\." + output + r"\(", "." + other_output + "(", pins)
    if count != 1:
        sys.exit(f"invert_gate: {name.strip()} has no output pin {output}")
    text = text[: match.start()] + f"{indent}{other}{name}({pins});" + text[match.end() :]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"invert_gate: {name.strip()} changed from {master} to {other}")


if __name__ == "__main__":
    main()
