#!/usr/bin/env python3
"""Scan flush testbench for the flat netlist of bpm_top in shift mode."""

import argparse
import re
import sys
from pathlib import Path

PERIOD_NS = 40
DRIVE_NS = 10
SAMPLE_NS = 24
CHAINS = 16
RANDOM_BEFORE = 200
RANDOM_AFTER = 200
FULL_MARGIN = 8

LOCKUP_MASTERS = ("sg13g2_dllrq_",)
FLOP_MASTERS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"}


def fail(message):
    sys.exit(f"scan_flush: {message}")


# Netlist

def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    header = re.search(r"^module\s+(\w+)\s*\(.*?\);", text, re.S | re.M)
    if header is None:
        fail(f"{path} holds no module")
    top = header.group(1)
    body = text[header.end():text.index("endmodule", header.end())]
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    cells = {}
    drivers = {}
    for match in instance_pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        name = bare(name)
        connections = {pin: bare(net) for pin, net in pin_pattern.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return top, cells, drivers


class Netlist:
    def __init__(self, path):
        self.top, self.cells, self.drivers = read_netlist(path)

    def source(self, net):
        """Driving cell of a net behind buffers, as (cell, inversions), or (None, 0) for a port."""
        inversions = 0
        while net in self.drivers:
            name, _ = self.drivers[net]
            master, connections = self.cells[name]
            if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
                net = connections["A"]
            elif master.startswith("sg13g2_inv_"):
                inversions += 1
                net = connections["A"]
            else:
                return name, inversions
        return None, inversions

    def pad_port(self, cell):
        master, connections = self.cells[cell]
        if not master.startswith("sg13g2_IOPadIn"):
            return None
        return connections["pad"]

    def shift_clock_phase(self, cell):
        """0 where the cell's clock follows the core_clk pad in shift mode, 1 where it is inverted."""
        master, connections = self.cells[cell]
        net = connections.get("CLK") or connections.get("GATE_N")
        phase = 0
        while True:
            driver, inversions = self.source(net)
            phase ^= inversions & 1
            if driver is None:
                fail(f"the clock of {cell} comes from a port without a pad")
            driver_master, driver_pins = self.cells[driver]
            port = self.pad_port(driver)
            if port is not None:
                if port != "core_clk":
                    fail(f"{cell} is clocked from {port}, not core_clk, in shift mode")
                return phase
            if driver_master.startswith("sg13g2_mux2_"):
                select, _ = self.source(driver_pins["S"])
                if select is None or self.pad_port(select) != "test_mode":
                    fail(f"clock mux {driver} above {cell} is not selected by test_mode")
                net = driver_pins["A1"]
            elif driver_master.startswith("sg13g2_slgcp_"):
                net = driver_pins["CLK"]
            else:
                fail(f"the clock of {cell} passes {driver} ({driver_master}), which shift mode does not expect")

    def reset_roots(self, cells):
        """Nets behind buffers and inverters that drive the reset pins of the given cells, with the
        level that keeps those cells out of reset."""
        roots = {}
        for cell in cells:
            net = self.cells[cell][1].get("RESET_B")
            if not net:
                continue
            driver, inversions = self.source(net)
            if driver is None:
                fail(f"the reset of {cell} comes from a port without a pad")
            master, connections = self.cells[driver]
            if master.startswith("sg13g2_tie"):
                continue
            output = next(pin for pin in connections if pin in OUTPUT_PINS)
            roots[connections[output]] = 1 - inversions % 2
        return sorted(roots.items())


# Chain report

def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) in (\S+) out (\S+) flops (\d+) lockups (\d+)", line)
        if header:
            index = int(header.group(1))
            if index in chains:
                fail(f"chain {index} appears twice in {path}")
            current = {
                "in": header.group(2), "out": header.group(3),
                "flops": int(header.group(4)), "lockups": int(header.group(5)), "cells": [],
            }
            chains[index] = current
        elif line.strip():
            if current is None:
                fail(f"{path} lists cells before the first chain")
            current["cells"].append(line.strip().replace("\\", ""))
    return chains


def port_bit(port, bus):
    match = re.fullmatch(rf"{bus}\[(\d+)\]", port)
    return int(match.group(1)) if match else None


def scan_in_bit(port):
    for bus, offset in (("adca_data", 0), ("adcb_data", 12)):
        bit = port_bit(port, bus)
        if bit is not None:
            return offset + bit
    fail(f"scan input {port} is not an ADC data pin")


