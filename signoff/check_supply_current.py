#!/usr/bin/env python3
# ==============================================================================
# check_supply_current.py : average current density of the supply grid
# ==============================================================================
#
# The sign-off's IR drop analysis writes the current of every supply segment
# and via (NET.current.csv, in amperes), and leaves current density to a
# check of the project's own. This script holds each of them to the average
# current limit of its layer in the technology LEF, in mA per um of width
# for wires and in mA per cut for vias. It takes no width or cut count from
# the layout: a wire counts at its layer's minimum width and a via node as a
# single cut, so that a pass holds for every real width and cut count. It
# fails on any limit exceeded, a layer without a limit, an unread line and
# a file without segments.
#
# usage: check_supply_current.py TECH_LEF REPORT NET.current.csv ...

import csv
import os
import sys


def fail(message):
    print(f"FAIL supply current: {message}")
    sys.exit(1)


def read_tech(path):
    """Routing layers in order with width and limit, cut layers with limit."""
    layers = []
    current = None
    with open(path) as handle:
        for raw in handle:
            tokens = raw.split("#")[0].replace(";", " ; ").split()
            if not tokens:
                continue
            if tokens[0] == "LAYER" and len(tokens) == 2 and current is None:
                current = {"name": tokens[1], "type": None, "width": None, "limit": None}
            elif current is not None and tokens[0] == "END" and len(tokens) >= 2 and tokens[1] == current["name"]:
                layers.append(current)
                current = None
            elif current is not None and tokens[0] == "TYPE":
                current["type"] = tokens[1]
            elif current is not None and len(tokens) == 3 and tokens[0] == "WIDTH" and tokens[2] == ";":
                current["width"] = float(tokens[1])
            elif current is not None and tokens[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                current["limit"] = float(tokens[2])
    routing = [layer for layer in layers if layer["type"] == "ROUTING"]
    cuts = {}
    order = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    for below, cut, above in zip(order, order[1:], order[2:]):
        if below["type"] == "ROUTING" and cut["type"] == "CUT" and above["type"] == "ROUTING":
            cuts[frozenset((below["name"], above["name"]))] = cut
    return {layer["name"]: layer for layer in routing}, cuts


def main():
    if len(sys.argv) < 4:
        fail("usage: check_supply_current.py TECH_LEF REPORT NET.current.csv ...")
    tech, report, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    routing, cuts = read_tech(tech)
    if not routing or not cuts:
        fail(f"no routing or cut layers read from {tech}")

    worst = {}
    over = []
    segments = 0
    for path in files:
        if not os.path.isfile(path):
            fail(f"no file {path}")
        net = os.path.basename(path).split(".")[0]
        rows = 0
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            needed = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                      "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
            if reader.fieldnames != needed:
                fail(f"{path}: columns {reader.fieldnames}")
            for row in reader:
                rows += 1
                try:
                    amps = abs(float(row["Current"]))
                    place = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
                except (TypeError, ValueError):
                    fail(f"{path}, row {rows}: unread {row}")
                first, second = row["Node0 Layer"], row["Node1 Layer"]
                milliamps = amps * 1e3
                if first == second:
                    layer = routing.get(first)
                    if layer is None or layer["limit"] is None or not layer["width"]:
                        fail(f"{path}, row {rows}: no width or current limit for {first}")
                    name = first
                    load = milliamps / layer["width"]
                    limit = layer["limit"]
                    unit = "mA/um"
                else:
                    cut = cuts.get(frozenset((first, second)))
                    if cut is None or cut["limit"] is None:
                        fail(f"{path}, row {rows}: no cut layer with a current limit between {first} and {second}")
                    name = cut["name"]
                    load = milliamps
                    limit = cut["limit"]
                    unit = "mA/cut"
                key = (net, name)
                if key not in worst or load > worst[key][0]:
                    worst[key] = (load, limit, unit, place)
                if load > limit:
                    over.append((net, name, load, limit, unit, place))
        if rows == 0:
            fail(f"{path} holds no segment")
        segments += rows

    with open(report, "w") as out:
        out.write(f"average supply current against the limits of {tech}\n")
        out.write(f"{segments} segments and vias; wires at their layer's minimum width, vias as one cut\n\n")
        out.write(f"{'net':<6} {'layer':<6} {'worst':>9} {'limit':>7} {'unit':<7} {'share':>6}  place um\n")
        for (net, name), (load, limit, unit, place) in sorted(worst.items()):
            out.write(f"{net:<6} {name:<6} {load:>9.4f} {limit:>7.2f} {unit:<7} {100 * load / limit:>5.1f}%"
                      f"  {place[0]:.2f} {place[1]:.2f}\n")
        out.write("\n")
        for net, name, load, limit, unit, place in over[:20]:
            out.write(f"over the limit: {net} {name} {load:.4f} {unit} at {place[0]:.2f} {place[1]:.2f}, limit {limit}\n")
    with open(report) as result:
        print(result.read(), end="")
    if over:
        fail(f"{len(over)} segments or vias over their average current limit")
    share = max(100 * load / limit for load, limit, _, _ in worst.values())
    print(f"PASS supply current: {segments} segments and vias, the worst at {share:.1f}% of its limit")


if __name__ == "__main__":
    main()
