#!/usr/bin/env python3
# ==============================================================================
# sram_read_access.py : SPICE read access and output hold of the SRAM
# ==============================================================================

import argparse
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
KIT_NETLIST = "sky130A/libs.ref/sky130_sram_macros/spice/" + MACRO + ".spice"
KIT_MODELS = "sky130A/libs.tech/combined/sky130.lib.spice"

CORNERS = {
    "ss": (1.60, 100.0),
    "tt": (1.80, 25.0),
    "ff": (1.95, -40.0),
}
LOADS_FF = (20.0, 5.0)

BITS = 32
PERIOD = 12.5
EDGE = 0.15
FIRST_EDGE = 1.0
INPUT_DELAY = 0.5
HELD_LOW = (12.5, 25.0)
STEP = 0.1
MAX_STEP = 0.2

# Address 0x00 is row 0 and column 0, address 0xFF is row 127 and column 1:
# the two ends of the word lines' decoder and of both bit line directions.
WORDS = {0x00: 0x55555555, 0xFF: 0xAAAAAAAA}
# Each edge gives port 0's operation and port 1's read address. The short
# sequence still raises every data bit on both ports after a read of the
# other word, but stops at the sample of its last read, without the clock
# held low: it serves the extracted netlist, which simulates slowly.
SEQUENCES = {
    "full": [
        (("write", 0x00), None),
        (("write", 0xFF), 0x00),
        (("read", 0x00), 0xFF),
        (("read", 0xFF), 0x00),
        (("read", 0x00), 0xFF),
        (("read", 0xFF), 0x00),
    ],
    "short": [
        (("write", 0x00), None),
        (("write", 0xFF), 0x00),
        (("read", 0x00), 0xFF),
        (("read", 0xFF), 0x00),
        (("read", 0x00), 0xFF),
    ],
    # Port 0 times its odd bits only; with a long period it shows in which
    # phase of the clock a word reaches the pins
    "pair": [
        (("write", 0x00), None),
        (("write", 0xFF), 0x00),
        (("read", 0x00), 0xFF),
        (("read", 0xFF), 0x00),
    ],
}
SEQUENCE = SEQUENCES["full"]
HELD = True

DEVICES = (
    "sky130_fd_pr__nfet_01v8",
    "sky130_fd_pr__pfet_01v8",
    "sky130_fd_pr__special_nfet_01v8",
    "sky130_fd_pr__special_nfet_latch",
    "sky130_fd_pr__special_pfet_latch",
)
INSTANCE_KEYS = ("w", "l", "m", "mult", "nf", "ad", "as", "pd", "ps", "nrd", "nrs")


