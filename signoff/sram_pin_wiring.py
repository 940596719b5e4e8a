#!/usr/bin/env python3
# ==============================================================================
# sram_pin_wiring.py : capacitance of the SRAM's read data nets in its layout
# ==============================================================================
#
# usage: sram_pin_wiring.py NETLIST
#
# Sums, for every read data pin, the extracted capacitance of the macro's own
# net behind that pin (to the supplies, the substrate and coupled nets) in a
# flat netlist written by sram_extract.tcl. The netlist's transistors carry
# their own junction and gate capacitance; this is the wiring's. Fails on an
# unreadable value, on a pin with no capacitance, or on a missing netlist.

import re
import sys

PORTS = (0, 1)
BITS = 32
UNITS = {"a": 1e-3, "f": 1.0, "p": 1e3, "n": 1e6, "u": 1e9}


def fail(message):
    print(f"FAIL sram pin wiring: {message}")
    sys.exit(1)


def femtofarads(text):
    match = re.fullmatch(r"([-+]?[\d.]+(?:[eE][-+]?\d+)?)([afpnu]?)", text.lower())
    if not match:
        fail(f"unreadable capacitance {text}")
    value = float(match.group(1))
    return value * UNITS[match.group(2)] if match.group(2) else value * 1e15


def main():
    if len(sys.argv) != 2:
        fail("usage: sram_pin_wiring.py NETLIST")
    pins = {f"dout{port}[{bit}]": 0.0 for port in PORTS for bit in range(BITS)}
    capacitors = 0
    try:
        handle = open(sys.argv[1])
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            if not line[:1] in "Cc":
                continue
            tokens = line.split()
            if len(tokens) < 4:
                fail(f"unreadable capacitor: {line.strip()}")
            capacitors += 1
            value = femtofarads(tokens[3])
            for node in tokens[1:3]:
                if node in pins:
                    pins[node] += value
    if capacitors == 0:
        fail(f"no capacitors in {sys.argv[1]}")
    empty = [pin for pin, value in pins.items() if value <= 0.0]
    if empty:
        fail(f"{len(empty)} read data pins carry no capacitance (first {empty[0]})")
    print(f"{capacitors} capacitors in {sys.argv[1]}")
    print("port  least fF  pin          most fF  pin          median fF")
    for port in PORTS:
        values = sorted((pins[f"dout{port}[{bit}]"], f"dout{port}[{bit}]") for bit in range(BITS))
        median = (values[BITS // 2 - 1][0] + values[BITS // 2][0]) / 2
        print(f"{port:>4}  {values[0][0]:8.2f}  {values[0][1]:<11}  {values[-1][0]:7.2f}  "
              f"{values[-1][1]:<11}  {median:9.2f}")


if __name__ == "__main__":
    main()
