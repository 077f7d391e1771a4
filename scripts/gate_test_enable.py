#!/usr/bin/env python3
"""Test-enable sources of the clock gates in the flat netlist of bpm_top."""

import argparse
import re
import sys

from scan_flush import OUTPUT_PINS, Netlist

CAPTURE_GATES = r"u_clock_reset\.u_out_clk_gate\.|u_engine\d+\.u_clock_gate\."
ENGINE_GATES = r"u_engine\d+\.u_clock_gate\."
SEQUENTIAL_PINS = {"CLK", "GATE_N", "GCLK"}


def fail(message):
    sys.exit(f"gate_test_enable: {message}")


def clock_gates(netlist):
    """Latch clock gates of the kit, and cells with a gated clock output named as clock gates."""
    return sorted(name for name, (master, connections) in netlist.cells.items()
                  if master.startswith("sg13g2_slgcp_") or ("clock_gate" in name and "GCLK" in connections))


def gate_kind(name, capture):
    """out_clk and engine gates run in capture; every other gate is a bank gate."""
    if re.match(ENGINE_GATES, name):
        return "engine"
    if re.match(capture, name):
        return "out_clk"
    return "bank"


def cone(netlist, net):
    """Top ports, registers and constants that a net depends on through logic."""
    ports, registers, constants = set(), set(), set()
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.drivers:
            ports.add(net)
            continue
        cell, _ = netlist.drivers[net]
        master, connections = netlist.cells[cell]
        port = netlist.pad_port(cell)
        if port is not None:
            ports.add(port)
        elif master.startswith("sg13g2_tie"):
            constants.add(master)
        elif SEQUENTIAL_PINS & connections.keys():
            registers.add(cell)
        else:
            pending.extend(value for pin, value in connections.items() if pin not in OUTPUT_PINS and value)
    return ports, registers, constants


def describe(netlist, net):
    driver, inversions = netlist.source(net)
    parity = " inverted" if inversions % 2 else ""
    if driver is None:
        return f"port {net}{parity}"
    port = netlist.pad_port(driver)
    if port is not None:
        return f"port {port}{parity}"
    master = netlist.cells[driver][0]
    return f"{master} {driver}{parity}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--capture", default=CAPTURE_GATES,
                        help="gates that must run in capture and so keep test_mode (regular expression)")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    gates = clock_gates(netlist)
    if not gates:
        fail(f"no clock gate in {args.netlist}")

    failures = 0
    captures = 0
    print(f"{'gate':<40} {'kind':<8} {'test enable source':<52} cone")
    for gate in gates:
        master, connections = netlist.cells[gate]
        kind = gate_kind(gate, args.capture)
        net = connections.get("SCE")
        if not net:
            print(f"FAIL {gate} has no test enable")
            failures += 1
            continue
        ports, registers, constants = cone(netlist, net)
        terms = sorted(ports) + [f"{len(registers)} registers"] * bool(registers) + sorted(constants)
        print(f"{gate:<40} {kind:<8} {describe(netlist, net):<52} {', '.join(terms) or 'nothing'}")
        if kind in ("out_clk", "engine"):
            captures += 1
            if "test_mode" not in ports:
                print(f"FAIL {gate} must run in capture, but test_mode is not in its test-enable cone")
                failures += 1
            if kind == "engine" and "scan_en" not in ports:
                print(f"FAIL {gate} does not see scan_en, so it is shut in shift")
                failures += 1
            continue
        if "test_mode" in ports:
            print(f"FAIL {gate} has test_mode in its test-enable cone, so it runs in capture")
            failures += 1
        if "scan_en" not in ports:
            print(f"FAIL {gate} does not see scan_en, so it is shut in shift")
            failures += 1
    if captures != 5:
        print(f"FAIL {captures} gates match the out_clk and engine gates {args.capture}, expected 5")
        failures += 1

    print(f"{len(gates)} clock gates, {failures} failures")
    print("GATE TEST ENABLE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
