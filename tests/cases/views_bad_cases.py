#!/usr/bin/env python3
"""Broken copies of the hand-off views, one for each read-back check, which each check must fail.

gds       a layout whose top cell is 6 um narrower than the die
lef       the abstract with the pin adca_clk renamed adca_clock
netlist   a netlist with one instance of a cell that the kit does not have (sg13g2_buf_3)
spef      the SPEF without the parasitics of the first net that has a load
sdc       the constraints with the output clock defined on a pin that does not exist
liberty   a model whose library group is never closed
model     a model whose setup of adca_data[0] against the rising edge of adca_clk is 50 ps late
"""

import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"no {what} to change")
    return result


def narrow_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    layer = layout.layer(126, 0)
    top.shapes(layer).insert(db.DBox(0, 0, args.width - 6, args.width))
    layout.write(args.output)


def rename_pin(args):
    text = read(args.input)
    text = replace_once(text, r"^(\s*PIN) adca_clk$", r"\1 adca_clock", "pin adca_clk")
    text = replace_once(text, r"^(\s*END) adca_clk$", r"\1 adca_clock", "end of pin adca_clk")
    write(args.output, text)


def unknown_cell(args):
    text = read(args.input)
    write(args.output, replace_once(text, r"^(\s*)sg13g2_buf_1(\s)", r"\1sg13g2_buf_3\2", "sg13g2_buf_1 instance"))


def drop_net(args):
    dropped = None
    with open(args.input) as source, open(args.output, "w") as target:
        block = []
        for line in source:
            if dropped is None and (line.startswith("*D_NET") or block):
                block.append(line)
                if line.startswith("*END"):
                    loads = [entry for entry in block if re.match(r"^\*I \S+ I\b", entry)]
                    if loads:
                        dropped = block[0].split()[1]
                    else:
                        target.writelines(block)
                    block = []
                continue
            target.write(line)
    if dropped is None:
        raise SystemExit("no net with a load in the SPEF")
    print(f"dropped net {dropped}")


def missing_pin(args):
    text = read(args.input)
    write(args.output, replace_once(text, r"u_clock_reset\.u_out_clk_mux\.u_mux/X\b", "u_clock_reset.u_out_clk_mux.u_mux/Z",
                                    "output clock mux pin"))


def open_library(args):
    text = read(args.input).rstrip()
    if not text.endswith("}"):
        raise SystemExit("the model does not end with its library group")
    write(args.output, text[:-1] + "\n")


def late_setup(args):
    text = read(args.input)
    pin = re.search(r'pin\("adca_data\[0\]"\)', text)
    if not pin:
        raise SystemExit("no pin adca_data[0]")
    arc = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\((.*?)\);', re.S)
    match = arc.search(text, pin.end())
    if not match:
        raise SystemExit("no setup_rising rise_constraint of adca_data[0]")
    values = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group()) + 0.05:.5f}", match.group(1))
    write(args.output, text[: match.start(1)] + values + text[match.end(1) :])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", choices=["gds", "lef", "netlist", "spef", "sdc", "liberty", "model"])
    parser.add_argument("--input", help="view to copy")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="bpm_top")
    parser.add_argument("--width", type=float, default=3006.0, help="die side of the layout case (um)")
    args = parser.parse_args()
    if args.case != "gds" and not args.input:
        parser.error(f"the {args.case} case needs --input")
    cases = {
        "gds": narrow_gds,
        "lef": rename_pin,
        "netlist": unknown_cell,
        "spef": drop_net,
        "sdc": missing_pin,
        "liberty": open_library,
        "model": late_setup,
    }
    cases[args.case](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
