#!/usr/bin/env python3
"""Cut-down copy of a routed DEF with only its pad ring, optionally without one pad cell and its bond pad."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drop", help="pad cell to leave out, with the bond pad named after it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dropped = {args.drop, f"IO_BOND_{args.drop}"} if args.drop else set()
    header = []
    components = []
    pins = []
    section = None
    found = set()
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                elif words[:1] == ["-"] and (words[2].startswith(("sg13g2_IOPad", "sg13g2_Corner", "bondpad"))):
                    if words[1] in dropped:
                        found.add(words[1])
                    else:
                        components.append(line)
            elif section == "PINS":
                pins.append(line)
                if words[:2] == ["END", "PINS"]:
                    break
            elif words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:1] == ["PINS"]:
                section = "PINS"
                pins.append(line)
            elif words[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"], ["DESIGN"], ["UNITS"], ["DIEAREA"]):
                header.append(line)

    if dropped and found != dropped:
        sys.exit(f"drop_pad: {sorted(dropped - found)} not in {args.def_file}")
    if not components or not pins:
        sys.exit(f"drop_pad: no pads or no pins in {args.def_file}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    text = "".join(header) + f"COMPONENTS {len(components)} ;\n" + "".join(components) + "END COMPONENTS\n"
    Path(args.out).write_text(text + "".join(pins) + "END DESIGN\n")
    print(f"drop_pad: {len(components)} pad ring components written to {args.out}")


if __name__ == "__main__":
    main()