# Expected delay
# A bit is followed along the chain in steps of 2 ns from the rising edge
# after which it is driven. A flop takes it at the first edge of its own
# phase after it arrives. A lockup latch passes it while the latch's gate
# clock is low, and a bit that arrives while the latch is shut waits for
# it to open. The flop after a latch never takes the bit on the very edge
# at which the latch opens, since that is the hold margin the latch is
# there for. In effect every flop counts one cycle, and a run of
# falling-edge flops between two lockup latches counts one cycle more,
# because each of those latches holds the bit for half a cycle.

STEP_NS = 2
CYCLE = PERIOD_NS // STEP_NS
HALF = CYCLE // 2


def next_edge(time, offset):
    return time + 1 + (offset - time - 1) % CYCLE


def chain_delay(netlist, cells):
    time = DRIVE_NS // STEP_NS
    for cell in cells:
        master = netlist.cells[cell][0]
        phase = netlist.shift_clock_phase(cell) * HALF
        if master.startswith(FLOP_MASTERS):
            time = next_edge(time, phase)
        elif master.startswith(LOCKUP_MASTERS):
            opening = phase + HALF
            if (time - opening) % CYCLE >= HALF:
                time = next_edge(time, opening)
        else:
            fail(f"{cell} ({master}) is neither a scan flop nor a lockup latch")
    sample = SAMPLE_NS // STEP_NS
    return (time - sample) // CYCLE + 1


def check_chains(netlist, chains):
    missing = [index for index in range(CHAINS) if index not in chains]
    if missing:
        fail(f"no chain {', '.join(map(str, missing))} in the report")
    extra = [index for index in chains if index >= CHAINS]
    if extra:
        fail(f"the report has chains beyond {CHAINS - 1}: {extra}")
    seen_in = {}
    seen_out = {}
    for index in range(CHAINS):
        chain = chains[index]
        for port, seen in ((chain["in"], seen_in), (chain["out"], seen_out)):
            if port in seen:
                fail(f"chains {seen[port]} and {index} share {port}")
            seen[port] = index
        if port_bit(chain["out"], "out_data") is None:
            fail(f"chain {index} ends on {chain['out']}, not on out_data")
        unknown = [cell for cell in chain["cells"] if cell not in netlist.cells]
        if unknown:
            fail(f"chain {index}: {len(unknown)} cells of the report are not in the netlist, such as {unknown[0]}")
        lockups = sum(netlist.cells[cell][0].startswith(LOCKUP_MASTERS) for cell in chain["cells"])
        flops = len(chain["cells"]) - lockups
        if (flops, lockups) != (chain["flops"], chain["lockups"]):
            fail(f"chain {index} lists {flops} flops and {lockups} lockups, "
                 f"its header {chain['flops']} and {chain['lockups']}")


# Testbench

