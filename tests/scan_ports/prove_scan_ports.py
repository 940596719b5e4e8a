#!/usr/bin/env python3
# ==============================================================================
# prove_scan_ports.py : the scan ports carry nothing that functional mode uses
# ==============================================================================
"""Structural proof, on a netlist with its scan chains, of the reason that the
functional constraints give for taking the scan ports' setup checks out.

    prove_scan_ports.py LIBERTY NETLIST [CHAINS]

For each chain i (0 to CHAINS-1), through buffers and delay cells only, and
with antenna diodes, which drive nothing, left out of every net's loads:

1. scan_in[i] reaches exactly one pin, the scan data pin (SCD) of a scan
   flip-flop, the chain head, and no other pin or port.
2. The scan-enable pin (SCE) of that head is driven from the port scan_en
   alone, through buffers and an even number of inverters, so that the
   functional mode's scan_en = 0 closes it.
3. From the head, each flip-flop's output reaches the scan data pin of
   exactly one other scan flip-flop, whose scan enable is driven as in 2, or
   scan_out[i]; the walk ends at scan_out[i], whose driver is therefore the
   tail of the chain that starts at scan_in[i].

Each failure is printed with FAIL; the proof passes only when every chain
passes and every line of the netlist was read. Exit 0 on a pass, 1 otherwise.
"""

import re
import sys

BUFFERS = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*$")
INVERTERS = re.compile(r"__(inv|clkinv|clkinvlp)_\w+$")
SCAN_FLOP = re.compile(r"__s(e)?df\w+$")
DIODES = re.compile(r"__diode_\w+$")


def fail(message):
    print(f"FAIL  {message}")
    return False


def read_liberty(path):
    """Output pin names of each cell."""
    outputs = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                pin = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
            if match and cell and pin:
                if match.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        raise SystemExit(f"FAIL  no cells read from {path}")
    return outputs


def split_connection(text):
    """Nets of one pin connection, a net or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


def read_netlist(path, outputs):
    """Drivers and loads of every net: net -> (instance, pin)."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit("FAIL  no module in the netlist")
    body = module.group(3)
    ports = {"input": set(), "output": set()}
    instances = {}
    driver = {}
    loads = {}
    statements = [s.strip() for s in body.split(";")]
    for statement in statements:
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output"):
            names = statement[len(head):]
            names = re.sub(r"\[\d+:\d+\]", "", names)
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in names.replace(",", " ").split():
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[head].add(f"{name}[{bit}]")
                else:
                    ports[head].add(name)
            continue
        if head in ("wire", "inout"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise SystemExit(f"FAIL  unread statement: {statement[:80]}")
            name = f"assign:{match.group(1).strip()}"
            instances[name] = ("assign", {"A": [match.group(2).strip()], "X": [match.group(1).strip()]})
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"FAIL  unread statement: {statement[:80]}")
        master, name, pins_text = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins_text):
            pins[pin_match.group(1)] = split_connection(pin_match.group(2))
        instances[name] = (master, pins)
    for name, (master, pins) in instances.items():
        cell_outputs = outputs.get(master)
        if master == "assign":
            cell_outputs = {"X"}
        elif cell_outputs is None:
            if master.startswith("sky130_sram"):
                cell_outputs = {"dout0", "dout1"}
            elif not any(pins.values()):
                continue
            else:
                raise SystemExit(f"FAIL  {name}: cell {master} is in no Liberty read")
        for pin, nets in pins.items():
            for net in nets:
                if pin in cell_outputs:
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    for port in ports["input"]:
        driver[port] = ("<port>", port)
    for port in ports["output"]:
        loads.setdefault(port, []).append(("<port>", port))
    return instances, driver, loads, ports


