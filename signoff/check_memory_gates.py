#!/usr/bin/env python3
# ==============================================================================
# check_memory_gates.py : gate area behind each input of the SRAM macro
# ==============================================================================
#
# The kit's abstract of the SRAM macro gives its inputs no gate area, so the
# layout's copy of it assumes one for antenna repair and the antenna check.
# This script reads the kit's transistor netlist of the macro, flattens it,
# and sums for each input pin the gate area (W x L x m) of the transistors
# whose gate lies on that pin's net inside the macro. It fails when an input
# has less gate area than the abstract assumes, since the antenna check would
# then be too lenient there, and on anything that it cannot read.
#
# usage: check_memory_gates.py NETLIST SUBCKT ASSUMED_UM2 REPORT

import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL memory gates: {message}")
    sys.exit(1)


def read_netlist(path):
    """Subcircuits by name: (ports, pin directions, instance lines)."""
    lines = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    subckts = {}
    current = None
    for line in lines:
        tokens = line.split()
        if not tokens:
            continue
        keyword = tokens[0].lower()
        if keyword == ".subckt":
            current = tokens[1]
            subckts[current] = {"ports": tokens[2:], "dirs": {}, "items": []}
        elif keyword == ".ends":
            current = None
        elif current is None:
            continue
        elif tokens[0].upper().startswith("*.PININFO"):
            for entry in tokens[1:]:
                name, _, direction = entry.rpartition(":")
                subckts[current]["dirs"][name] = direction
        elif tokens[0].startswith("*"):
            continue
        elif tokens[0][0] in "Xx":
            subckts[current]["items"].append(tokens)
        else:
            fail(f"unread line in {current}: {line[:80]}")
    return subckts


def parameter(params, name):
    for key, value in params.items():
        if key.lower() == name:
            return float(value)
    return None


def flatten(subckts, top):
    """Gate area and diffusion count by top-level net."""
    gate_area = defaultdict(float)
    diffusions = defaultdict(int)
    transistors = 0

    def walk(name, net_of, depth):
        nonlocal transistors
        if depth > 40:
            fail(f"hierarchy deeper than 40 at {name}")
        for tokens in subckts[name]["items"]:
            params = {}
            nodes = []
            for token in tokens[1:]:
                if "=" in token:
                    key, _, value = token.partition("=")
                    params[key] = value
                else:
                    nodes.append(token)
            master = nodes[-1]
            nets = [net_of(node) for node in nodes[:-1]]
            if master.startswith("sky130_fd_pr__"):
                if len(nets) != 4:
                    fail(f"{tokens[0]} in {name}: {len(nets)} terminals")
                width = parameter(params, "w")
                length = parameter(params, "l")
                mult = parameter(params, "m") or 1.0
                if width is None or length is None:
                    fail(f"{tokens[0]} in {name}: no W or L")
                drain, gate, source, _ = nets
                gate_area[gate] += width * length * mult
                diffusions[drain] += 1
                diffusions[source] += 1
                transistors += 1
            elif master in subckts:
                ports = subckts[master]["ports"]
                if len(ports) != len(nets):
                    fail(f"{tokens[0]} in {name}: {len(nets)} nets for {len(ports)} ports of {master}")
                mapping = dict(zip(ports, nets))
                prefix = f"{net_of('')}/{tokens[0]}"

                def child(node, mapping=mapping, prefix=prefix):
                    if node == "":
                        return prefix
                    return mapping.get(node, f"{prefix}/{node}")

                walk(master, child, depth + 1)
            else:
                fail(f"{tokens[0]} in {name}: unknown master {master}")

    top_ports = set(subckts[top]["ports"])

    def top_net(node):
        if node == "":
            return ""
        return node if node in top_ports else f"/{node}"

    walk(top, top_net, 0)
    return gate_area, diffusions, transistors


def main():
    if len(sys.argv) != 5:
        fail("usage: check_memory_gates.py NETLIST SUBCKT ASSUMED_UM2 REPORT")
    netlist, top, assumed, report = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    subckts = read_netlist(netlist)
    if top not in subckts:
        fail(f"no subcircuit {top} in {netlist}")
    inputs = [port for port in subckts[top]["ports"] if subckts[top]["dirs"].get(port) == "I"]
    if not inputs:
        fail(f"{top} names no input in its pin information")
    gate_area, diffusions, transistors = flatten(subckts, top)

    groups = defaultdict(list)
    for port in inputs:
        groups[re.sub(r"\[\d+\]$", "", port)].append(port)
    low = [port for port in inputs if gate_area[port] < assumed]
    with open(report, "w") as out:
        out.write(f"gate area behind each input of {top}, from {netlist}\n")
        out.write(f"{transistors} transistors flattened; the abstract assumes {assumed:.3f} um2 an input\n\n")
        out.write(f"{'pins':<10} {'count':>5} {'least um2':>10} {'most um2':>10} {'diffusion':>10}\n")
        for group, ports in groups.items():
            areas = [gate_area[port] for port in ports]
            with_diffusion = sum(1 for port in ports if diffusions[port])
            out.write(f"{group:<10} {len(ports):>5} {min(areas):>10.3f} {max(areas):>10.3f} {with_diffusion:>10}\n")
        out.write("\n")
        if low:
            out.write(f"below the abstract's {assumed:.3f} um2: {' '.join(low)}\n")
    with open(report) as result:
        print(result.read(), end="")
    if low:
        fail(f"{len(low)} of {len(inputs)} inputs have less gate area than the abstract's {assumed:.3f} um2")
    least = min(gate_area[port] for port in inputs)
    print(f"PASS memory gates: {len(inputs)} inputs, least gate area {least:.3f} um2, "
          f"{least / assumed:.1f} times the abstract's {assumed:.3f} um2")


if __name__ == "__main__":
    main()
