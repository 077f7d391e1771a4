#!/usr/bin/env python3
"""Capture testbench for the flat netlist of bpm_top: gated registers must hold while their enable is low."""

import argparse
import random
import re
import sys
from pathlib import Path

from gate_test_enable import CAPTURE_GATES, clock_gates, gate_kind
from scan_flush import (CHAINS, CYCLE, DRIVE_NS, FLOP_MASTERS, HALF, LOCKUP_MASTERS, PERIOD_NS, STEP_NS,
                        Netlist, check_chains, next_edge, read_chains, scan_in_bit, sv_name)

CAPTURES = 2
LOAD_CHECK_NS = 5
SAMPLE_BEFORE_NS = 1
SAMPLE_AFTER_NS = 5


def fail(message):
    sys.exit(f"capture_hold: {message}")


# Registers behind a gate, through buffers and inverters
def gate_registers(netlist, loads, gate):
    registers = []
    pending = [netlist.cells[gate][1]["GCLK"]]
    while pending:
        net = pending.pop()
        for cell, pin in loads.get(net, []):
            master, connections = netlist.cells[cell]
            if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                pending.append(connections.get("X") or connections.get("Y"))
            elif pin == "CLK" and re.match(r"sg13g2_s?dfr", master):
                registers.append(cell)
    return sorted(set(registers))


def load_map(netlist):
    loads = {}
    for cell, (master, connections) in netlist.cells.items():
        for pin, net in connections.items():
            if net and (cell, pin) != netlist.drivers.get(net):
                loads.setdefault(net, []).append((cell, pin))
    return loads


# Load times
# The scan flush's model of a chain gives the edge, in steps from the first
# rising edge, at which each flop takes the bit driven in cycle 0. A flop
# keeps the bit whose edge is the last shift edge of its own phase.
def load_times(netlist, cells):
    time = DRIVE_NS // STEP_NS
    times = {}
    for cell in cells:
        master = netlist.cells[cell][0]
        phase = netlist.shift_clock_phase(cell) * HALF
        if master.startswith(FLOP_MASTERS):
            time = next_edge(time, phase)
            times[cell] = (time, phase)
        elif master.startswith(LOCKUP_MASTERS):
            opening = phase + HALF
            if (time - opening) % CYCLE >= HALF:
                time = next_edge(time, opening)
        else:
            fail(f"{cell} ({master}) is neither a scan flop nor a lockup latch")
    return times


def loaded_cycle(time, phase, shift):
    last_edge = shift * CYCLE if phase == 0 else (shift - 1) * CYCLE + HALF
    return (last_edge - time) // CYCLE


def enable_register(netlist, gate):
    """Scan flop that drives a gate's enable behind buffers and inverters, with the Q that shuts the gate."""
    net = netlist.cells[gate][1]["GATE"]
    inversions = 0
    while net in netlist.drivers:
        cell, pin = netlist.drivers[net]
        master, connections = netlist.cells[cell]
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = connections["A"]
        elif master.startswith("sg13g2_inv_"):
            inversions += 1
            net = connections["A"]
        elif master.startswith(FLOP_MASTERS) and pin in ("Q", "Q_N"):
            return cell, (inversions + (pin == "Q_N")) % 2
        else:
            return None, 0
    return None, 0


def vector(names):
    return "{" + ", ".join(f"dut.{sv_name(name)}.Q" for name in names) + "}"


