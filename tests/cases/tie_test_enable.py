#!/usr/bin/env python3
"""Netlist with the test enable of one clock gate taken from test_mode, which the gate checks must refuse."""

import argparse
import re
import sys
from pathlib import Path


def instance(text, cell):
    name = re.escape("\\" + cell + " ") if re.search(r"\W", cell) else re.escape(cell) + r"\s"
    return re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", default="u_engine0.u_line.g_row[0].g_cluster[0].u_gate_line.u_cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Core side of the test_mode pad
    pad = re.search(r"^\s*sg13g2_IOPadIn\s+(\\\S+ |\w+)\s*\(([^;]*?\.pad\(\s*test_mode\s*\)[^;]*?)\);", text, re.M)
    net = pad and re.search(r"\.p2c\((\\\S+ |[^()]*?)\)", pad.group(2))
    if not net:
        sys.exit("tie_test_enable: no input pad on test_mode")

    gate = instance(text, args.gate)
    pin = gate and re.search(r"\.SCE\((\\\S+ |[^()]*?)\)", gate.group(1))
    if not pin:
        sys.exit(f"tie_test_enable: no clock gate {args.gate} with a test enable")
    start, end = gate.start(1) + pin.start(1), gate.start(1) + pin.end(1)
    text = text[:start] + net.group(1) + text[end:]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"tie_test_enable: the test enable of {args.gate} is now test_mode ({net.group(1).strip()})")


if __name__ == "__main__":
    main()
