#!/usr/bin/env python3
"""Compare the port arcs of a timing model with full timing of the routed design."""

import argparse
import re
import sys

import liberty_tables
import port_paths

# Arcs that the model must hold, as (pin pattern, related pin, timing type) patterns
REQUIRED = [
    (r"adca_data\[\d+\]", "adca_clk", r"(setup|hold)_(rising|falling)"),
    (r"adcb_data\[\d+\]", "adcb_clk", r"(setup|hold)_(rising|falling)"),
    (r"out_data\[\d+\]", "core_clk", r"rising_edge"),
    (r"out_valid", "core_clk", r"rising_edge"),
    (r"out_clk", "core_clk", r"falling_edge"),
    (r"ring_(in|frame)", "ring_clk", r"(setup|hold)_rising"),
    (r"ring_out", "ring_clk", r"rising_edge"),
    (r"trig", "adc[ab]_clk", r"setup_rising"),
    (r"rst_n", "(adca|adcb|core|ring)_clk", r"setup_rising"),
]
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def derates(sdc_path):
    """Early and late derates of the constraints, which must be the same on cells and nets."""
    found = {}
    with open(sdc_path) as handle:
        for line in handle:
            match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$", line)
            if match:
                found[(match.group(1), match.group(2))] = float(match.group(3))
    result = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "cell"), 1.0), found.get((side, "net"), 1.0)
        if cell != net:
            raise ValueError(f"{side} derates differ on cells ({cell}) and nets ({net})")
        result[side] = cell
    return result


def board(sdc_path):
    """Input transition and output load of the constraints, one value each."""
    with open(sdc_path) as handle:
        text = handle.read()
    slews = set(re.findall(r"^\s*set_input_transition\s+([0-9.]+)\s", text, re.M))
    loads = set(re.findall(r"^\s*set_load\s+([0-9.]+)\s", text, re.M))
    if len(slews) != 1 or len(loads) != 1:
        raise ValueError(f"{sdc_path}: expected one input transition and one output load, found {slews} and {loads}")
    return float(slews.pop()), float(loads.pop())


def forwarded_clocks(sdc_path):
    """Generated clocks on output ports: clock name to (port, master port, master edge of its
    rise and fall), from create_generated_clock -source [get_ports M] -edges {...} [get_ports P]."""
    with open(sdc_path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    found = {}
    for line in text.splitlines():
        if not line.strip().startswith("create_generated_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        source = re.search(r"-source\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]", line)
        edges = re.search(r"-edges\s+\{([\d\s]+)\}", line)
        target = re.search(r"\[get_ports\s+\{?([^\]\}\s]+)\}?\]\s*$", line)
        if name and source and edges and target and target.group(1) != source.group(1):
            numbers = [int(edge) for edge in edges.group(1).split()]
            found[name.group(1)] = (target.group(1), source.group(1),
                                    ["rising" if edge % 2 else "falling" for edge in numbers[:2]])
    return found


def model_arcs(path, point, derate):
    """Model figure for each (pin, related pin, kind, clock edge, data edge)."""
    _, cell, templates = liberty_tables.library_cell(path)
    arcs = {}
    skipped = 0
    for pin in liberty_tables.pins(cell):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in CLOCK_ARCS:
                skipped += 1
                continue
            related = timing.attributes.get("related_pin")
            check = re.match(r"^(setup|hold)_(rising|falling)$", kind)
            edge = re.match(r"^(rising|falling)_edge$", kind)
            for table in timing.groups:
                if check and table.kind in ("rise_constraint", "fall_constraint"):
                    key = (pin.name(), related, check.group(1), check.group(2), table.kind.split("_")[0])
                    value = liberty_tables.Table(table, templates).lookup(point)
                elif edge and table.kind in ("cell_rise", "cell_fall"):
                    # Early delays stand in the groups with an sdf_cond. The model's delays are
                    # cell delays at the level above, where the same derates apply, so they are
                    # written without them.
                    side = "early" if "sdf_cond" in timing.attributes else "late"
                    key = (pin.name(), related, side, edge.group(1), table.kind.split("_")[1])
                    value = liberty_tables.Table(table, templates).lookup(point) * derate[side]
                elif table.kind in ("rise_transition", "fall_transition"):
                    continue
                else:
                    raise ValueError(f"{pin.name()}: timing type {kind} with table {table.kind} is not judged here")
                if key in arcs:
                    raise ValueError(f"{pin.name()}: two arcs for {key}")
                arcs[key] = value
    return arcs, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--paths", required=True, help="port timing report of the full design")
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    try:
        slew, load = board(args.sdc)
        point = {
            "related_pin_transition": slew,
            "constrained_pin_transition": slew,
            "input_net_transition": slew,
            "total_output_net_capacitance": load,
        }
        derate = derates(args.sdc)
        arcs, skipped = model_arcs(args.liberty, point, derate)
        forwarded = forwarded_clocks(args.sdc)
        full = port_paths.figures(args.paths, forwarded)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot compare: {error}")
        return 1

    failures = 0
    unused = []
    print(f"{'pin':<15} {'clock':<9} {'arc':<6} {'edge':<8} {'data':<5} {'model':>9} {'full':>9} {'diff ps':>8}  path")
    for key in sorted(set(arcs) | set(full)):
        pin, related, kind, edge, data = key
        model = arcs.get(key)
        timed = full.get(key)
        if timed is None and pin in [entry[0] for entry in forwarded.values()]:
            # No path in func mode uses this edge of a forwarded clock
            unused.append(key)
            print(f"{pin:<15} {related:<9} {kind:<6} {edge:<8} {data:<5} {model:9.4f} {'':>9} {'':>8}  not compared, no path uses it")
            continue
        if model is None or timed is None:
            failures += 1
            where = "model only" if timed is None else f"full timing only ({timed[1]})"
            print(f"FAIL {pin} {related} {kind} {edge} {data}: {where}")
            continue
        difference = (model - timed[0]) * 1000
        allowed = max(args.tolerance_ps, abs(timed[0]) * args.tolerance_pct * 10)
        verdict = "ok" if abs(difference) <= allowed else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{pin:<15} {related:<9} {kind:<6} {edge:<8} {data:<5} {model:9.4f} {timed[0]:9.4f} {difference:8.1f}  {verdict} {timed[1]}")

    for pin_pattern, related_pattern, type_pattern in REQUIRED:
        present = [key for key in arcs if re.fullmatch(pin_pattern, key[0]) and re.fullmatch(related_pattern, key[1])
                   and re.fullmatch(type_pattern, f"{key[2]}_{key[3]}" if key[2] in ("setup", "hold") else f"{key[3]}_edge")]
        if not present:
            failures += 1
            print(f"FAIL the model has no {type_pattern} arc of {pin_pattern} against {related_pattern}")

    compared = len(set(arcs) & set(full))
    print(f"{compared} arcs compared within {args.tolerance_ps:g} ps or {args.tolerance_pct:g}%, "
          f"{len(unused)} forwarded-clock arcs and {skipped} clock-pin groups not compared, derates {derate['early']:g} early and {derate['late']:g} late, "
          f"at {slew:g} ns input transition and {load:g} pF output load")
    if failures:
        print(f"FAIL {failures} arcs of {args.liberty} differ from full timing or are missing")
        return 1
    print(f"PASS {args.liberty} agrees with full timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