def write_bench(path, top, chains, shift, stimulus, gates, checked, expected):
    scan_in = [scan_in_bit(chains[index]["in"]) for index in range(CHAINS)]
    words = [f"{CHAINS}'h{row:0{CHAINS // 4}x}" for row in stimulus]
    stimulus_rows = ",\n    ".join(", ".join(words[start:start + 8]) for start in range(0, len(words), 8))
    expected_bits = "".join(str(bit) for bit in reversed(expected)) or "0"

    declarations = []
    sample = []
    judge = []
    report = []
    for index, (gate, kind, registers) in enumerate(gates):
        width = len(registers)
        declarations.append(
            f"  wire [{width - 1}:0] sinks_{index} = {vector(reversed(registers))};\n"
            f"  logic [{width - 1}:0] before_{index};\n"
            f"  logic enable_{index};")
        sample.append(f"      enable_{index} = dut.{sv_name(gate)}.GATE;\n"
                      f"      before_{index} = sinks_{index};")
        judge.append(
            f"      if (enable_{index} === 1'b0) begin\n"
            f"        judged[{index}]++;\n"
            f"        for (int bit_index = 0; bit_index < {width}; bit_index++)\n"
            f"          changed[{index}] += (sinks_{index}[bit_index] !== before_{index}[bit_index]);\n"
            f"      end else begin\n"
            f"        open[{index}]++;\n"
            f"      end")
        report.append(
            f"    $display(\"{gate:<40} {kind:<7} {width:9d} %7d %6d %8d  %s\", judged[{index}], open[{index}],\n"
            f"      changed[{index}], verdict({index}));")

    bench = f"""`timescale 1ns/1ps

module capture_hold_tb;
  localparam int CHAINS = {CHAINS};
  localparam int SHIFT = {shift};
  localparam int CAPTURES = {CAPTURES};
  localparam int GATES = {len(gates)};
  localparam int CHECKED = {len(checked)};
  localparam int SCAN_IN [CHAINS] = '{{{", ".join(map(str, scan_in))}}};
  localparam logic [CHAINS-1:0] STIMULUS [SHIFT] = '{{
    {stimulus_rows}
  }};
  localparam logic [CHECKED-1:0] EXPECTED = {len(checked)}'b{expected_bits};

  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [23:0] scan_in = '0;
  wire [15:0] out_data;
  wire out_clk;
  wire out_valid;
  wire ring_out;

  {top} dut (
    .adca_clk(1'b0), .adcb_clk(1'b0), .core_clk(core_clk), .ring_clk(1'b0),
    .adca_data(scan_in[11:0]), .adcb_data(scan_in[23:12]),
    .rst_n(1'b1), .trig(1'b0), .ring_in(1'b0), .ring_frame(1'b0),
    .test_mode(1'b1), .scan_en(scan_en),
    .out_clk(out_clk), .out_valid(out_valid), .out_data(out_data), .ring_out(ring_out)
  );

  always #({PERIOD_NS // 2}) core_clk = ~core_clk;

  // Loaded registers
  wire [CHECKED-1:0] loaded = {vector(reversed(checked))};

  // Registers behind each gate
{chr(10).join(declarations)}

  int judged [GATES];
  int open [GATES];
  int changed [GATES];
  int load_errors;

  function automatic string verdict(int index);
    if (changed[index] > 0)
      return "FAIL";
    return judged[index] > 0 ? "PASS" : "not judged";
  endfunction

  initial begin
    automatic int failed = 0;
    automatic int seen = 0;

    // Shift
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      @(posedge core_clk);
      #{DRIVE_NS};
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[SCAN_IN[chain]] = STIMULUS[cycle][chain];
    end
    @(posedge core_clk);
    #{LOAD_CHECK_NS};
    for (int bit_index = 0; bit_index < CHECKED; bit_index++)
      load_errors += (loaded[bit_index] !== EXPECTED[bit_index]);
    #{DRIVE_NS - LOAD_CHECK_NS};
    scan_en = 1'b0;

    // Capture
    for (int capture = 0; capture < CAPTURES; capture++) begin
      @(negedge core_clk);
      #{PERIOD_NS // 2 - SAMPLE_BEFORE_NS};
{chr(10).join(sample)}
      @(posedge core_clk);
      #{SAMPLE_AFTER_NS};
{chr(10).join(judge)}
    end

    // Results by gate
    $display("%0d of %0d loaded registers differ from the bits shifted in", load_errors, CHECKED);
    $display("{'gate':<40} {'kind':<7} registers  judged   open  changed  result");
{chr(10).join(report)}
    for (int index = 0; index < GATES; index++) begin
      failed += changed[index] > 0;
      seen += judged[index] > 0;
    end
    if (seen == 0)
      $display("FAIL no gate had its enable low on a capture edge");
    if (failed || load_errors || seen == 0) begin
      $error("%0d gates let their registers change with the enable low", failed);
      $display("CAPTURE HOLD FAIL");
    end else begin
      $display("CAPTURE HOLD PASS");
    end
    $finish;
  end
endmodule
"""
    Path(path).write_text(bench)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching")
    parser.add_argument("--out", required=True, help="folder for the testbench")
    parser.add_argument("--capture", default=CAPTURE_GATES,
                        help="gates that run in capture and are not judged (regular expression)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    check_chains(netlist, chains)
    loads = load_map(netlist)

    # Gates and their registers
    gates = []
    for gate in clock_gates(netlist):
        kind = gate_kind(gate, args.capture)
        if kind in ("out_clk", "engine"):
            continue
        registers = gate_registers(netlist, loads, gate)
        if not registers:
            fail(f"no register behind {gate}")
        gates.append((gate, kind, registers))
    if not gates:
        fail(f"no clock gate outside {args.capture} in {args.netlist}")

    # Bit of each scan flop
    times = {}
    position = {}
    for index in range(CHAINS):
        for cell, entry in load_times(netlist, chains[index]["cells"]).items():
            times[cell] = entry
            position[cell] = index
    shift = max((time - phase) // CYCLE + (phase > 0) for time, phase in times.values())
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(CHAINS) for _ in range(shift)]

    # Enable flops are loaded with the value that shuts their gate on the first capture edge.
    shut = 0
    for gate, _, _ in gates:
        register, value = enable_register(netlist, gate)
        if register in times:
            time, phase = times[register]
            cycle = loaded_cycle(time, phase, shift)
            chain = position[register]
            stimulus[cycle] = stimulus[cycle] & ~(1 << chain) | (value << chain)
            shut += 1

    checked = sorted({register for _, _, registers in gates for register in registers if register in times})
    expected = []
    for register in checked:
        time, phase = times[register]
        cycle = loaded_cycle(time, phase, shift)
        if not 0 <= cycle < shift:
            fail(f"{register} would hold bit {cycle} of {shift}")
        expected.append((stimulus[cycle] >> position[register]) & 1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_bench(out / "capture_hold_tb.sv", netlist.top, chains, shift, stimulus, gates, checked, expected)

    print(f"capture_hold: {len(gates)} gates judged, {shift} shift cycles, {CAPTURES} capture edges")
    for gate, kind, registers in gates:
        print(f"capture_hold: {gate} ({kind}) clocks {len(registers)} registers")
    print(f"capture_hold: {len(checked)} of their registers are on chains, {shut} enables loaded shut")


if __name__ == "__main__":
    main()
