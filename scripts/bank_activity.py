#!/usr/bin/env python3
"""Enable activity of the core_clk register banks and the saving of a clock gate per bank."""

import argparse
import collections
import csv
import math
import re
import sys

ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
CLOCK_MHZ = 156.25
SUPPLY = 1.20
# Leaf clock slew at the typical corner, for the clock-pin tables of the flop and the gate
CLOCK_SLEW = 0.1
# Load of a gated clock output, one leaf buffer input and a short wire
GATE_LOAD = 0.005
CLUSTER = 20
MUX_AREA = 18.1

# Registers of other clock domains
OTHER_DOMAINS = re.compile(r"^(u_adc_capture_[ab]|u_output|u_ring)\.|^u_clock_reset\.u_reset_(adca|adcb|out|ring)\.")


def fail(message):
    print(f"bank_activity: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_banks(path):
    banks = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|", 5)]
            if len(fields) != 6:
                fail(f"{path}:{number}: six fields expected")
            scope, kind, name, registers, rows, enable = fields
            if scope not in ("engine", "top") or kind.split()[0] not in ("bank", "small", "free"):
                fail(f"{path}:{number}: unknown scope or kind")
            if kind.startswith("bank") and enable == "-":
                fail(f"{path}:{number}: bank {name} has no enable")
            banks.append({
                "scope": scope,
                "kind": kind.split()[0],
                "sram": "sram" in kind.split()[1:],
                "name": name,
                "registers": registers.split(),
                "rows": int(rows),
                "enable": enable,
            })
    return banks


def row_enable(expression, row):
    return re.sub(r"\{([^}]*)\}", lambda match: str(eval(match.group(1), {}, {"row": row})), expression)


def write_monitor(banks, path):
    lines = [
        "// Bank enable counters, bound into cancel_engine and bpm_top",
        "module bank_counter #(",
        "  parameter string NAME = \"\",",
        "  parameter int    ROWS = 1",
        ") (",
        "  input logic            clk,",
        "  input logic            gate,",
        "  input logic [ROWS-1:0] enable",
        ");",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        "  longint cycles, clocked, loads;",
        "  longint window_cycles, window_clocked, window_loads;",
        "  real window_start, window_end;",
        "  string path;",
        "",
        "  initial begin",
        "    cycles = 0; clocked = 0; loads = 0;",
        "    window_cycles = 0; window_clocked = 0; window_loads = 0;",
        "    if (!$value$plusargs(\"bank_counts=%s\", path)) path = \"bank_counts.txt\";",
        "    if (!$value$plusargs(\"bank_window_start_ns=%f\", window_start)) window_start = 0.0;",
        "    if (!$value$plusargs(\"bank_window_end_ns=%f\", window_end)) window_end = 0.0;",
        "  end",
        "",
        "  // Loads are counted only at edges where the gated clock runs",
        "  always @(posedge clk) begin",
        "    cycles++;",
        "    if (gate === 1'b1) begin",
        "      clocked++;",
        "      loads += $countones(enable);",
        "    end",
        "    if ($realtime >= window_start && $realtime < window_end) begin",
        "      window_cycles++;",
        "      if (gate === 1'b1) begin",
        "        window_clocked++;",
        "        window_loads += $countones(enable);",
        "      end",
        "    end",
        "  end",
        "",
        "  final begin",
        "    int file;",
        "    file = $fopen(path, \"a\");",
        "    $fwrite(file, \"%s\\t%m\\t%0d\\t%0d\\t%0d\\t%0d\\t%0d\\t%0d\\n\", NAME, cycles, clocked, loads,",
        "            window_cycles, window_clocked, window_loads);",
        "    $fclose(file);",
        "  end",
        "endmodule",
        "",
    ]
    for index, bank in enumerate(banks):
        if bank["kind"] != "bank":
            continue
        rows = [f"({row_enable(bank['enable'], row)})" for row in reversed(range(bank["rows"]))]
        target = "cancel_engine" if bank["scope"] == "engine" else "bpm_top"
        gate = "gate_enable" if bank["scope"] == "engine" else "1'b1"
        lines.append(f"bind {target} bank_counter #(.NAME(\"{bank['name']}\"), .ROWS({bank['rows']})) u_bank_{index} (")
        lines.append(f"  .clk    (clk),")
        lines.append(f"  .gate   ({gate}),")
        lines.append("  .enable ({" + ",\n            ".join(rows) + "})")
        lines.append(");")
        lines.append("")
    with open(path, "w") as file:
        file.write("\n".join(lines))


def read_flops(netlist):
    flops = []
    pattern = re.compile(r"^\s*sg13g2_s?dfrbpq?_\d+\s+\\(\S+)")
    with open(netlist) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                flops.append(match.group(1).split("$")[0])
    if not flops:
        fail(f"no registers in {netlist}")
    return flops


def split_name(flop):
    indices = re.findall(r"\[(\d+)\]", flop)
    base = re.sub(r"\[\d+\]", "", flop)
    return base, int(indices[-1]) if indices else 0


def count_flops(banks, flops):
    claimed = {}
    for index, bank in enumerate(banks):
        bank["flops"] = 0
        prefixes = [f"{engine}." for engine in ENGINES] if bank["scope"] == "engine" else [""]
        for register in bank["registers"]:
            match = re.match(r"^(.*?)(?:\[(\d+):(\d+)\])?$", register)
            name, high, low = match.group(1), match.group(2), match.group(3)
            found = 0
            for prefix in prefixes:
                for flop in flops_by_base.get(prefix + name, []):
                    bit = split_name(flop)[1]
                    if high is not None and not int(low) <= bit <= int(high):
                        continue
                    if flop in claimed:
                        fail(f"{flop} is in {banks[claimed[flop]]['name']} and {bank['name']}")
                    claimed[flop] = index
                    found += 1
            if found == 0:
                fail(f"register {register} of {bank['name']} not found in the netlist")
            bank["flops"] += found
    missing = [flop for flop in flops if flop not in claimed and not OTHER_DOMAINS.match(flop)]
    if missing:
        fail(f"{len(missing)} core_clk registers in no bank, first {missing[:5]}")
    return len(claimed)


def read_counts(banks, path):
    totals = collections.defaultdict(lambda: [0] * 6)
    instances = collections.Counter()
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            for position, value in enumerate(fields[2:8]):
                totals[fields[0]][position] += int(value)
            instances[fields[0]] += 1
    for bank in banks:
        if bank["kind"] != "bank":
            continue
        expected = 4 if bank["scope"] == "engine" else 1
        if instances[bank["name"]] != expected:
            fail(f"{bank['name']}: {instances[bank['name']]} counters reported, {expected} expected")
        cycles, clocked, loads, window_cycles, window_clocked, window_loads = totals[bank["name"]]
        rows = bank["rows"] * expected
        bank["run"] = (clocked / cycles, loads / cycles / rows)
        bank["trains"] = (window_clocked / window_cycles, window_loads / window_cycles / rows)
        bank["cycles"] = (cycles // expected, window_cycles // expected)


def liberty_cell(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"cell {cell} not in the Liberty file")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def table_value(group, kind):
    match = re.search(kind + r"\s*\((\w+)\)\s*\{(.*?)\}", group, re.S)
    if not match:
        fail(f"no {kind} table")
    body = match.group(2)
    values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", re.search(r"values\s*\((.*?)\)", body, re.S).group(1))]
    index = re.search(r"index_1\s*\(\"(.*?)\"\)", body)
    if not index:
        return values[0]
    points = [float(value) for value in index.group(1).split(",")]
    index_2 = re.search(r"index_2\s*\(\"(.*?)\"\)", body)
    width = len(index_2.group(1).split(",")) if index_2 else 1
    loads = [float(value) for value in index_2.group(1).split(",")] if index_2 else [0.0]
    column = min(range(width), key=lambda position: abs(loads[position] - GATE_LOAD))
    row = max(position for position in range(len(points) - 1) if points[position] <= CLOCK_SLEW or position == 0)
    share = (CLOCK_SLEW - points[row]) / (points[row + 1] - points[row])
    first, second = values[row * width + column], values[(row + 1) * width + column]
    return first + share * (second - first)


def pin_energy(cell_text, pin, holds):
    """Rise plus fall energy (pJ) of the clock pin, averaged over the states that holds accepts."""
    start = cell_text.find(f"pin ({pin})")
    if start < 0:
        fail(f"pin {pin} not found")
    end = cell_text.find("\n    pin (", start + 1)
    pin_text = cell_text[start:end if end > 0 else len(cell_text)]
    energies = []
    for group in re.split(r"internal_power \(\) \{", pin_text)[1:]:
        when = re.search(r"when : \"(.*?)\"", group)
        if when and not holds(when.group(1)):
            continue
        energies.append(table_value(group, "rise_power") + table_value(group, "fall_power"))
    if not energies:
        fail(f"no internal power on pin {pin}")
    return sum(energies) / len(energies)


def state_accepts(fixed):
    def holds(when):
        expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ").replace("|", " or ")
        names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
        free = sorted(names - set(fixed))
        for values in range(2 ** len(free)):
            state = dict(fixed)
            state.update({name: bool(values >> position & 1) for position, name in enumerate(free)})
            if "Q" in state and "D" in state and state["D"] != state["Q"]:
                continue
            if eval(expression, {}, state):
                return True
        return False
    return holds


def arc_energy(cell_text, pin, related):
    start = cell_text.find(f"pin ({pin})")
    end = cell_text.find("\n    pin (", start + 1)
    pin_text = cell_text[start:end if end > 0 else len(cell_text)]
    for group in re.split(r"internal_power \(\) \{", pin_text)[1:]:
        if f"related_pin : \"{related}\"" in group:
            return table_value(group, "rise_power") + table_value(group, "fall_power")
    fail(f"no internal power from {related} to {pin}")


def read_leaves(path):
    sinks = 0
    energy = 0.0
    buffers = 0
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["domain"] != "core_clk":
                continue
            buffers += 1
            sinks += int(row["registers"]) + int(row["other_sinks"])
            energy += (float(row["internal_w"]) + float(row["switching_w"])) / (CLOCK_MHZ * 1e6) * 1e12
    if sinks == 0:
        fail(f"no core_clk leaf in {path}")
    return energy / sinks, buffers, sinks


def percent(value):
    return f"{100 * value:.1f}"


def decide(bank, energy_flop, energy_gate, energy_arc):
    rows = bank["rows"] * (4 if bank["scope"] == "engine" else 1)
    per_row = bank["flops"] // rows
    bank["per_row"] = per_row
    bank["gates"] = 0
    bank["saving"] = (0.0, 0.0)
    if bank["kind"] != "bank":
        return "ungated, under 8 flops per enable" if bank["kind"] == "small" else "ungated, loads every cycle"
    gates_per_row = math.ceil(per_row / CLUSTER)
    savings = []
    for clocked, loads in (bank["trains"], bank["run"]):
        joules = bank["flops"] * energy_flop * (clocked - loads) - rows * gates_per_row * (energy_gate * clocked + energy_arc * loads)
        savings.append(joules * CLOCK_MHZ * 1e-3)
    if per_row < 8:
        return "ungated, under 8 flops per enable"
    if bank["trains"][1] > 0.5:
        return "ungated, loads in more than half of the cycles"
    if savings[0] <= 0:
        return "ungated, the gate costs more than it saves"
    bank["gates"] = rows * gates_per_row
    bank["saving"] = tuple(savings)
    if bank["sram"]:
        return "gate, with the enable registered a cycle ahead"
    return "gate"


def write_table(banks, path, totals, energies, leaves):
    energy_flop, energy_leaf, energy_gate, energy_arc = energies
    header = ["Bank", "Instances and registers", "Flops", "Enable", "Engine gate",
              "Clocked, trains (%)", "Loads, trains (%)", "Clocked, run (%)", "Loads, run (%)",
              "Gates", "Saving, trains (mW)", "Saving, run (mW)", "Decision"]
    rows = []
    for bank in banks:
        scope = "u_engine*/" if bank["scope"] == "engine" else ""
        registers = ", ".join(scope + register.replace(".", "/") for register in bank["registers"])
        flops = f"{bank['flops']}"
        if bank["rows"] > 1:
            count = bank["rows"] * (4 if bank["scope"] == "engine" else 1)
            flops += f" ({count} x {bank['per_row']})"
        enable = bank["enable"] if bank["kind"] == "bank" else ("several, each under 8 flops" if bank["kind"] == "small" else "none")
        if bank["rows"] > 1 and bank["kind"] == "bank":
            enable = re.sub(r"(\d+'d)?\{row\}", "n", enable)
            enable = re.sub(r"(\d+'d)?\{row ([%/]+) (\d+)\}", lambda match: f"(n {match.group(2)} {match.group(3)})", enable)
        gated = "yes" if bank["scope"] == "engine" and not registers.startswith("u_engine*/gate") and "free clock" not in bank["name"] else "no"
        if "run" in bank:
            activity = [percent(bank["trains"][0]), percent(bank["trains"][1]), percent(bank["run"][0]), percent(bank["run"][1])]
        else:
            activity = ["", "", "", ""]
        saving = [f"{bank['saving'][0]:.2f}", f"{bank['saving'][1]:.2f}"] if bank["gates"] else ["", ""]
        rows.append([bank["name"], registers, flops, f"``{enable}``" if bank["kind"] == "bank" else enable, gated,
                     *activity, str(bank["gates"]) if bank["gates"] else "", *saving, bank["decision"]])
    gated = [bank for bank in banks if bank["gates"]]
    lines = [
        ".. Generated by make bank-activity from the workload run, edit the bank list and rerun instead",
        "",
        "Register bank activity",
        "======================",
        "",
        "This table is generated by ``make bank-activity`` from the workload run (the testbench run",
        "``test=workload`` with the ring at 10 MHz). The trains are the window from 1,093.5 us to",
        "1,227.5 us, and the run is the whole simulation. A bank is a set of flops that hold their",
        "value unless one load enable is asserted. A bank repeated by address (a row of a store) is",
        "one line, with its count and width, and its load fraction is that of one row. Clocked is the",
        "share of core_clk cycles in which the flops get a clock edge today, which is the engine's",
        "gate enable inside an engine and every cycle elsewhere. Loads is the share of cycles in",
        "which the bank enable is asserted at a clocked edge.",
        "",
        "We gate a bank when it has at least 8 flops on one enable and loads in at most half of the",
        "cycles of the trains. Each gate takes a cluster of up to 20 flops of one row, so a row of",
        "24 flops gets two. A gate saves, in every cycle where its flops are clocked but do not load,",
        "the clock-pin energy of a holding flop and the flop's share of the leaf clock tree. It costs",
        "its own clock-pin energy in every cycle its input clock runs and the energy of its output",
        "arc in every cycle it is enabled. The enable multiplexer of each gated flop is removed.",
        "",
        ".. table:: Energies per cycle (typical corner, 1.20 V, 25 C)",
        "",
        "   ==========================================================  =========",
        "   Item                                                        Energy",
        "   ==========================================================  =========",
        f"   clock pin of sg13g2_sdfrbpq_1 holding (D equal to Q)        {energy_flop:.4f} pJ",
        f"   leaf clock tree, per sink                                   {energy_leaf:.4f} pJ",
        f"   clock pin of sg13g2_slgcp_1                                 {energy_gate:.4f} pJ",
        f"   sg13g2_slgcp_1 CLK to GCLK, when enabled                    {energy_arc:.4f} pJ",
        "   ==========================================================  =========",
        "",
        f"The leaf energy comes from the routed layout of release 1.2 with its extracted parasitics.",
        f"The {leaves[0]} leaf buffers of core_clk drive {leaves[1]} clock pins. For each buffer the",
        "timer gives its internal power and the switching power of its output net, which is the net",
        "capacitance, sink pins included, times V squared at two transitions per cycle. Their sum",
        "over all leaves, divided by the sinks and the clock frequency, is the leaf energy per sink.",
        "The flop and gate figures are the Liberty clock-pin tables at a 0.1 ns slew, averaged over",
        "the functional states (scan enable low, reset released, and D equal to Q for the flop).",
        "The power of the multiplexers is neglected, since their inputs switch only when the data",
        "changes.",
        "",
        ".. list-table:: Register banks of the core_clk domain",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        lines.append("   * - " + (row[0] or " "))
        for cell in row[1:]:
            lines.append("     - " + (cell or " "))
    trains = sum(bank["saving"][0] for bank in gated)
    run = sum(bank["saving"][1] for bank in gated)
    flops = sum(bank["flops"] for bank in gated)
    gates = sum(bank["gates"] for bank in gated)
    goal = totals["baseline"] - trains
    lines += [
        "",
        "Totals",
        "------",
        "",
        ".. table:: Gated banks and expected saving",
        "",
        "   ========================================  ==========",
        "   Item                                      Value",
        "   ========================================  ==========",
        f"   core_clk registers in the table           {totals['flops']}",
        f"   gated banks (lines of the table)          {len(gated)}",
        f"   flops behind the new gates                {flops}",
        f"   new clock gates                           {gates}",
        f"   enable multiplexers removed               {flops}",
        f"   multiplexer area removed                  {flops * MUX_AREA / 1000:.1f} k um2",
        f"   saving over the trains                    {trains:.1f} mW",
        f"   saving over the whole run                 {run:.1f} mW",
        f"   release 1.2 over the trains               {totals['baseline']:.1f} mW",
        f"   expected release 2.0 over the trains      {goal:.1f} mW",
        "   ========================================  ==========",
        "",
        f"The proposed power goal of release 2.0 over the trains is {math.ceil(goal / 5) * 5:.0f} mW,",
        f"the expected {goal:.1f} mW rounded up to the next 5 mW. Over the whole run the saving is",
        f"{run:.1f} mW of the 67.0 mW of release 1.2.",
        "",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return trains, run, flops, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["monitor", "table"])
    parser.add_argument("--banks", required=True)
    parser.add_argument("--monitor")
    parser.add_argument("--netlist")
    parser.add_argument("--counts")
    parser.add_argument("--log")
    parser.add_argument("--leaves")
    parser.add_argument("--liberty")
    parser.add_argument("--baseline", type=float, default=258.2)
    parser.add_argument("--rst")
    arguments = parser.parse_args()
    banks = read_banks(arguments.banks)

    if arguments.step == "monitor":
        write_monitor(banks, arguments.monitor)
        return

    with open(arguments.log) as file:
        lines = file.read().splitlines()
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"{arguments.log} does not end with BENCH PASS")

    global flops_by_base
    flops = read_flops(arguments.netlist)
    flops_by_base = collections.defaultdict(list)
    for flop in flops:
        flops_by_base[split_name(flop)[0]].append(flop)
    counted = count_flops(banks, flops)
    read_counts(banks, arguments.counts)

    with open(arguments.liberty) as file:
        liberty = file.read()
    flop_cell = liberty_cell(liberty, "sg13g2_sdfrbpq_1")
    gate_cell = liberty_cell(liberty, "sg13g2_slgcp_1")
    energy_pin = pin_energy(flop_cell, "CLK", state_accepts({"RESET_B": True, "SCE": False}))
    energy_leaf, buffers, sinks = read_leaves(arguments.leaves)
    energy_gate = pin_energy(gate_cell, "CLK", state_accepts({"SCE": False}))
    energy_arc = arc_energy(gate_cell, "GCLK", "CLK")
    energy_flop = energy_pin + energy_leaf

    for bank in banks:
        bank["decision"] = decide(bank, energy_flop, energy_gate, energy_arc)
    totals = {"flops": counted, "baseline": arguments.baseline}
    trains, run, gated_flops, gates = write_table(banks, arguments.rst, totals,
                                                  (energy_pin, energy_leaf, energy_gate, energy_arc), (buffers, sinks))
    print(f"bank_activity: {counted} core_clk registers, flop {energy_pin:.4f} pJ, leaf {energy_leaf:.4f} pJ, "
          f"gate {energy_gate:.4f} pJ, arc {energy_arc:.4f} pJ")
    print(f"bank_activity: {gates} gates over {gated_flops} flops, saving {trains:.1f} mW over the trains, "
          f"{run:.1f} mW over the run, wrote {arguments.rst}")


if __name__ == "__main__":
    main()