def fail(message):
    print(f"FAIL sram read access: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def logical_lines(path):
    lines = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    return lines


def read_netlist(path):
    """Top-level ports of the macro and one instance of each device size."""
    ports = None
    sizes = {}
    for line in logical_lines(path):
        tokens = line.split()
        if not tokens or tokens[0].startswith("*"):
            continue
        if tokens[0].lower() == ".subckt" and tokens[1] == MACRO:
            ports = [token for token in tokens[2:] if "=" not in token]
            continue
        if tokens[0][0] not in "Xx":
            continue
        nodes = [token for token in tokens[1:] if "=" not in token]
        master = nodes[-1].lower() if nodes else ""
        if master not in DEVICES:
            continue
        params = {}
        for token in tokens[1:]:
            if "=" in token:
                key, _, value = token.partition("=")
                if key.lower() in INSTANCE_KEYS:
                    params[key.lower()] = value
        key = (master, tuple(sorted(params.items())))
        sizes.setdefault(key, params)
    if ports is None:
        fail(f"no subcircuit {MACRO} in {path}")
    return ports, sizes


def pin_net(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return f"{match.group(1)}_{match.group(2)}" if match else port


def check_ports(ports):
    wanted = {"clk0", "clk1", "csb0", "csb1", "web0", "vccd1", "vssd1"}
    for bit in range(BITS):
        wanted |= {f"din0[{bit}]", f"dout0[{bit}]", f"dout1[{bit}]"}
    for bit in range(8):
        wanted |= {f"addr0[{bit}]", f"addr1[{bit}]"}
    for bit in range(4):
        wanted.add(f"wmask0[{bit}]")
    missing = sorted(wanted - set(ports))
    extra = sorted(set(ports) - wanted)
    if missing or extra:
        fail(f"{MACRO} ports differ from the expected set: missing {missing}, unexpected {extra}")


# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

def closing_parenthesis(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced parentheses in a model card")


def drop_mismatch(text):
    term = "MC_MM_SWITCH*AGAUSS(0,1.0,1)*"
    result = ""
    position = 0
    while True:
        found = text.find(term, position)
        if found < 0:
            return result + text[position:]
        result += text[position:found] + "0"
        position = closing_parenthesis(text, found + len(term))


def hoist_subckt(name, body, cards):
    """One device wrapper without its model cards, and the cards at top level."""
    text = "\n".join(body)
    local = set(re.findall(r"([A-Za-z_]\w*)\s*=", text))
    blocks = []
    for line in cards:
        if line.strip().lower().startswith(".model"):
            blocks.append([])
        blocks[-1].append(line)
    # ngspice takes the first bin that fits, and a size on a bin boundary fits two.
    # Reversed cards are searched in the order that the kit's own wrappers give.
    card = drop_mismatch("\n".join(line for block in reversed(blocks) for line in block))
    # The sheet resistance of the core devices depends on the instance width.
    # BSIM4 only uses it times nrd and nrs, so the product moves to the instance.
    if re.search(r"rsh\s*=\s*\{swx_nrds\}", card):
        card = re.sub(r"rsh\s*=\s*\{swx_nrds\}", "rsh = 1", card)
        text, drains = re.subn(r"nrd\s*=\s*\{nrd\}", "nrd = {nrd*swx_nrds}", text)
        text, sources = re.subn(r"nrs\s*=\s*\{nrs\}", "nrs = {nrs*swx_nrds}", text)
        if drains != 1 or sources != 1:
            fail(f"cannot move the sheet resistance of {name} to its instances")
    for expression in re.findall(r"\{[^}]*\}", card):
        left = set(re.findall(r"[A-Za-z_]\w*", expression)) & local
        if left:
            fail(f"model card of {name} depends on instance parameters {sorted(left)}")
    return text, card


def hoist_file(path, pdk, folder, done):
    if path in done:
        return done[path]
    out = []
    changed = False
    current = None
    body = []
    cards = []
    in_card = False
    for line in open(path).read().split("\n"):
        stripped = line.strip()
        lower = stripped.lower()
        include = re.match(r"\.include\s+\"?([^\"\s]+)\"?", stripped, re.I)
        if include:
            target = os.path.normpath(os.path.join(os.path.dirname(path), include.group(1)))
            if not os.path.isfile(target):
                fail(f"{path} includes {target}, which does not exist")
            new = hoist_file(target, pdk, folder, done)
            changed |= new != target
            out.append(f'.include "{new}"')
            continue
        if lower.startswith(".subckt") and lower.split()[1] in DEVICES:
            current = lower.split()[1]
            body = [line]
            cards = []
            in_card = False
            continue
        if current is None:
            out.append(line)
            continue
        if lower.startswith(".model"):
            in_card = True
            cards.append(line)
            continue
        if in_card and (lower.startswith("+") or lower.startswith("*") or not lower):
            cards.append(line)
            continue
        in_card = False
        body.append(line)
        if lower.startswith(".ends"):
            text, card = hoist_subckt(current, body, cards)
            out.extend([text, card])
            changed = True
            current = None
    if not changed:
        done[path] = path
        return path
    new = os.path.join(folder, os.path.relpath(path, pdk).replace(os.sep, "__"))
    with open(new, "w") as handle:
        handle.write("\n".join(out))
    done[path] = new
    return new


def hoisted_models(pdk, corner, folder):
    """The kit's corner with every device model card moved to top level."""
    os.makedirs(folder, exist_ok=True)
    library = os.path.join(pdk, KIT_MODELS)
    text = open(library).read()
    section = re.search(rf"^\.lib {corner}\n(.*?)^\.endl {corner}", text, re.M | re.S)
    if not section:
        fail(f"no section {corner} in {library}")
    if not re.search(r"^\.param MC_MM_SWITCH=0\s*$", section.group(1), re.M):
        fail(f"section {corner} of {library} does not turn mismatch off")
    done = {}
    out = [f"* corner {corner} of {library}, device model cards at top level"]
    for line in section.group(1).split("\n"):
        include = re.match(r"\.include\s+(\S+)", line)
        if include:
            target = os.path.join(os.path.dirname(library), include.group(1))
            out.append(f'.include "{hoist_file(target, pdk, folder, done)}"')
        else:
            out.append(line)
    moved = [path for path, new in done.items() if new != path]
    if len(moved) < 3:
        fail(f"found the device wrappers in only {len(moved)} files of section {corner}")
    models = os.path.join(folder, f"models_{corner}.spice")
    with open(models, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return models


def model_check_deck(title, models_line, sizes, vdd, temperature):
    lines = [f"* {title}", models_line, f".temp {temperature}",
             f"Vsupply supply 0 {vdd}", "Vlow low 0 0.1", f"Vhigh high 0 {vdd - 0.1}"]
    probes = []
    for number, ((master, _), params) in enumerate(sorted(sizes.items())):
        settings = " ".join(f"{key}={value}" for key, value in sorted(params.items()))
        for bias in ("saturation", "linear"):
            name = f"v{bias}{number}"
            node = f"n{bias}{number}"
            if "pfet" in master:
                drain = "0" if bias == "saturation" else "high"
                lines.append(f"{name} {node} {drain} 0")
                lines.append(f"X{bias}{number} {node} 0 supply supply {master} {settings}")
            else:
                drain = "supply" if bias == "saturation" else "low"
                lines.append(f"{name} {drain} {node} 0")
                lines.append(f"X{bias}{number} {node} supply 0 0 {master} {settings}")
            probes.append(name)
    lines += [".control", "op"]
    lines += [f"print i({name})" for name in probes]
    lines += ["quit", ".endc", ".end"]
    return "\n".join(lines) + "\n", probes


def check_models(pdk, corner, models, sizes, folder, threads):
    """Device currents from the kit's library and from the moved cards must agree."""
    vdd, temperature = CORNERS[corner]
    picked = dict(sorted(sizes.items())[:200])
    currents = []
    for kind, models_line in (
        ("kit", f".lib {os.path.join(pdk, KIT_MODELS)} {corner}"),
        ("moved", f'.include "{models}"'),
    ):
        deck, probes = model_check_deck(f"device currents, {kind} models, {corner}",
                                        models_line, picked, vdd, temperature)
        log = run_ngspice(folder, f"devices_{kind}", deck, threads)[0]
        values = {}
        for name, value in re.findall(r"^i\((\w+)\)\s*=\s*(\S+)", log, re.M):
            values[name] = float(value)
        if set(values) != set(probes):
            fail(f"device check with the {kind} models of {corner} printed {len(values)} of {len(probes)} currents")
        currents.append(values)
    worst = 0.0
    for name, value in currents[0].items():
        other = currents[1][name]
        if value == 0.0:
            fail(f"device check of {corner}: no current in {name}")
        worst = max(worst, abs(other - value) / abs(value))
    if worst > 1e-6:
        fail(f"moved model cards of {corner} change a device current by {worst:.2e}")
    return len(currents[0]), worst


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

def rise(edge):
    return FIRST_EDGE + edge * PERIOD


def fall(edge):
    return rise(edge) + PERIOD / 2


def change(edge):
    return 0.0 if edge == 0 else rise(edge - 1) + INPUT_DELAY


def sample(edge):
    return rise(edge + 1) + EDGE / 2


def stop_time():
    if not HELD:
        return sample(len(SEQUENCE) - 1) + 0.5
    return fall(len(SEQUENCE) - 1) + EDGE / 2 + HELD_LOW[-1] + 0.5


def pwl(levels, vdd):
    """PWL source text from one logic level per edge."""
    points = [(0.0, levels[0])]
    for edge in range(1, len(levels)):
        if levels[edge] != levels[edge - 1]:
            at = change(edge)
            points += [(at, levels[edge - 1]), (at + EDGE, levels[edge])]
    return "PWL(" + " ".join(f"{at:.3f}n {level * vdd:.3f}" for at, level in points) + ")"


def clock(vdd):
    points = [(0.0, 0)]
    for edge in range(len(SEQUENCE)):
        points += [(rise(edge), 0), (rise(edge) + EDGE, 1), (fall(edge), 1), (fall(edge) + EDGE, 0)]
    return "PWL(" + " ".join(f"{at:.3f}n {level * vdd:.3f}" for at, level in points) + ")"


def input_levels():
    """Logic level of every input pin at each edge."""
    levels = {}

    def put(pin, value):
        levels.setdefault(pin, []).append(value)

    for (operation, address), read_address in SEQUENCE:
        put("csb0", 0)
        put("web0", 0 if operation == "write" else 1)
        for bit in range(8):
            put(f"addr0[{bit}]", (address >> bit) & 1)
        data = WORDS[address] if operation == "write" else 0
        for bit in range(BITS):
            put(f"din0[{bit}]", (data >> bit) & 1)
        for bit in range(4):
            put(f"wmask0[{bit}]", 1)
        put("csb1", 0 if read_address is not None else 1)
        for bit in range(8):
            put(f"addr1[{bit}]", ((read_address or 0) >> bit) & 1)
    return levels


def reads():
    """Every read as (port, edge, expected word, previous word on that port)."""
    memory = {}
    result = []
    previous = {0: None, 1: None}
    for edge, ((operation, address), read_address) in enumerate(SEQUENCE):
        accesses = []
        if operation == "read":
            accesses.append((0, address))
        if read_address is not None:
            accesses.append((1, read_address))
        for port, where in accesses:
            if where not in memory:
                fail(f"edge {edge} reads address {where:#04x} before it is written")
            result.append((port, edge, memory[where], previous[port]))
            previous[port] = memory[where]
        if operation == "write":
            memory[address] = WORDS[address]
    return result


# ------------------------------------------------------------------------------
# Deck
# ------------------------------------------------------------------------------

def deck(kind, corner, load, models, netlist, ports):
    vdd, temperature = CORNERS[corner]
    half = vdd / 2
    last = len(SEQUENCE) - 1
    lines = [
        f"* {MACRO} read access, {kind} netlist, {corner} {vdd:.2f} V {temperature:g} C, {load:g} fF on each dout",
        f'.include "{models}"',
        f'.include "{netlist}"',
        ".option klu",
        f".temp {temperature}",
    ]
    if kind == "layout":
        # Extracted metal that touches no device floats at DC, so every node
        # gets a 1 Tohm path to ground.
        lines.append(".option rshunt=1e12")
    lines += [
        "",
        f"Vvccd1 vccd1 0 {vdd}",
        "Vvssd1 vssd1 0 0",
        f"Vclk0 clk0 0 {clock(vdd)}",
        f"Vclk1 clk1 0 {clock(vdd)}",
    ]
    for pin, levels in sorted(input_levels().items()):
        lines.append(f"V{pin_net(pin)} {pin_net(pin)} 0 {pwl(levels, vdd)}")
    lines.append("")
    for port in (0, 1):
        for bit in range(BITS):
            lines.append(f"Cdout{port}_{bit} dout{port}_{bit} 0 {load}f")
    lines.append(f"Xsram {' '.join(pin_net(port) for port in ports)} {MACRO}")
    lines.append("")

    waves = ["clk0", "clk1"] + [f"dout{port}_{bit}" for port in (0, 1) for bit in range(BITS)]
    lines.append(".save " + " ".join(f"v({net})" for net in waves))
    measures = []
    for port, edge, word, before in reads():
        for bit in range(BITS):
            out = f"v(dout{port}_{bit})"
            name = f"value{port}_{edge}_{bit}"
            lines.append(f".meas tran {name} FIND {out} AT={sample(edge):.4f}n")
            measures.append(name)
            if before is None:
                continue
            name = f"access{port}_{edge}_{bit}"
            lines.append(f".meas tran {name} TRIG v(clk{port}) VAL={half} FALL=1 TD={rise(edge) + 1:.4f}n "
                         f"TARG {out} VAL={half} CROSS=1 TD={rise(edge):.4f}n")
            measures.append(name)
            name = f"hold{port}_{edge}_{bit}"
            lines.append(f".meas tran {name} TRIG v(clk{port}) VAL={half} RISE=1 TD={rise(edge) - 1:.4f}n "
                         f"TARG {out} VAL={half} CROSS=1 TD={rise(edge):.4f}n")
            measures.append(name)
    for port in (0, 1) if HELD else ():
        for index, after in enumerate(HELD_LOW):
            for bit in range(BITS):
                name = f"held{port}_{index}_{bit}"
                lines.append(f".meas tran {name} FIND v(dout{port}_{bit}) "
                             f"AT={fall(last) + EDGE / 2 + after:.4f}n")
                measures.append(name)
    lines += [
        "",
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        f"tran {STEP}n {stop_time():.3f}n 0 {MAX_STEP}n",
        "wrdata waves.txt " + " ".join(f"v({net})" for net in waves),
        "quit",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n", measures


def finished(folder, name, text):
    """Log and wall time of an earlier run of the same deck that ended normally."""
    paths = [os.path.join(folder, name + suffix) for suffix in (".sp", ".log")]
    waves = os.path.join(folder, "waves.txt")
    if not all(os.path.isfile(path) for path in paths + [waves]) or open(paths[0]).read() != text:
        return None
    log = open(paths[1], errors="replace").read()
    if "Command terminated" in log or os.path.getmtime(waves) < os.path.getmtime(paths[0]):
        return None
    # The deck is written just before the simulator starts, and the log closes when it ends.
    return log, os.path.getmtime(paths[1]) - os.path.getmtime(paths[0])


def run_ngspice(folder, name, text, threads, reuse=False):
    os.makedirs(folder, exist_ok=True)
    if reuse:
        earlier = finished(folder, name, text)
        if earlier:
            print(f"reusing {folder}/{name}.log: its deck is unchanged")
            return earlier
    if os.path.exists(os.path.join(folder, "waves.txt")):
        os.remove(os.path.join(folder, "waves.txt"))
    with open(os.path.join(folder, name + ".sp"), "w") as handle:
        handle.write(text)
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads={threads}\n")
    environment = dict(os.environ, OMP_NUM_THREADS=str(threads))
    start = time.time()
    with open(os.path.join(folder, name + ".log"), "w") as log:
        result = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, env=environment)
    wall = time.time() - start
    text = open(os.path.join(folder, name + ".log"), errors="replace").read()
    if result.returncode != 0:
        fail(f"ngspice exited with {result.returncode} on {folder}/{name}.sp")
    return text, wall


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

def read_waves(path):
    with open(path) as handle:
        names = handle.readline().split()
        columns = [[] for _ in names]
        for line in handle:
            for index, value in enumerate(line.split()):
                columns[index].append(float(value))
    if len(names) < 3 or not columns[0]:
        fail(f"no waveforms in {path}")
    return {re.sub(r"^v\((.*)\)$", r"\1", name): column for name, column in zip(names, columns)}


def crossings(times, values, level, start, end):
    found = []
    for index in range(1, len(times)):
        if times[index] <= start or times[index - 1] >= end:
            continue
        low, high = values[index - 1] - level, values[index] - level
        if (low < 0) != (high < 0):
            at = times[index - 1] + (times[index] - times[index - 1]) * low / (low - high)
            if start < at < end:
                found.append(at)
    return found


def rising_crossings(times, values, level, start, end):
    found = []
    for index in range(1, len(times)):
        if values[index - 1] < level <= values[index]:
            low, high = values[index - 1] - level, values[index] - level
            at = times[index - 1] + (times[index] - times[index - 1]) * low / (low - high)
            if start < at < end:
                found.append(at)
    return found


def arrivals(times, waves, vdd):
    """Where each read's ones cross half the supply, for a run whose reads went wrong."""
    print("rising read data bits crossing half the supply, from the falling edge of their read")
    for port, edge, word, _ in reads():
        ones = [bit for bit in range(BITS) if (word >> bit) & 1]
        seen = []
        for bit in ones:
            ups = rising_crossings(times, waves[f"dout{port}_{bit}"], vdd / 2, fall(edge), fall(edge + 1))
            if ups:
                seen.append(ups[0] - fall(edge))
        late = f"{min(seen):.3f} to {max(seen):.3f} ns" if seen else "none"
        print(f"  port {port} edge {edge}: {len(seen)} of {len(ones)} ones rise, at {late}; "
              f"next rising edge at {PERIOD / 2:.3f} ns")


def wrong_level(level, expected, vdd):
    if expected:
        return level < 0.8 * vdd
    return level > 0.2 * vdd


def evaluate(kind, corner, load, folder, log, measures, wall):
    vdd = CORNERS[corner][0]
    values = {}
    for name, value in re.findall(r"^(\w+)\s*=\s*([-+]?\d[\d.]*e[-+]\d+)", log, re.M):
        values[name.lower()] = float(value)
    missing = [name for name in measures if name not in values]
    waves = read_waves(os.path.join(folder, "waves.txt"))
    wanted = ["time"] + [f"dout{port}_{bit}" for port in (0, 1) for bit in range(BITS)]
    if any(name not in waves for name in wanted):
        fail(f"waveforms of {folder} lack some dout pins")
    times = [at * 1e9 for at in waves["time"]]
    if missing:
        arrivals(times, waves, vdd)
        fail(f"{len(missing)} measurements missing or failed in {folder} (first {missing[0]})")

    result = {"kind": kind, "corner": corner, "load": load, "wall": wall, "ports": {}, "wrong": []}
    wrong = result["wrong"]
    last = len(SEQUENCE) - 1
    for port in (0, 1):
        figures = {"rise": [], "fall": [], "hold": [], "settle rise": [], "settle fall": [],
                   "slew rise": [], "slew fall": [], "past rise": [], "past fall": [],
                   "checked": 0, "held": []}
        for _, edge, word, before in [entry for entry in reads() if entry[0] == port]:
            for bit in range(BITS):
                expected = (word >> bit) & 1
                level = values[f"value{port}_{edge}_{bit}"]
                figures["checked"] += 1
                if wrong_level(level, expected, vdd):
                    wrong.append(f"port {port} edge {edge} bit {bit} reads {level:.2f} V, expected {expected}")
                if before is None:
                    continue
                if ((before >> bit) & 1) == expected:
                    fail(f"the sequence reads bit {bit} of port {port} unchanged at edge {edge}")
                changes = crossings(times, waves[f"dout{port}_{bit}"], vdd / 2,
                                    rise(edge) + EDGE / 2, sample(edge))
                if len(changes) != 1:
                    wrong.append(f"port {port} edge {edge} bit {bit} crosses half supply "
                                 f"{len(changes)} times before it is sampled")
                    continue
                access = values[f"access{port}_{edge}_{bit}"] * 1e9
                if abs(changes[0] - (fall(edge) + EDGE / 2) - access) > 0.01:
                    fail(f"measurement access{port}_{edge}_{bit} disagrees with the waveform in {folder}")
                figures["rise" if expected else "fall"].append((access, bit, edge))
                rail = 0.9 * vdd if expected else 0.1 * vdd
                settled = crossings(times, waves[f"dout{port}_{bit}"], rail, rise(edge) + EDGE / 2, sample(edge))
                settle = (settled[-1] if settled else sample(edge)) - (fall(edge) + EDGE / 2)
                figures["settle rise" if expected else "settle fall"].append((settle, bit, edge))
                # Transition between 20% and 80% of the supply, the thresholds of
                # the standard cells' views, which time the capture registers.
                marks = []
                for fraction in ((0.2, 0.8) if expected else (0.8, 0.2)):
                    found = crossings(times, waves[f"dout{port}_{bit}"], fraction * vdd,
                                      rise(edge) + EDGE / 2, sample(edge))
                    if not found:
                        wrong.append(f"port {port} edge {edge} bit {bit} does not pass "
                                     f"{fraction:.0%} of the supply before it is sampled")
                    marks.append(found[-1] if found else None)
                if None not in marks:
                    figures["slew rise" if expected else "slew fall"].append((marks[1] - marks[0], bit, edge))
                    figures["past rise" if expected else "past fall"].append(
                        (marks[1] - (fall(edge) + EDGE / 2), bit, edge))
                figures["hold"].append((values[f"hold{port}_{edge}_{bit}"] * 1e9, bit, edge))
            if edge != last or not HELD:
                continue
            for index, after in enumerate(HELD_LOW):
                for bit in range(BITS):
                    expected = (word >> bit) & 1
                    level = values[f"held{port}_{index}_{bit}"]
                    if wrong_level(level, expected, vdd):
                        figures["held"].append(f"bit {bit} {level:.2f} V at {after:g} ns")
                        wrong.append(f"port {port} bit {bit} reads {level:.2f} V {after:g} ns "
                                     "after the last falling edge")
        for edge in ("rise", "fall", "hold"):
            if not figures[edge]:
                for text in wrong[:8]:
                    print(f"wrong read: {text}")
                arrivals(times, waves, vdd)
                fail(f"no {edge} figure for port {port} in {folder}")
        result["ports"][port] = figures
    return result


def summary(entries):
    worst = max(entries)
    least = min(entries)
    median = statistics.median(value for value, _, _ in entries)
    return worst, least, median


def report(results, path, notes):
    groups = {}
    for result in results:
        groups.setdefault((result["kind"], result["corner"]), {})[result["load"]] = result
    loads = sorted({result["load"] for result in results}, reverse=True)

    lines = [f"{MACRO} read access, falling clock edge to dout, 50% to 50%",
             f"clock {PERIOD} ns, inputs {INPUT_DELAY} ns after each rising edge, clock edges {EDGE} ns",
             ""]
    header = f"{'corner':<7}{'netlist':<10}{'port':>4}  {'edge':<6}"
    for load in loads:
        header += f"{f'worst {load:g}fF':>14}{'bit':>5}{'median':>8}{'least':>8}"
    header += f"{'bits checked':>14}{'wall s':>12}"
    lines.append(header)
    for (kind, corner), by_load in groups.items():
        for port in (0, 1):
            for edge in ("rise", "fall"):
                row = f"{corner:<7}{kind:<10}{port:>4}  {edge:<6}"
                for load in loads:
                    worst, least, median = summary(by_load[load]["ports"][port][edge])
                    row += f"{worst[0]:>14.3f}{worst[1]:>5}{median:>8.3f}{least[0]:>8.3f}"
                checked = sum(by_load[load]["ports"][port]["checked"] for load in loads)
                wall = "/".join(f"{by_load[load]['wall']:.0f}" for load in loads)
                row += f"{checked:>14}{wall:>12}"
                lines.append(row)

    lines += ["", "dout within 10% of its rail, from the falling clock edge (worst bit)"]
    header = f"{'corner':<7}{'netlist':<10}{'port':>4}  {'edge':<6}"
    for load in loads:
        header += f"{f'{load:g}fF':>10}{'bit':>5}"
    lines.append(header)
    for (kind, corner), by_load in groups.items():
        for port in (0, 1):
            for edge in ("rise", "fall"):
                row = f"{corner:<7}{kind:<10}{port:>4}  {edge:<6}"
                for load in loads:
                    worst = max(by_load[load]["ports"][port]["settle " + edge])
                    row += f"{worst[0]:>10.3f}{worst[1]:>5}"
                lines.append(row)

    for key, title in (("slew", "dout transition from 20% to 80% of the supply (worst bit)"),
                       ("past", "dout past 80% (rise) or 20% (fall) of the supply, from the falling "
                                "clock edge (worst bit)")):
        lines += ["", title]
        header = f"{'corner':<7}{'netlist':<10}{'port':>4}  {'edge':<6}"
        for load in loads:
            header += f"{f'{load:g}fF':>10}{'bit':>5}"
        lines.append(header)
        for (kind, corner), by_load in groups.items():
            for port in (0, 1):
                for edge in ("rise", "fall"):
                    row = f"{corner:<7}{kind:<10}{port:>4}  {edge:<6}"
                    for load in loads:
                        entries = by_load[load]["ports"][port][f"{key} {edge}"]
                        if not entries:
                            fail(f"no {key} {edge} figure for port {port} at {load:g} fF")
                        worst = max(entries)
                        row += f"{worst[0]:>10.3f}{worst[1]:>5}"
                    lines.append(row)

    lines += ["", "output hold, next rising edge to the first dout change, when that edge starts "
              "a read of the other word"]
    lines.append(f"{'corner':<7}{'netlist':<10}{'port':>4}  {'load':>6}{'least ns':>10}{'bit':>5}{'median':>8}")
    for (kind, corner), by_load in groups.items():
        for port in (0, 1):
            for load in loads:
                worst, least, median = summary(by_load[load]["ports"][port]["hold"])
                lines.append(f"{corner:<7}{kind:<10}{port:>4}  {load:>4g}fF{least[0]:>10.3f}"
                             f"{least[1]:>5}{median:>8.3f}")

    if not HELD:
        lines += ["", "clock held low after the last read: not simulated (short sequence)"]
        groups_held = {}
    else:
        lines += ["", "clock held low after the last read, word checked "
                  f"{HELD_LOW[0]:g} and {HELD_LOW[1]:g} ns after its falling edge"]
        groups_held = groups
    for (kind, corner), by_load in groups_held.items():
        for port in (0, 1):
            for load in loads:
                held = by_load[load]["ports"][port]["held"]
                state = "word kept" if not held else "lost: " + ", ".join(held[:4])
                lines.append(f"{corner:<7}{kind:<10}{port:>4}  {load:>4g}fF  {state}")
    lines += [""] + notes
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    global SEQUENCE, HELD, PERIOD
    parser = argparse.ArgumentParser(description="SPICE read access of " + MACRO)
    parser.add_argument("outdir")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS))
    parser.add_argument("--load", action="append", type=float,
                        help="fF on each read data pin (default: 20 and 5)")
    parser.add_argument("--sequence", choices=sorted(SEQUENCES), default="full")
    parser.add_argument("--period", type=float, default=PERIOD,
                        help=f"clock period in ns, high half of it (default {PERIOD})")
    parser.add_argument("--reuse", action="store_true",
                        help="keep the log of a deck that is unchanged and ran to its end")
    parser.add_argument("--netlist", help="extracted netlist of the macro (default: the kit's schematic)")
    parser.add_argument("--jobs", type=int, default=4, choices=(1, 2, 3, 4))
    options = parser.parse_args()

    if shutil.which("ngspice") is None:
        fail("ngspice is not on the PATH")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not os.path.isdir(os.path.join(pdk, "sky130A")):
        fail("PDK_ROOT does not hold sky130A")
    netlist = os.path.abspath(options.netlist) if options.netlist else os.path.join(pdk, KIT_NETLIST)
    kind = "layout" if options.netlist else "schematic"
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    corners = options.corner or ["ss", "tt"]
    loads = options.load or list(LOADS_FF)
    if any(not 0.0 < load <= 100.0 for load in loads):
        fail(f"loads {loads} fF are outside 0 to 100 fF")
    SEQUENCE = SEQUENCES[options.sequence]
    HELD = options.sequence == "full"
    if not 5.0 <= options.period <= 50.0:
        fail(f"period {options.period} ns is outside 5 to 50 ns")
    PERIOD = options.period
    outdir = os.path.abspath(options.outdir)

    ports, sizes = read_netlist(netlist)
    check_ports(ports)
    if not sizes:
        fail(f"no devices of the kit found in {netlist}")

    # Model cards inside the kit's device wrappers are copied for every instance,
    # which makes ngspice parse the macro's 140,000 devices in quadratic time.
    # They are moved to top level, and device currents prove the move exact.
    models = {}
    notes = []
    for corner in corners:
        folder = os.path.join(outdir, "models", corner)
        models[corner] = hoisted_models(pdk, corner, folder)
        count, worst = check_models(pdk, corner, models[corner], sizes, folder, 1)
        notes.append(f"models {corner}: cards moved to top level, {count} device currents "
                     f"agree with the kit's library within {worst:.1e}")

    runs = []
    for corner in corners:
        for load in loads:
            folder = os.path.join(outdir, f"{kind}_{corner}_{load:g}ff")
            text, measures = deck(kind, corner, load, models[corner], netlist, ports)
            runs.append((corner, load, folder, text, measures))

    def simulate(run):
        corner, load, folder, text, measures = run
        log, wall = run_ngspice(folder, "read_access", text, 1, options.reuse)
        return evaluate(kind, corner, load, folder, log, measures, wall)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(simulate, runs))

    report(results, os.path.join(outdir, f"report_{kind}.txt"), notes)
    wrong = [f"{result['corner']} {result['load']:g} fF {text}" for result in results for text in result["wrong"]]
    if wrong:
        for text in wrong[:20]:
            print(f"wrong read: {text}")
        fail(f"{len(wrong)} wrong or unsettled reads")
    print(f"PASS sram read access: {len(results)} runs, every read returned its word")


if __name__ == "__main__":
    main()