def sv_name(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def write_bench(path, top, chains, delays, watched, resets, seed):
    longest = max(delays)
    ones_first = RANDOM_BEFORE
    ones_last = ones_first + longest + FULL_MARGIN - 1
    full_cycle = ones_first + longest + FULL_MARGIN // 2
    cycles = ones_last + 1 + longest + RANDOM_AFTER

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    scan_in = [scan_in_bit(chains[index]["in"]) for index in range(CHAINS)]
    scan_out = [port_bit(chains[index]["out"], "out_data") for index in range(CHAINS)]
    watch_lines = "\n".join(
        f"    if (dut.{sv_name(cell)}.Q !== 1'b1) begin\n"
        f"      $display(\"FAIL {cell} is %b with every chain full of ones\", dut.{sv_name(cell)}.Q);\n"
        f"      watch_failures++;\n"
        f"    end" for cell in watched)
    reset_lines = "\n".join(
        f"    if (dut.{sv_name(net)} !== 1'b{level}) begin\n"
        f"      if (reset_failures < 10)\n"
        f"        $display(\"FAIL reset net {net} is %b in cycle %0d\", dut.{sv_name(net)}, cycle);\n"
        f"      reset_failures++;\n"
        f"    end" for net, level in resets)

    bench = f"""`timescale 1ns/1ps

module scan_flush_tb;
  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int ONES_FIRST = {ones_first};
  localparam int ONES_LAST = {ones_last};
  localparam int FULL_CYCLE = {full_cycle};
  localparam int SEARCH = 32;
  localparam int DELAY [CHAINS] = {table(delays)};
  localparam int SCAN_IN [CHAINS] = {table(scan_in)};
  localparam int SCAN_OUT [CHAINS] = {table(scan_out)};

  logic core_clk = 1'b0;
  logic [23:0] scan_in = '0;
  wire [15:0] out_data;
  wire out_clk;
  wire out_valid;
  wire ring_out;

  {top} dut (
    .adca_clk(1'b0), .adcb_clk(1'b0), .core_clk(core_clk), .ring_clk(1'b0),
    .adca_data(scan_in[11:0]), .adcb_data(scan_in[23:12]),
    .rst_n(1'b1), .trig(1'b0), .ring_in(1'b0), .ring_frame(1'b0),
    .test_mode(1'b1), .scan_en(1'b1),
    .out_clk(out_clk), .out_valid(out_valid), .out_data(out_data), .ring_out(ring_out)
  );

  always #({PERIOD_NS // 2}) core_clk = ~core_clk;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int watch_failures;
  int reset_failures;

  // Random bits around a stretch of ones that fills every chain
  initial begin
    process::self().srandom({seed});
    for (int cycle = 0; cycle < CYCLES; cycle++)
      stimulus[cycle] = (cycle >= ONES_FIRST && cycle <= ONES_LAST) ? '1 : CHAINS'($urandom);
  end

  function automatic int best_delay(int chain);
    int best = -1;
    int best_errors = CYCLES;
    for (int delay = DELAY[chain] - SEARCH; delay <= DELAY[chain] + SEARCH; delay++) begin
      int errors = 0;
      if (delay < 0)
        continue;
      for (int cycle = DELAY[chain] + SEARCH; cycle < CYCLES; cycle++)
        errors += (seen[cycle][chain] !== stimulus[cycle - delay][chain]);
      if (errors < best_errors) begin
        best = delay;
        best_errors = errors;
      end
    end
    return best_errors == 0 ? best : -1;
  endfunction

  task automatic check_watched();
{watch_lines}
  endtask

  task automatic check_resets(int cycle);
{reset_lines}
  endtask

  initial begin
    automatic int failed = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge core_clk);
      #{DRIVE_NS};
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[SCAN_IN[chain]] = stimulus[cycle][chain];

      #{SAMPLE_NS - DRIVE_NS};
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[cycle][chain] = out_data[SCAN_OUT[chain]];
        if (cycle < DELAY[chain])
          continue;
        if ($isunknown(seen[cycle][chain]))
          unknowns[chain]++;
        else if (seen[cycle][chain] !== stimulus[cycle - DELAY[chain]][chain])
          mismatches[chain]++;
      end
      check_resets(cycle);
      if (cycle == FULL_CYCLE)
        check_watched();
    end

    // Results by chain
    $display("chain  in  out  delay  checked  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit passed = mismatches[chain] == 0 && unknowns[chain] == 0;
      $display("%5d  %2d  %3d  %5d  %7d  %10d  %7d  %s", chain, SCAN_IN[chain], SCAN_OUT[chain],
        DELAY[chain], CYCLES - DELAY[chain], mismatches[chain], unknowns[chain], passed ? "PASS" : "FAIL");
      if (!passed) begin
        automatic int found = best_delay(chain);
        failed++;
        if (found >= 0)
          $display("       out_data[%0d] repeats its input exactly with a delay of %0d", SCAN_OUT[chain], found);
        else
          $display("       out_data[%0d] matches its input at no delay within %0d of %0d", SCAN_OUT[chain], SEARCH, DELAY[chain]);
      end
    end
    $display("%0d of {len(watched)} watched flops at 1 in cycle %0d, %0d failing reset net samples in {len(resets)} nets",
      {len(watched)} - watch_failures, FULL_CYCLE, reset_failures);

    if (failed || watch_failures || reset_failures) begin
      $error("%0d chains failed", failed);
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end
endmodule
"""
    Path(path).write_text(bench)
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching")
    parser.add_argument("--out", required=True, help="folder for the testbench")
    parser.add_argument("--watch", default=r"u_regs\.soft_reset\[\d+\]",
                        help="flops that must read 1 once every chain is full of ones (regular expression)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    check_chains(netlist, chains)

    delays = [chain_delay(netlist, chains[index]["cells"]) for index in range(CHAINS)]
    all_cells = [cell for index in range(CHAINS) for cell in chains[index]["cells"]]
    watched = [cell for cell in all_cells if re.match(args.watch, cell)]
    if not watched:
        fail(f"no scan flop matches {args.watch}")
    resets = netlist.reset_roots(all_cells)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cycles = write_bench(out / "scan_flush_tb.sv", netlist.top, chains, delays, watched, resets, args.seed)

    print(f"scan_flush: {len(all_cells)} cells on {CHAINS} chains, {cycles} shift cycles")
    for index in range(CHAINS):
        chain = chains[index]
        print(f"scan_flush: chain {index:2d} {chain['in']:>13} -> {chain['out']:<12} "
              f"{chain['flops']} flops, {chain['lockups']} lockups, delay {delays[index]}")
    print(f"scan_flush: watching {len(watched)} flops and {len(resets)} reset nets")


if __name__ == "__main__":
    main()
