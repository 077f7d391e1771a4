#!/usr/bin/env python3
"""Netlist with the scan inputs of two neighbouring flops of one chain swapped, which the scan flush must refuse."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Middle flops of the chain
    cells = []
    inside = False
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("chain "):
            inside = line.split()[1] == str(args.chain)
        elif inside and line.strip() and not line.strip().startswith("scan_lockup"):
            cells.append(line.strip().replace("\\", ""))
    if len(cells) < 4:
        sys.exit(f"swap_scan_inputs: chain {args.chain} is too short")
    first, second = cells[len(cells) // 2], cells[len(cells) // 2 + 1]

    # Swap of the SCD nets
    # The second flop then takes the first one's scan input and the first
    # flop loops on itself, so the chain loses one flop.
    text = Path(args.netlist).read_text()
    found = {}
    for cell in (first, second):
        name = re.escape("\\" + cell + " ") if re.search(r"\W", cell) else re.escape(cell) + r"\s"
        match = re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.S | re.M)
        pin = match and re.search(r"\.SCD\((\\\S+ |[^()]*?)\)", match.group(1))
        if not pin:
            sys.exit(f"swap_scan_inputs: no scan input on {cell}")
        found[cell] = (match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = found[first], found[second]
    if start_a < start_b:
        text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    else:
        text = text[:start_b] + net_a + text[end_b:start_a] + net_b + text[end_a:]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"swap_scan_inputs: chain {args.chain}, scan inputs of {first} and {second} swapped")


if __name__ == "__main__":
    main()
