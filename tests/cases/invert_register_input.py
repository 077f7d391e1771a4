#!/usr/bin/env python3
"""Netlist with an inverter planted in front of the D pin of one register."""

import argparse
import re
import sys
from pathlib import Path

INVERTER = "sg13g2_inv_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="RTL name of the register, such as u_output.out_valid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Flip-flop of the register
    # Synthesis appends the kind of flip-flop to the name ($_DFFE_PN0P_ and the like), so the
    # name may go on after a dollar sign but must otherwise match in full.
    text = Path(args.netlist).read_text()
    pattern = r"^([ \t]*)(\w+)(\s+\\" + re.escape(args.register) + r"(?:\$\S*)?\s+)\((.*?)\);"
    matches = list(re.finditer(pattern, text, re.S | re.M))
    if len(matches) != 1:
        sys.exit(f"invert_register_input: {len(matches)} cells named {args.register}, one expected")
    match = matches[0]
    indent, master, name, pins = match.groups()
    data = re.search(r"\.D\(\s*(.*?)\s*\)", pins, re.S)
    if not data or not re.search(r"\.CLK\(", pins):
        sys.exit(f"invert_register_input: {name.strip()} ({master}) is no flip-flop with a D pin")
    driver = data.group(1)

    # New net and inverter, declared just ahead of the flip-flop
    inverted = "planted_inverted_d"
    if re.search(r"\b" + inverted + r"\b", text):
        sys.exit(f"invert_register_input: the netlist already holds {inverted}")
    pins = pins[: data.start(1)] + inverted + pins[data.end(1) :]
    inserted = (
        f"{indent}wire {inverted};\n"
        f"{indent}{INVERTER} planted_inverter (.A({driver} ),\n{indent}    .Y({inverted}));\n"
        f"{indent}{master}{name}({pins});"
    )
    text = text[: match.start()] + inserted + text[match.end() :]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"invert_register_input: D pin of {name.strip()} now driven through {INVERTER} from {driver}")


if __name__ == "__main__":
    main()
