#!/usr/bin/env python3
# ==============================================================================
# scan_enable_from_logic.py : a chain head's scan enable taken from its data
# ==============================================================================
"""Planted fault for the scan-port proof.

    scan_enable_from_logic.py LIBERTY NETLIST

The head of chain 3 (the scan flip-flop whose scan data pin scan_in[3]
reaches) gets its own functional data net on its scan-enable pin in place of
the scan_en tree, and the netlist is written back in place. In functional
mode that head would then observe scan_in[3], and the proof must say so.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_ports"))
import prove_scan_ports as proof  # noqa: E402

liberty, path = sys.argv[1], sys.argv[2]
instances, driver, loads, ports = proof.read_netlist(path, proof.read_liberty(liberty))
netlist = proof.Netlist(instances, driver, loads)
sinks = netlist.sinks("scan_in[3]")
if len(sinks) != 1 or sinks[0][1] != "SCD":
    raise SystemExit(f"scan_enable_from_logic: scan_in[3] does not reach one scan data pin: {sinks}")
head = sinks[0][0]
data = netlist.pin_net(head, "D")
enable = netlist.pin_net(head, "SCE")
if data is None or enable is None:
    raise SystemExit(f"scan_enable_from_logic: {head} lacks D or SCE")

with open(path) as handle:
    text = handle.read()
found = re.search(r"\s" + re.escape(head) + r"\s*\(", text)
if not found:
    raise SystemExit(f"scan_enable_from_logic: {head} not found in the text")
start = found.start()
end = text.find(");", start)
cell = text[start:end]
# An escaped name ends at a space
written = data + " " if data.startswith("\\") else data
changed = re.sub(r"\.SCE\(\s*" + re.escape(enable) + r"\s*\)", lambda _: f".SCE({written})", cell, count=1)
if changed == cell:
    raise SystemExit(f"scan_enable_from_logic: no SCE pin on {enable} in {head}")
with open(path, "w") as handle:
    handle.write(text[:start] + changed + text[end:])
print(f"scan_enable_from_logic: {head} now takes its scan enable from {data}")