class Netlist:
    def __init__(self, instances, driver, loads):
        self.instances = instances
        self.driver = driver
        self.loads = loads

    def master(self, name):
        return self.instances[name][0] if name in self.instances else "<port>"

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def out_net(self, name):
        master, pins = self.instances[name]
        for pin in ("X", "Y", "Q"):
            if pin in pins and len(pins[pin]) == 1:
                return pins[pin][0]
        return None

    def is_repeater(self, name):
        master = self.master(name)
        return master == "assign" or bool(BUFFERS.search(master) or INVERTERS.search(master))

    def sinks(self, net, depth=0):
        """Pins that a net reaches through buffers and inverters."""
        found = []
        for name, pin in self.loads.get(net, []):
            if name != "<port>" and DIODES.search(self.master(name)):
                continue
            if name != "<port>" and self.is_repeater(name):
                if depth > 64:
                    raise SystemExit(f"FAIL  buffer chain deeper than 64 from {net}")
                found += self.sinks(self.out_net(name), depth + 1)
            else:
                found.append((name, pin))
        return found

    def source(self, net):
        """Start of a net behind buffers and inverters, with the inversions."""
        inversions = 0
        for _ in range(64):
            if net not in self.driver:
                return None, None, inversions
            name, pin = self.driver[net]
            if name == "<port>" or not self.is_repeater(name):
                return name, pin, inversions
            if INVERTERS.search(self.master(name)):
                inversions += 1
            net = self.pin_net(name, "A")
        raise SystemExit(f"FAIL  buffer chain deeper than 64 behind {net}")


def check_enable(netlist, flop, where):
    net = netlist.pin_net(flop, "SCE")
    if net is None:
        return fail(f"{where}: {flop} has no scan enable")
    name, pin, inversions = netlist.source(net)
    if name != "<port>" or pin != "scan_en":
        return fail(f"{where}: the scan enable of {flop} comes from {name} {pin}, not from scan_en")
    if inversions % 2:
        return fail(f"{where}: the scan enable of {flop} is scan_en inverted")
    return True


def prove_chain(netlist, chain):
    where = f"chain {chain}"
    sinks = netlist.sinks(f"scan_in[{chain}]")
    if len(sinks) != 1:
        return fail(f"{where}: scan_in[{chain}] reaches {len(sinks)} pins: "
                    + ", ".join(f"{n}/{p}" for n, p in sinks[:6]))
    head, pin = sinks[0]
    if head == "<port>" or not SCAN_FLOP.search(netlist.master(head)) or pin != "SCD":
        return fail(f"{where}: scan_in[{chain}] reaches {head}/{pin}, not a scan data pin")
    if not check_enable(netlist, head, where):
        return False
    flop, length, seen = head, 1, {head}
    while True:
        q_net = netlist.pin_net(flop, "Q")
        if q_net is None:
            return fail(f"{where}: {flop} has no Q")
        links = [(n, p) for n, p in netlist.sinks(q_net)
                 if (n == "<port>" and p.startswith("scan_out"))
                 or (n != "<port>" and p == "SCD")]
        if len(links) != 1:
            return fail(f"{where}: {flop} feeds {len(links)} scan data pins or scan outputs")
        name, pin = links[0]
        if name == "<port>":
            if pin != f"scan_out[{chain}]":
                return fail(f"{where}: the chain from scan_in[{chain}] ends at {pin}")
            print(f"chain {chain}  {length:5d} flops  head {head}  tail {flop}  enables from scan_en")
            return True
        if not SCAN_FLOP.search(netlist.master(name)):
            return fail(f"{where}: {flop} feeds {name}/{pin}, not a scan flip-flop")
        if name in seen:
            return fail(f"{where}: the chain loops at {name}")
        if not check_enable(netlist, name, where):
            return False
        seen.add(name)
        flop = name
        length += 1


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 1
    chains = int(sys.argv[3]) if len(sys.argv) == 4 else 8
    outputs = read_liberty(sys.argv[1])
    instances, driver, loads, ports = read_netlist(sys.argv[2], outputs)
    for chain in range(chains):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in ports["input"] and port not in ports["output"]:
                print(f"FAIL  no port {port}")
                return 1
    netlist = Netlist(instances, driver, loads)
    passed = all([prove_chain(netlist, chain) for chain in range(chains)])
    print(f"scan ports {'PASS' if passed else 'FAIL'}: {chains} chains, "
          f"{len(instances)} instances read from {sys.argv[2]}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
