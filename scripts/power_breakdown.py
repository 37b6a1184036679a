#!/usr/bin/env python3
"""Power breakdown of one sign-off run's power check.

Reads a sign-off run folder (report.json, power/instances.tsv, power/clocks.log, activity/activity.tcl and the final
netlist in layout/) and writes a plain-text report with reStructuredText tables: sign-off's own power figures, the
instances grouped by clock domain, unit and cell class, the largest groups, the flip-flops with a load enable and the
clock gating candidates. Every input must be read in full: an unparsed line, a missing file, column or figure, or a
register whose clock cannot be traced to a clock port ends the run with exit 1 and the reason.

The self-test (--selftest CASES) runs the script on the hand-made run folders CASES/good*, each of which must pass
with every line of its expected.txt in the report, and on bad copies of them, one for each other folder in CASES:
such a folder holds the files that replace those of its base and a case.txt with 'base NAME' (default good),
'remove PATH' and 'expect TEXT' lines; each bad copy must fail (exit 1) with each TEXT in its message.
"""
import argparse
import glob
import json
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

# INPUTS
REPORT = "report.json"
INSTANCES = "power/instances.tsv"
CLOCKS = "power/clocks.log"
ACTIVITY = "activity/activity.tcl"
NETLIST_GLOB = "layout/*.v"            # the final netlist; the power-and-ground copy (*.pg.v) is left aside
MACRO_LIBERTY_GLOB = "power/*.lib"     # the Liberty views that the run wrote for its macros and partitions
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
OPTIONAL_FIGURES = ("pad_power_mw", "workload_ns", "workload_energy_nj")
# The power check's note on a partition: 'each trg_lane counts with the 5.025 mW of its own run'.
PARTITION_NOTE = re.compile(r"^each (\S+) counts with the ([0-9.eE+-]+) mW of its own run$")

# CELLS
# Standard cells are the kit's; their outputs are these pins. Any other cell needs a Liberty view in the run folder.
STD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
STD_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")           # one input, one output: buffers, inverters, delay cells
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
TIE_CELL = re.compile(r"^TIE")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")
PHYSICAL_NAME = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_|WELLTAP_|DECAP_)")
CLOCK_PIN = "CLK"

# The flow's names: the layout tool's repair names each hold buffer hold<N> (repair_timing -hold), each setup
# rebuffer rebuffer<N> or split<N>, each remapped gate remap<N>; repair_design names slew, load and length buffers
# load_slew<N>, max_length<N>, wire<N> and fanout<N>; buffer_ports names input<N> and output<N>; the top's ECO
# (insert_buffer -buffer_name repeater) names repeater<N>; the tree builder and the top's clock scripts name
# clkbuf_*, and the top's delay chains clkdelay<N> (insert_buffer -buffer_name clkdelay).
NAME_KINDS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_length|max_cap|wire|fanout|repeater)\d*$")),
    ("repair logic", re.compile(r"^(remap|clone|gate_clone)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkdelay|clkload|clkinv_|clkgate)")),
    ("spares", re.compile(r"^spare_")),
]
UNNAMED = re.compile(r"^_\d+_$")
SYNTH_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
ENABLE_SUFFIX = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")

CLASSES = ["clock buffers and gates", "flip-flops", "macros", "logic", "repair logic", "hold buffers",
           "repair buffers", "port buffers", "spares", "tie cells", "physical cells"]
DOMAIN_ORDER = ["core", "lane", "ring", "mixed", "none"]
IDLE_SHARE = 0.1          # output toggles per clock cycle below which an enable-free register counts as idle
LARGEST = 20
ROWS = 40                 # rows of the enable and candidate tables; the rest join in one row
PASS_DEPTH = 8            # buffers and inverters walked through between a pin and the cell behind it
FEEDBACK_DEPTH = 3        # cells between a D pin and the flip-flop's own output, buffers and inverters not counted
FEEDBACK_INPUTS = 10      # inputs of that logic, at most, for the hold analysis
TOLERANCE_MW = 1e-6


class CheckError(Exception):
    pass


# READING
def need_file(folder, relative):
    path = os.path.join(folder, relative)
    if not os.path.isfile(path):
        raise CheckError(f"missing file {relative} in {folder}")
    return path


def read_report(folder):
    path = need_file(folder, REPORT)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise CheckError(f"{REPORT}: not JSON ({error})")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise CheckError(f"{REPORT}: no power check (checks.power)")
    stated = power.get("figures")
    if not isinstance(stated, dict):
        raise CheckError(f"{REPORT}: the power check has no figures")
    figures = {}
    for name in FIGURES + OPTIONAL_FIGURES:
        entry = stated.get(name)
        if entry is None:
            if name in FIGURES:
                raise CheckError(f"{REPORT}: power figure {name} missing from checks.power.figures")
            continue
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise CheckError(f"{REPORT}: power figure {name} has no numeric value: {entry!r}")
        figures[name] = value
    top_level = report.get("figures", {})
    disagree = [name for name in figures if name in top_level and top_level[name] != figures[name]]
    notes = [str(note) for note in power.get("notes", [])]
    items = [f"{item.get('name')}: {item.get('status')}, {item.get('text')}" for item in power.get("items", [])]
    partitions = {}
    rounding = 0.0
    for note in notes:
        match = PARTITION_NOTE.match(note)
        if match:
            partitions[match.group(1)] = float(match.group(2))
            decimals = len(match.group(2).split(".")[1]) if "." in match.group(2) else 0
            rounding = max(rounding, 0.5 * 10 ** -decimals)
    return {"name": report.get("name", "?"), "top": report.get("top", "?"), "verdict": report.get("verdict", "?"),
            "version": report.get("version", "?"), "status": power.get("status", "?"), "figures": figures,
            "notes": notes, "items": items, "partitions": partitions, "rounding": rounding, "disagree": disagree}


def read_instances(folder):
    path = need_file(folder, INSTANCES)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{INSTANCES}: missing column {', '.join(missing)} (header: {' '.join(header)})")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            text = line.rstrip("\n")
            fields = text.split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{INSTANCES} line {number}: unparsed line ({len(fields)} fields, {len(header)} "
                                 f"expected): {text!r}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise CheckError(f"{INSTANCES} line {number}: unparsed line (a power is not a number): {text!r}")
            # Internal power may be slightly negative: a Liberty arc may give a negative internal energy (run 45
            # has -4.5e-15 W on one AND3). Switching and leakage power may not.
            if not name or not cell or not all(math.isfinite(v) for v in values) or values[1] < 0 or values[2] < 0:
                raise CheckError(f"{INSTANCES} line {number}: unparsed line: {text!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise CheckError(f"{INSTANCES} line {number}: total_w is not internal + switching + leakage: {text!r}")
            if name in rows:
                raise CheckError(f"{INSTANCES} line {number}: instance {name} listed twice")
            rows[name] = (cell, values[0] * 1e3, values[1] * 1e3, values[2] * 1e3, values[3] * 1e3)
    if not rows:
        raise CheckError(f"{INSTANCES}: no instance rows")
    return rows


def read_clocks(folder, rows):
    path = need_file(folder, CLOCKS)
    groups = {"sequential": [], "clock": []}
    clocks = {}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            words = text.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
                if words[2] not in rows:
                    raise CheckError(f"{CLOCKS} line {number}: {words[2]} is not in {INSTANCES}")
                groups[words[1]].append(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                try:
                    period, sinks = float(words[2]), int(words[3])
                except ValueError:
                    raise CheckError(f"{CLOCKS} line {number}: unparsed line: {text!r}")
                if period <= 0 or words[1] in clocks:
                    raise CheckError(f"{CLOCKS} line {number}: unparsed line: {text!r}")
                clocks[words[1]] = (period, sinks)
            elif text == "SCRIPT FINISHED" and not finished:
                finished = True
            else:
                raise CheckError(f"{CLOCKS} line {number}: unparsed line: {text!r}")
    if not finished:
        raise CheckError(f"{CLOCKS}: no 'SCRIPT FINISHED' line, the log is cut short")
    if not clocks:
        raise CheckError(f"{CLOCKS}: no CLOCK line")
    if not groups["sequential"]:
        raise CheckError(f"{CLOCKS}: no GROUP sequential line")
    return groups, clocks


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need_file(folder, ACTIVITY)
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set \"::so::activity("):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                raise CheckError(f"{ACTIVITY} line {number}: unparsed line: {line.rstrip()!r}")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
    if not activity:
        raise CheckError(f"{ACTIVITY}: no activity line")
    return activity


def read_liberty_directions(folder):
    """Pin directions of the macros and partitions, from the Liberty views in the run folder."""
    directions = {}
    for path in sorted(glob.glob(os.path.join(folder, MACRO_LIBERTY_GLOB))):
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\[[^\]]*\])|(\S)")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}            # port bit -> direction
        self.instances = {}        # name -> (cell, {pin: net or None})
        self.alias = {}            # net -> net it is assigned from


def read_netlist(folder):
    paths = [p for p in sorted(glob.glob(os.path.join(folder, NETLIST_GLOB))) if not p.endswith(".pg.v")]
    if not paths:
        raise CheckError(f"missing file {NETLIST_GLOB} (the final netlist) in {folder}")
    path = paths[0]
    relative = os.path.relpath(path, folder)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = [(m.start(), m.groups()) for m in TOKEN.finditer(text)]
    position = 0

    def fail(message):
        at = tokens[min(position, len(tokens) - 1)][0] if tokens else 0
        raise CheckError(f"{relative} line {text.count(chr(10), 0, at) + 1}: {message}")

    def peek(offset=0):
        return tokens[position + offset][1] if position + offset < len(tokens) else (None,) * 6

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("the netlist ends early")
        position += 1
        return tokens[position - 1][1]

    def word(groups):
        return groups[0] if groups[0] is not None else groups[1]

    def expect(char):
        groups = take()
        if groups[5] != char:
            fail(f"expected '{char}', read {next(g for g in groups if g is not None)!r}")

    def net_reference():
        groups = take()
        if groups[2] is not None:
            return [None]
        if groups[3] is not None:
            fail("a bare number as a net")
        if groups[5] == "{":
            nets = []
            while True:
                nets.extend(net_reference())
                groups = take()
                if groups[5] == "}":
                    return nets
                if groups[5] != ",":
                    fail("unparsed concatenation")
        name = word(groups)
        if name is None:
            fail(f"expected a net, read {next(g for g in groups if g is not None)!r}")
        if peek()[4] is not None:
            name += take()[4].replace(" ", "")
        return [name]

    netlist = Netlist()
    modules = 0
    while position < len(tokens):
        groups = take()
        keyword = word(groups)
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail("a second module: a flat netlist of one module is expected")
            netlist.module = word(take())
            expect("(")
            while peek()[5] != ")":
                take()
            expect(")")
            expect(";")
        elif keyword in ("input", "output", "inout"):
            bits = None
            if peek()[4] is not None:
                match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", take()[4])
                if not match:
                    fail("unparsed port range")
                high, low = int(match.group(1)), int(match.group(2))
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = word(take())
                if name is None:
                    fail("unparsed port declaration")
                for bit in ([name] if bits is None else [f"{name}[{b}]" for b in bits]):
                    netlist.ports[bit] = keyword
                groups = take()
                if groups[5] == ";":
                    break
                if groups[5] != ",":
                    fail("unparsed port declaration")
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            while take()[5] != ";":
                pass
        elif keyword == "assign":
            left = net_reference()
            expect("=")
            right = net_reference()
            expect(";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            for target, source in zip(left, right):
                if target is not None:
                    netlist.alias[target] = source
        elif keyword == "endmodule":
            continue
        elif keyword is not None:
            cell = keyword
            if peek()[5] == "#":
                fail(f"parameters on an instance of {cell}")
            name = word(take())
            if name is None:
                fail(f"no instance name after {cell}")
            expect("(")
            pins = {}
            while peek()[5] != ")":
                expect(".")
                pin = word(take())
                expect("(")
                if peek()[5] == ")":
                    take()
                else:
                    nets = net_reference()
                    expect(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if peek()[5] == ",":
                    take()
            expect(")")
            expect(";")
            if name in netlist.instances:
                fail(f"instance {name} twice")
            netlist.instances[name] = (cell, pins)
        else:
            fail(f"unparsed statement at {next(g for g in groups if g is not None)!r}")
    if modules != 1:
        raise CheckError(f"{relative}: no module")
    return netlist, relative


class Connectivity:
    """Drivers and loads of each net of the flat netlist."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = {}          # instance -> [(pin, net)]
        self.inputs = {}           # instance -> [(pin, net)]
        unknown = set()
        for name, (cell, pins) in netlist.instances.items():
            outs, ins = [], []
            for pin, net in pins.items():
                direction = self.direction(cell, pin, liberty)
                if direction is None:
                    unknown.add(cell)
                    continue
                net = self.canonical(net)
                if direction == "output":
                    outs.append((pin, net))
                    if net is not None:
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers: {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                else:
                    ins.append((pin, net))
                    if net is not None:
                        self.loads[net].append((name, pin))
            self.outputs[name], self.inputs[name] = outs, ins
        if unknown:
            raise CheckError(f"no pin directions for cell {', '.join(sorted(unknown))}: neither a kit cell nor in a "
                             f"Liberty view of the run ({MACRO_LIBERTY_GLOB})")
        for port, direction in netlist.ports.items():
            net = self.canonical(port)
            if direction == "input":
                self.driver.setdefault(net, ("<port>", port))
            else:
                self.loads[net].append(("<port>", port))

    def canonical(self, net):
        seen = 0
        while net in self.netlist.alias and seen < 100:
            net = self.netlist.alias[net]
            seen += 1
        return net

    @staticmethod
    def direction(cell, pin, liberty):
        if STD_CELL.search(cell):
            return "output" if pin in STD_OUTPUTS else "input"
        pins = liberty.get(cell)
        if pins is None:
            return None
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = pins.get(pin, pins.get(base))
        return "output" if direction == "output" else ("input" if direction else None)


# CLASSES AND NAMES
def base_cell(cell):
    return STD_CELL.sub("", cell)


def name_kind(name):
    for kind, pattern in NAME_KINDS:
        if pattern.match(name):
            return kind
    return None


def cell_class(name, cell, groups_of, macros):
    if PHYSICAL_CELL.match(cell) or PHYSICAL_NAME.match(name):
        return "physical cells"
    kind = name_kind(name)
    if kind == "spares":
        return "spares"
    if name in groups_of["clock"] or CLOCK_GATE_CELL.match(cell) or kind == "clock tree":
        return "clock buffers and gates"
    if name in macros:
        return "macros"
    if REGISTER_CELL.match(cell) or name in groups_of["sequential"]:
        return "flip-flops"
    if TIE_CELL.match(cell):
        return "tie cells"
    if kind in ("hold buffers", "repair buffers", "port buffers", "repair logic"):
        return kind
    return "logic"


def name_unit(name, cls, top, hierarchy):
    if cls == "physical cells":
        return "physical cells"
    if "." in name:
        return name.split(".", 1)[0]
    kind = name_kind(name)
    if kind:
        return kind
    if UNNAMED.match(name):
        return "unnamed synthesis cells"
    match = re.match(r"^(u_\w+?)_\d+$", name)
    if match and match.group(1) in hierarchy:
        return match.group(1)
    if name in hierarchy:
        return name
    if SYNTH_SUFFIX.search(name) or re.search(r"\[\d+\]$", name):
        return f"{top} top level"
    return "other: " + re.sub(r"\d+", "#", name)


def generalize(name):
    """A register's bus: bit indices and the synthesis suffix go, and numbered copies of a unit join."""
    name = SYNTH_SUFFIX.sub("", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    parts = name.split(".")
    parts = [re.sub(r"^(u_[A-Za-z_]+?)\d+$", r"\1*", part) for part in parts]
    return ".".join(parts)


def clock_domain(port):
    return re.sub(r"\d*_clk$", "", port)


# CLOCK TRACING
class ClockTracer:
    def __init__(self, connectivity, clock_ports):
        self.c = connectivity
        self.clock_ports = clock_ports
        self.memo = {}

    def trace(self, net, start):
        """The clock port behind a clock net, through buffers, inverters, delay cells and clock gates, and whether a
        clock gate lies on the way. Raises CheckError with the path if it ends anywhere else."""
        path = []              # (net, whether a clock gate drives it)
        seen = set()
        current = net
        while True:
            if current in self.memo:
                result = self.memo[current]
                break
            if current is None:
                raise CheckError(f"register {start}: clock pin tied to a constant")
            if current in seen or len(path) > 64:
                raise CheckError(f"register {start}: clock path loops at net {current}")
            seen.add(current)
            names = " <- ".join([n for n, _g in path] + [current])
            driver = self.c.driver.get(current)
            if driver is None:
                raise CheckError(f"register {start}: clock net {current} has no driver (path {names})")
            instance, pin = driver
            if instance == "<port>":
                if pin not in self.clock_ports:
                    raise CheckError(f"register {start}: clock path reaches port {pin}, which is no clock "
                                     f"(path {names})")
                result = (pin, False)
                self.memo[current] = result
                break
            cell = self.c.netlist.instances[instance][0]
            inputs = dict(self.c.inputs[instance])
            if CLOCK_GATE_CELL.match(cell):
                path.append((current, True))
                current = inputs.get(CLOCK_PIN)
            elif PASS_CELL.match(cell) and len(inputs) == 1:
                path.append((current, False))
                current = next(iter(inputs.values()))
            else:
                raise CheckError(f"register {start}: clock net {current} is driven by {instance} ({cell}), which is "
                                 f"no clock buffer, inverter, delay cell or clock gate (path {names})")
        # A net is gated where a clock gate lies between it and the port: walk back from the port's end.
        port, gated = result
        for step, gate in reversed(path):
            gated = gated or gate
            self.memo[step] = (port, gated)
        return self.memo[path[0][0]] if path else result


# CELL FUNCTIONS AND HOLD ANALYSIS
def cell_function(cell, pins):
    """The Boolean function of a kit cell as (input pins, function of a dict pin -> bool), or None."""
    if not STD_CELL.search(cell):
        return None
    base = re.sub(r"x\d+[a-z0-9]*$", "", base_cell(cell))
    match = re.match(r"^(AND|NAND|OR|NOR)([2-5])$", base)
    if match:
        kind, names = match.group(1), list("ABCDE"[:int(match.group(2))])
        if set(names) - set(pins):
            return None
        if kind in ("AND", "NAND"):
            return names, lambda v: all(v[p] for p in names) != (kind == "NAND")
        return names, lambda v: any(v[p] for p in names) != (kind == "NOR")
    match = re.match(r"^(XOR|XNOR)2$", base)
    if match:
        inverted = match.group(1) == "XNOR"
        return ["A", "B"], lambda v: (v["A"] != v["B"]) != inverted
    match = re.match(r"^MAJ(I?)$", base)
    if match:
        inverted = bool(match.group(1))
        return ["A", "B", "C"], lambda v: (v["A"] + v["B"] + v["C"] >= 2) != inverted
    match = re.match(r"^(AO|OA)(I?)([1-5]+)$", base)
    if match:
        kind, inverted, groups = match.group(1), bool(match.group(2)), []
        for index, size in enumerate(match.group(3)):
            letter = "ABCDE"[index]
            if size == "1":
                names = [letter if letter in pins else f"{letter}1"]
            else:
                names = [f"{letter}{k}" for k in range(1, int(size) + 1)]
            groups.append(names)
        names = [p for group in groups for p in group]
        if set(names) - set(pins):
            return None
        if kind == "AO":
            return names, lambda v: any(all(v[p] for p in g) for g in groups) != inverted
        return names, lambda v: all(any(v[p] for p in g) for g in groups) != inverted
    return None


def hold_analysis(c, name, registers, info):
    """Whether a flip-flop holds through feedback logic, and its enables.

    The cells between the D pin and the flip-flop's own output (at most FEEDBACK_DEPTH cells deep, buffers and
    inverters not counted) are evaluated as one function of their other inputs (each traced back through buffers and
    inverters to one variable) and of the stored value Q. An input assignment holds where D equals Q for both values
    of Q, and loads where D does not depend on Q. An input is an enable where flipping it alone turns a holding
    assignment into one that loads a value some other input can change (a reset loads a constant and is none).
    Returns None without feedback, else a dict with the enables (possibly none: feedback that is no load enable,
    such as a counter's or a CRC's) and the number of inputs."""
    pins = c.netlist.instances[name][1]
    own = {net for pin, net in c.outputs[name] if net is not None}
    own_inverted = {net: pin == "QN" for pin, net in c.outputs[name] if net is not None}
    path = {}
    memo = {}

    def function_of(instance):
        if instance in registers or instance not in info:
            return None
        if info[instance]["class"] in ("clock buffers and gates", "macros", "physical cells"):
            return None
        found = cell_function(c.netlist.instances[instance][0], c.netlist.instances[instance][1])
        return found

    def reaches(net, depth):
        root, _inversions, chain = walk_back(c, net)
        if own & set(chain):
            return True
        driver = c.driver.get(root)
        if depth == 0 or not driver or driver[0] == "<port>":
            return False
        key = (driver[0], depth)
        if key in memo:
            return memo[key]
        memo[key] = False
        function = function_of(driver[0])
        if function is None:
            return False
        hit = False
        for pin, input_net in c.inputs[driver[0]]:
            if reaches(input_net, depth - 1):
                hit = True
        if hit:
            path[driver[0]] = function
        memo[key] = hit
        return hit

    d_net = c.canonical(pins["D"])
    if not reaches(d_net, FEEDBACK_DEPTH):
        return None
    # Inputs of the cone: each a net behind buffers and inverters. Cells that drive several of them, or that combine
    # the cone's inputs again (an enable and its complement gated with a reset), join the cone while it stays small.
    def leaves():
        found = set()
        for instance in path:
            for pin, net in c.inputs[instance]:
                root, _inversions, chain = walk_back(c, net)
                if own & set(chain):
                    continue
                driver = c.driver.get(root)
                if driver and driver[0] in path:
                    continue
                found.add(root)
        return found

    variables = leaves()
    for _round in range(2):
        grown = False
        for root in sorted(variables):
            driver = c.driver.get(root)
            if not driver or driver[0] == "<port>" or driver[0] in path:
                continue
            function = function_of(driver[0])
            if function is None:
                continue
            inputs = {walk_back(c, net)[0] for _pin, net in c.inputs[driver[0]]}
            if len(inputs - variables) <= 1 and not (own & inputs):
                path[driver[0]] = function
                grown = True
        if not grown:
            break
        variables = leaves()
    variables = sorted(variables)
    if len(variables) > FEEDBACK_INPUTS:
        return {"enables": [], "updates": [], "inputs": len(variables), "wide": True}

    def value(net, assignment, q, cache):
        root, inversions, chain = walk_back(c, net)
        hit = own & set(chain)
        if hit:
            result = (not q) if own_inverted[next(iter(hit))] else q
        elif root in cache:
            result = cache[root]
        else:
            driver = c.driver.get(root)
            if driver and driver[0] in path:
                names, function = path[driver[0]]
                inputs = dict(c.inputs[driver[0]])
                result = bool(function({p: value(inputs[p], assignment, q, cache) for p in names}))
            else:
                result = assignment[root]
            cache[root] = result
        return result != bool(inversions % 2)

    size = len(variables)
    table = {}
    for bits in range(1 << size):
        assignment = {v: bool(bits >> i & 1) for i, v in enumerate(variables)}
        table[bits] = tuple(value(d_net, assignment, q, {}) for q in (False, True))
    holds = [bits for bits, (low, high) in table.items() if not low and high]
    loads = {bits for bits, (low, high) in table.items() if low == high}
    hold_set = set(holds)
    enables, updates = [], []
    for i, variable in enumerate(variables):
        flip = 1 << i
        loaded = updated = False
        for bits in holds:
            other = bits ^ flip
            if other in hold_set:
                continue
            data = any(other ^ (1 << j) in loads and table[other ^ (1 << j)][0] != table[other][0]
                       for j in range(size) if j != i)
            if other in loads and data:
                loaded = True
                break
            if other not in loads:
                updated = True
        if loaded:
            enables.append(variable)
        elif updated:
            updates.append(variable)
    return {"enables": enables, "updates": updates, "inputs": size, "wide": False, "holds": bool(holds)}


# ANALYSIS
def walk_back(c, net, limit=PASS_DEPTH):
    """The net behind a chain of buffers and inverters, the number of inversions, and the nets on the way."""
    inversions = 0
    chain = [net]
    for _ in range(limit):
        driver = c.driver.get(net)
        if driver is None or driver[0] == "<port>":
            break
        cell = c.netlist.instances[driver[0]][0]
        inputs = c.inputs[driver[0]]
        if not PASS_CELL.match(cell) or len(inputs) != 1:
            break
        inversions += 1 if INVERTER_CELL.match(cell) else 0
        net = inputs[0][1]
        chain.append(net)
    return net, inversions, chain


def analyse(folder, idle_share):
    report = read_report(folder)
    rows = read_instances(folder)
    groups, clocks = read_clocks(folder, rows)
    activity = read_activity(folder)
    netlist, netlist_path = read_netlist(folder)
    liberty = read_liberty_directions(folder)
    c = Connectivity(netlist, liberty)
    clock_ports = {name for name in clocks}
    for port in clock_ports:
        if netlist.ports.get(port) != "input":
            raise CheckError(f"{CLOCKS}: clock {port} is no input port of the netlist")
    tracer = ClockTracer(c, clock_ports)

    groups_of = {key: set(value) for key, value in groups.items()}
    macros = {name for name, (cell, *_rest) in rows.items() if not STD_CELL.search(cell)
              and not PHYSICAL_CELL.match(cell) and not PHYSICAL_NAME.match(name)}
    hierarchy = {name.split(".", 1)[0] for name in rows if "." in name} | macros
    partitions = {name for name in macros if rows[name][0] in report["partitions"]}
    for cell in sorted({rows[name][0] for name in macros}):
        names = [name for name in macros if rows[name][0] == cell]
        if cell not in report["partitions"] and all(rows[name][4] == 0.0 for name in names):
            raise CheckError(f"{INSTANCES}: {cell} ({', '.join(sorted(names)[:3])}) has no power in the table and no "
                             f"figure in the power check's notes ('each {cell} counts with the N mW of its own run')")
    for cell in sorted(report["partitions"]):
        if not any(rows[name][0] == cell for name in macros):
            raise CheckError(f"{REPORT}: the power check counts {cell}, which no row of {INSTANCES} holds")
    top = report["top"]

    info = {}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        cls = cell_class(name, cell, groups_of, macros)
        info[name] = {"cell": cell, "class": cls, "unit": name_unit(name, cls, top, hierarchy),
                      "power": (internal, switching, leakage, total)}

    # Registers: the sign-off's sequential group and every register cell.
    registers = [name for name in rows if info[name]["class"] in ("flip-flops", "macros")
                 or (info[name]["class"] == "spares" and REGISTER_CELL.match(rows[name][0]))]
    registers = sorted(set(registers) | (groups_of["sequential"]))
    not_in_netlist = [name for name in rows if name not in netlist.instances]
    for name in registers + sorted(groups_of["clock"]):
        if name not in netlist.instances:
            raise CheckError(f"register or clock cell {name} of {INSTANCES} is not in the netlist {netlist_path}: "
                             f"its clock cannot be traced")
    missing_rows = [name for name in netlist.instances if name not in rows]

    # Clock domains of registers, macros and clock cells.
    sinks = Counter()
    for name in registers:
        entry = info[name]
        cell, pins = netlist.instances[name]
        if STD_CELL.search(cell):
            if CLOCK_PIN not in pins:
                raise CheckError(f"register {name} ({cell}): no {CLOCK_PIN} pin connected, its clock cannot be traced")
            port, gated = tracer.trace(c.canonical(pins[CLOCK_PIN]), name)
            entry["clock"], entry["gated"] = [port], gated
            entry["domain"] = clock_domain(port)
            sinks[port] += 1
        else:
            ports = []
            for pin, net in c.inputs[name]:
                driver = c.driver.get(net)
                if driver is None:
                    continue
                clocky = driver[0] == "<port>" and driver[1] in clock_ports or (
                    driver[0] != "<port>" and (driver[0] in groups_of["clock"]
                                               or info.get(driver[0], {}).get("class") == "clock buffers and gates"))
                if not clocky:
                    continue
                port, _gated = tracer.trace(net, f"{name} pin {pin}")
                ports.append(port)
            if not ports:
                raise CheckError(f"register {name} ({cell}): no pin reaches a clock port, its clock cannot be traced")
            entry["clock"] = sorted(set(ports))
            for port in entry["clock"]:
                sinks[port] += 1
            domains = {clock_domain(port) for port in ports}
            entry["domain"] = domains.pop() if len(domains) == 1 else "mixed"
            entry["gated"] = False
    for name in sorted(set(groups_of["clock"]) | {n for n in rows if info[n]["class"] == "clock buffers and gates"}):
        entry = info[name]
        if name not in netlist.instances:
            raise CheckError(f"clock cell {name} is not in the netlist {netlist_path}")
        cell = entry["cell"]
        inputs = dict(c.inputs[name])
        net = inputs.get(CLOCK_PIN) if CLOCK_GATE_CELL.match(cell) else (
            next(iter(inputs.values())) if len(inputs) == 1 else None)
        if net is None:
            raise CheckError(f"clock cell {name} ({cell}): no clock input to trace")
        port, gated = tracer.trace(net, f"clock cell {name}")
        entry["clock"], entry["domain"], entry["gated"] = [port], clock_domain(port), gated

    # Logic: the domains, units and buses of the registers that each cell drives, by the cones behind the registers'
    # and macros' data pins and the clock gates' enables, and the output ports.
    MANY = "*several*"
    state = {}

    def merge(name, bus, unit, domains, port):
        current = state.get(name)
        if current is None:
            current = state[name] = {"bus": set(), "unit": set(), "domain": set(), "port": False}
        changed = False
        for key, value in (("bus", bus), ("unit", unit)):
            target = current[key]
            if MANY in target or value is None:
                continue
            values = value if isinstance(value, set) else {value}
            for item in values:
                if item not in target:
                    if len(target) >= 1:
                        target.clear()
                        target.add(MANY)
                        changed = True
                        break
                    target.add(item)
                    changed = True
        if not domains <= current["domain"]:
            current["domain"] |= domains
            changed = True
        if port and not current["port"]:
            current["port"] = True
            changed = True
        return changed

    def is_cone_cell(name):
        return name in info and info[name]["class"] not in ("flip-flops", "macros", "clock buffers and gates",
                                                            "physical cells") and name not in registers

    work = []
    for name in registers:
        entry = info[name]
        domains = {entry["domain"]} if entry["domain"] != "mixed" else {clock_domain(p) for p in entry["clock"]}
        for pin, net in c.inputs[name]:
            if pin == CLOCK_PIN:
                continue
            driver = c.driver.get(net)
            if driver and driver[0] != "<port>" and is_cone_cell(driver[0]):
                if merge(driver[0], generalize(name), entry["unit"], domains, False):
                    work.append(driver[0])
    for name, entry in info.items():
        if entry["class"] == "clock buffers and gates" and CLOCK_GATE_CELL.match(entry["cell"]):
            for pin, net in c.inputs[name]:
                if pin == CLOCK_PIN:
                    continue
                driver = c.driver.get(net)
                if driver and driver[0] != "<port>" and is_cone_cell(driver[0]):
                    if merge(driver[0], "clock gate " + generalize(name), entry["unit"], {entry["domain"]}, False):
                        work.append(driver[0])
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        driver = c.driver.get(c.canonical(port))
        if driver and driver[0] != "<port>" and is_cone_cell(driver[0]):
            if merge(driver[0], None, None, set(), True):
                work.append(driver[0])
    while work:
        name = work.pop()
        current = state[name]
        for pin, net in c.inputs.get(name, []):
            driver = c.driver.get(net)
            if driver and driver[0] != "<port>" and is_cone_cell(driver[0]):
                if merge(driver[0], set(current["bus"]), set(current["unit"]), set(current["domain"]), current["port"]):
                    work.append(driver[0])
    for name, entry in info.items():
        if "domain" in entry:
            continue
        cone = state.get(name)
        domains = cone["domain"] if cone else set()
        entry["domain"] = "none" if not domains else (next(iter(domains)) if len(domains) == 1 else "mixed")
        if cone and cone["bus"] and MANY not in cone["bus"]:
            entry["drives"] = next(iter(cone["bus"]))
        elif cone and cone["unit"] and MANY not in cone["unit"]:
            entry["drives"] = next(iter(cone["unit"])) + " (several buses)"
        elif cone and cone["unit"]:
            entry["drives"] = "several units"
        elif cone and cone["port"]:
            entry["drives"] = "output ports only"
        else:
            entry["drives"] = "no register or port"
        if cone and cone["unit"] and MANY not in cone["unit"]:
            entry["drives_unit"] = next(iter(cone["unit"]))
        elif cone and cone["unit"]:
            entry["drives_unit"] = "shared by several units"
        elif cone and cone["port"]:
            entry["drives_unit"] = "to output ports only"
        else:
            entry["drives_unit"] = "driving no register or port"

    # Flip-flops with a load enable and the clock part of each register.
    references = defaultdict(list)
    for name in registers:
        entry = info[name]
        cell, pins = netlist.instances[name]
        if not STD_CELL.search(cell):
            continue
        clk = activity.get(f"{name}.{CLOCK_PIN}")
        entry["clock_rate"] = clk[0] if clk else None
        output_rates = [activity[f"{name}.{pin}"][0] for pin in ("QN", "Q") if f"{name}.{pin}" in activity]
        entry["output_rate"] = max(output_rates) if output_rates else None
        quiet_inputs = all(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] == 0.0 for pin, _net in c.inputs[name]
                           if pin != CLOCK_PIN)
        if entry["output_rate"] == 0.0 and quiet_inputs and clk and clk[0] > 0:
            references[cell].append((entry["power"][0] / clk[0], name, entry["clock"][0]))
    energy = {}
    for name in registers:
        entry = info[name]
        cell = entry["cell"]
        if not STD_CELL.search(cell) or cell in energy:
            continue
        if references.get(cell):
            energy[cell] = (statistics.median(e for e, _n, _p in references[cell]), "same cell",
                            len(references[cell]))
            continue
        same_base = [e for other, items in references.items() if base_cell(other) == base_cell(cell)
                     for e, _n, _p in items]
        family = re.sub(r"x\d+[a-z]*$", "", base_cell(cell))
        same_family = [e for other, items in references.items()
                       if re.sub(r"x\d+[a-z]*$", "", base_cell(other)) == family for e, _n, _p in items]
        if same_base:
            energy[cell] = (statistics.median(same_base), "same cell, other threshold voltage", len(same_base))
        elif same_family:
            energy[cell] = (statistics.median(same_family), f"same family ({family}), other drive", len(same_family))
        else:
            energy[cell] = (None, "no quiet register of the family", 0)

    registers_set = set(registers)
    shared = Counter()
    for name in registers:
        entry = info[name]
        cell, pins = netlist.instances[name]
        if not STD_CELL.search(cell) or entry["class"] == "spares":
            continue
        e, _how, _n = energy[cell]
        rate = entry.get("clock_rate")
        entry["clock_part"] = min(e * rate, entry["power"][3]) if e is not None and rate else None
        entry["suffix_enable"] = bool(ENABLE_SUFFIX.search(name))
        entry["feedback"] = False
        if "D" not in pins:
            continue
        found = hold_analysis(c, name, registers_set, info)
        if found is None:
            continue
        entry["feedback"] = True
        entry["hold"] = found
        for net in found["enables"] or found["updates"]:
            shared[net] += 1
    for name in registers:
        found = info[name].get("hold")
        if not found:
            continue
        choices = found["enables"] or found["updates"]
        if choices:
            best = max(choices, key=lambda n: (shared[n], n))
            driver = c.driver.get(best)
            info[name]["enable"] = best if not driver else (
                f"{best} (port)" if driver[0] == "<port>" else f"{best} from {driver[0]}")
            info[name]["enable_kind"] = "loads" if found["enables"] else "updates"
        else:
            info[name]["enable"] = None

    return {"report": report, "rows": rows, "info": info, "clocks": clocks, "groups": groups, "registers": registers,
            "sinks": sinks, "macros": macros, "partitions": partitions, "energy": energy, "references": references,
            "not_in_netlist": not_in_netlist, "missing_rows": missing_rows, "netlist": netlist_path,
            "idle_share": idle_share, "folder": folder, "activity_count": len(activity)}


# WRITING
def table(headers, body, align=None):
    cells = [[str(h) for h in headers]] + [[str(v) for v in row] for row in body]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    widths = [max(w, 2) for w in widths]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(f"{v:{a}{w}}" for v, a, w in zip(row, align, widths)).rstrip()

    out = [rule, line(cells[0]), rule]
    out += [line(row) for row in cells[1:]]
    out.append(rule)
    return "\n".join(out)


def mw(value, digits=4):
    return f"{value:.{digits}f}"


def sum_power(names, info):
    totals = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for i, v in enumerate(info[name]["power"]):
            totals[i] += v
    return totals


def grouped(info, key, names=None):
    buckets = defaultdict(list)
    for name in (names if names is not None else info):
        buckets[key(name)].append(name)
    return buckets


def power_table(buckets, info, order=None, total_row=True, label="group"):
    keys = list(buckets)
    if order:
        keys = [k for k in order if k in buckets] + sorted(k for k in buckets if k not in order)
    else:
        keys.sort(key=lambda k: -sum_power(buckets[k], info)[3])
    body = []
    grand = [0.0] * 4
    count = 0
    for k in keys:
        p = sum_power(buckets[k], info)
        grand = [a + b for a, b in zip(grand, p)]
        count += len(buckets[k])
        body.append([k, mw(p[0]), mw(p[1]), mw(p[2]), mw(p[3]), len(buckets[k])])
    if total_row:
        body.append(["all", mw(grand[0]), mw(grand[1]), mw(grand[2]), mw(grand[3]), count])
    return table([label, "internal mW", "switching mW", "leakage mW", "total mW", "count"], body)


def write_report(result, out):
    r = result
    report, info, rows = r["report"], r["info"], r["rows"]
    figures = report["figures"]
    lines = []
    say = lines.append
    title = f"Power breakdown of {report['name']} (top {report['top']})"
    say(title)
    say("=" * len(title))
    say("")
    say(f"Run folder: {os.path.abspath(r['folder'])}")
    say(f"Read in full: {REPORT} (sign-off {report['version']}, verdict {report['verdict']}, power check "
        f"{report['status']}), {INSTANCES} ({len(rows)} rows), {CLOCKS}, {ACTIVITY} ({r['activity_count']} pins and "
        f"ports), the netlist {r['netlist']}.")
    say("All powers in mW, from instances.tsv (watts there), at the power check's run, mode and corner.")
    say("")

    # 1. Figures
    say("1. Sign-off's power figures")
    say("----------------------------")
    say("")
    say("From report.json, checks.power.figures, as written there:")
    say("")
    say(table(["figure", "value"], [[name, repr(figures[name])] for name in FIGURES + OPTIONAL_FIGURES
                                    if name in figures]))
    say("")
    if report["disagree"]:
        say(f"The report's top-level figures differ from the check's for: {', '.join(report['disagree'])}.")
    else:
        say("The report's top-level figures equal the check's.")
    say("")
    say("The power check's items and notes, as written:")
    say("")
    for item in report["items"]:
        say(f"- {item}")
    for note in report["notes"]:
        say(f"- note: {note}")
    say("")
    all_rows = sum_power(rows, info)
    macro_rows = sorted(r["macros"])
    partitions = sorted(r["partitions"])
    banks = [name for name in macro_rows if name not in r["partitions"]]
    own = [name for name in rows if name not in r["macros"]]
    own_sum = sum_power(own, info)[3]
    bank_sum = sum_power(banks, info)[3]
    part_sum = sum_power(partitions, info)[3]
    if not partitions:
        diff = all_rows[3] - figures["power_mw"]
        say(f"Sum of instances.tsv total_w: {mw(all_rows[3], 6)} mW against power_mw {mw(figures['power_mw'], 6)} "
            f"mW: difference {diff:+.6f} mW ({100 * diff / figures['power_mw']:+.4f} %).")
        if banks:
            say(f"Of the rows, macros {mw(bank_sum, 6)} mW ({len(banks)}), the level's own cells {mw(own_sum, 6)} mW.")
        say("")
    else:
        counted = {}
        for name in partitions:
            counted.setdefault(rows[name][0], []).append(name)
        part_body = []
        part_total = 0.0
        for cell, names in sorted(counted.items()):
            each = report["partitions"][cell]
            part_total += each * len(names)
            part_body.append((cell, len(names), each))
        fixed = figures["power_mw"] - all_rows[3] - part_total
        bank_cells = Counter(rows[name][0] for name in banks)
        say("The top's power_mw holds its own cells, the macros' Liberty power (both rows of instances.tsv), each "
            "partition at the figure that the check's note states, and a fixed figure for each macro that the rows "
            "do not hold (the remainder, spread evenly over the macros):")
        say("")
        body = [["the top's own cells (rows, macros and partitions left out)", mw(own_sum, 6), len(own)]]
        for cell, count in sorted(bank_cells.items()):
            names = [n for n in banks if rows[n][0] == cell]
            body.append([f"macros {cell}, Liberty power (rows)", mw(sum_power(names, info)[3], 6), count])
        body.append([f"partition rows (zero in the table)", mw(part_sum, 6), len(partitions)])
        for cell, count, each in part_body:
            body.append([f"partitions {cell}: {count} x {each} mW (the check's note)", mw(count * each, 6), count])
        per_bank = fixed / len(banks) if banks else float("nan")
        body.append([f"macros, fixed figure: remainder {mw(fixed, 6)} mW = {len(banks)} x {mw(per_bank, 4)} mW",
                     mw(fixed, 6), len(banks)])
        body.append(["power_mw (report.json)", mw(figures["power_mw"], 6), ""])
        say(table(["part", "mW", "count"], body))
        say("")
        say(f"Sum of instances.tsv total_w: {mw(all_rows[3], 6)} mW; power_mw minus that sum: "
            f"{mw(figures['power_mw'] - all_rows[3], 6)} mW, of which the partitions "
            f"{mw(part_total, 6)} mW by the note and the rest {mw(fixed, 6)} mW. The note states the partition's "
            f"figure to within {report['rounding']:g} mW, so the fixed figure is good to "
            f"{len(partitions) * report['rounding']:.4f} mW in all.")
        macro_expected = bank_sum + part_total + fixed
        say(f"macro_power_mw {mw(figures['macro_power_mw'], 6)} mW against macro rows + partitions + fixed "
            f"figure {mw(macro_expected, 6)} mW: difference {figures['macro_power_mw'] - macro_expected:+.6f} mW.")
        say("")
    # Sign-off's own groups against the rows.
    clock_rows = set(r["groups"]["clock"])
    seq_rows = set(r["groups"]["sequential"]) - set(r["macros"])
    comb_rows = [n for n in own if n not in clock_rows and n not in seq_rows]
    body = [["clock_power_mw", "GROUP clock of clocks.log", len(clock_rows), mw(sum_power(clock_rows, info)[3], 6),
             mw(figures["clock_power_mw"], 6)],
            ["sequential_power_mw", "GROUP sequential, macros left out", len(seq_rows),
             mw(sum_power(seq_rows, info)[3], 6), mw(figures["sequential_power_mw"], 6)],
            ["combinational_power_mw", "every other row of the level's own", len(comb_rows),
             mw(sum_power(comb_rows, info)[3], 6), mw(figures["combinational_power_mw"], 6)],
            ["internal_power_mw", "all rows", len(rows), mw(all_rows[0], 6), mw(figures["internal_power_mw"], 6)],
            ["switching_power_mw", "all rows", len(rows), mw(all_rows[1], 6), mw(figures["switching_power_mw"], 6)],
            ["leakage_power_mw", "all rows", len(rows), mw(all_rows[2], 6), mw(figures["leakage_power_mw"], 6)]]
    say("Sign-off's split against the rows of instances.tsv (the groups that clocks.log names):")
    say("")
    say(table(["figure", "rows summed here", "rows", "sum mW", "report mW"], body, ["<", "<", ">", ">", ">"]))
    say("")

    # Clocks
    say("Clocks (clocks.log's CLOCK lines) and the clock sinks traced here")
    say("")
    body = []
    for port, (period, sinks) in sorted(r["clocks"].items()):
        body.append([port, clock_domain(port), f"{period * 1e9:.4f}", f"{1e-9 / period:.4f}", sinks,
                     r["sinks"].get(port, 0)])
    say(table(["clock", "domain", "period ns", "GHz", "sinks (clocks.log)", "sinks traced"], body))
    say("")
    say("A traced sink is a register, or a macro or partition with a clock pin, reached from the port through clock "
        "buffers, inverters, delay cells and clock gates (ICG*, CLK to GCLK); a macro counts once for each clock.")
    say("")

    # 2. Groups
    say("2. Instances by clock domain, unit and cell class")
    say("-------------------------------------------------")
    say("")
    if partitions:
        say(f"The tables of sections 2 and 3 hold the rows of instances.tsv ({mw(all_rows[3], 4)} mW); the "
            f"partitions and the macros' fixed figure ({mw(figures['power_mw'] - all_rows[3], 4)} mW, section 1) "
            f"stand outside them.")
        say("")
    say("Clock domain: registers and clock cells by the port their clock pin traces back to (a macro or partition "
        "with pins on several domains is 'mixed'); logic, buffers and tie cells by the domains of the registers, "
        "macros and clock gates that they drive through logic (their data cone), 'mixed' where several, 'none' "
        "where they drive only output ports or nothing; physical cells and unloaded spares are 'none'.")
    say("")
    say(power_table(grouped(info, lambda n: info[n]["domain"]), info, DOMAIN_ORDER, label="domain"))
    say("")
    say("The same by cell class within each domain:")
    say("")
    buckets = grouped(info, lambda n: f"{info[n]['domain']}: {info[n]['class']}")
    order = [f"{d}: {c}" for d in DOMAIN_ORDER for c in CLASSES]
    say(power_table(buckets, info, order, label="domain: class"))
    say("")
    say("Unit, by name: the first level of the instance name (u_eb, u_accum, ...); cells with a flat name by the "
        "flow's name patterns (clock tree clkbuf_*/clkdelay*, hold buffers hold*, repair buffers rebuffer*, "
        "load_slew*, max_length*, ..., repair logic remap*, port buffers input*/output*, spares spare_*); "
        "synthesis's flat names (_N_) as 'unnamed synthesis cells'; the level's own registers as its top level.")
    say("")
    say(power_table(grouped(info, lambda n: info[n]["unit"]), info, label="unit"))
    say("")
    say("Unit, with each cell of a flat name (unnamed synthesis cells, hold, repair and port buffers, repair logic, "
        "tie cells) given to the unit whose registers its data cone reaches; hierarchical names keep their unit:")
    say("")

    def attributed(n):
        entry = info[n]
        if entry["unit"] in ("unnamed synthesis cells", "hold buffers", "repair buffers", "port buffers",
                             "repair logic") or (entry["class"] == "tie cells" and "." not in n
                                                 and entry["unit"] != "spares"):
            return entry.get("drives_unit", entry["unit"])
        return entry["unit"]

    say(power_table(grouped(info, attributed), info, label="unit (flat names given to their loads)"))
    say("")
    say("Cell class: clock buffers and gates (GROUP clock of clocks.log, ICG*, the flow's clock tree names); "
        "flip-flops (DFF*, SDF*, GROUP sequential); macros; logic; repair logic (remap*); hold buffers (hold*); "
        "repair buffers (rebuffer*, split*, load_slew*, max_length*, wire*, fanout*, repeater*); port buffers "
        "(input*, output*); spares (spare_*, of any cell); tie cells (TIE*); physical cells (fill, tap, decap, "
        "edge).")
    say("")
    say(power_table(grouped(info, lambda n: info[n]["class"]), info, CLASSES, label="class"))
    say("")
    missing = Counter(info[n]["class"] for n in r["not_in_netlist"])
    say(f"Rows of instances.tsv not in the netlist: {len(r['not_in_netlist'])} "
        f"({', '.join(f'{k} {v}' for k, v in sorted(missing.items())) or 'none'}); netlist instances without a row: "
        f"{len(r['missing_rows'])}.")
    say("")

    # 3. Largest groups
    def group_key(n):
        entry = info[n]
        cls = entry["class"]
        if cls == "flip-flops":
            return f"registers {generalize(n)}"
        if cls == "macros":
            return f"macros {generalize(n)} ({entry['cell']})"
        if cls == "clock buffers and gates":
            if CLOCK_GATE_CELL.match(entry["cell"]):
                return f"clock gates {generalize(n)}"
            return f"clock tree buffers, {entry['clock'][0]}{' behind clock gates' if entry.get('gated') else ''}"
        if cls in ("spares", "physical cells"):
            return cls
        return f"{cls} driving {entry.get('drives', '?')}"

    buckets = grouped(info, group_key)
    largest = sorted(buckets, key=lambda k: -sum_power(buckets[k], info)[3])[:LARGEST]
    say(f"3. The {LARGEST} largest groups")
    say("-" * len(f"3. The {LARGEST} largest groups"))
    say("")
    say("Registers by bus (bit indices and synthesis suffixes dropped, numbered copies of a unit joined as u_name*); "
        "clock gates by name; clock tree buffers by clock; macros by name; logic, tie cells, hold, repair and port "
        "buffers by the register bus that their data cone reaches (a unit where it reaches several buses of one "
        "unit).")
    say("")
    body = []
    total = sum_power(rows, info)[3]
    for rank, key in enumerate(largest, start=1):
        p = sum_power(buckets[key], info)
        body.append([rank, key, mw(p[0]), mw(p[1]), mw(p[2]), mw(p[3]), f"{100 * p[3] / total:.1f}",
                     len(buckets[key])])
    say(table(["rank", "group", "internal mW", "switching mW", "leakage mW", "total mW", "% of rows", "count"], body,
              [">", "<", ">", ">", ">", ">", ">", ">"]))
    say("")

    # 4. Enables
    say("4. Flip-flops with a load enable, and clock gating candidates")
    say("-------------------------------------------------------------")
    say("")
    say(f"Method: the netlist, with the synthesis name suffix set beside it. For each flip-flop the logic between "
        f"its D pin and its own output (at most {FEEDBACK_DEPTH} cells deep, buffers and inverters not counted, "
        f"with the cells that recombine its inputs, up to {FEEDBACK_INPUTS} inputs) is evaluated as a function of "
        f"its inputs and the stored value. The flip-flop holds through feedback where some inputs make D equal to "
        f"the stored value. An input is a load enable where flipping it alone turns holding into loading a value "
        f"that other inputs set (kind 'loads': a multiplexer; a synchronous reset, which loads a constant, is no "
        f"enable). Where no input loads, an input that turns holding into a new value computed from the stored one "
        f"is taken (kind 'updates': a counter's or an accumulator's enable, or a CRC's or a counter's own data "
        f"term). Flip-flops are grouped by that input, traced back through buffers and inverters to one net, named "
        f"with its driver; where a flip-flop has several, by the one that most flip-flops share. The suffixes "
        f"$_DFFE_*, $_SDFFE_*, $_SDFFCE_* (and $_DFFSRE_*, $_ALDFFE_*) mark the registers that synthesis mapped "
        f"with an enable.")
    say("")
    say("Clock part: the internal power per clock-pin toggle of registers of the same cell whose output and every "
        "data, scan and reset pin never toggle in activity.tcl (a quiet register, clocked and nothing else), times "
        "the register's own clock-pin toggle rate from activity.tcl; for a register on an ungated clock that is the "
        "quiet register's power at the same clock. The data part is the register's total less its clock part. "
        "Without a quiet register of the same cell, one of the same cell at another threshold voltage, or else of "
        "the same family at another drive, stands in (the table below says which).")
    say("")
    body = []
    for cell, (e, how, count) in sorted(r["energy"].items()):
        refs = r["references"].get(cell, [])
        body.append([cell, "-" if e is None else f"{e * 1e12:.4f}", how, count,
                     ", ".join(sorted({p for _e, _n, p in refs})) or "-"])
    say(table(["cell", "fJ per clock toggle", "reference", "quiet registers", "their clocks"], body,
              ["<", ">", "<", ">", "<"]))
    say("")
    flops = [n for n in r["registers"] if info[n]["class"] == "flip-flops" and "feedback" in info[n]]
    with_enable = [n for n in flops if info[n].get("enable")]
    feedback_only = [n for n in flops if info[n]["feedback"] and not info[n].get("enable")]
    updating = [n for n in with_enable if info[n]["enable_kind"] == "updates"]
    suffix = [n for n in flops if info[n]["suffix_enable"]]
    both = [n for n in with_enable if info[n]["suffix_enable"]]
    say(f"Flip-flops (spares left out): {len(flops)}; with an enable found in the netlist: {len(with_enable)} "
        f"({len(with_enable) - len(updating)} loads, {len(updating)} updates); with an enable suffix: {len(suffix)}; "
        f"both: {len(both)}; the suffix without an enable found: {len(suffix) - len(both)}; an enable found without "
        f"the suffix: {len(with_enable) - len(both)}; feedback without an enable found: {len(feedback_only)}.")
    say("")

    def parts(names):
        clock = sum(info[n]["clock_part"] for n in names if info[n].get("clock_part") is not None)
        unknown = sum(1 for n in names if info[n].get("clock_part") is None)
        total = sum_power(names, info)[3]
        return total, clock, total - clock, unknown

    def share(names):
        shares = [info[n]["toggle_share"] for n in names if info[n].get("toggle_share") is not None]
        return f"{statistics.mean(shares):.4f}" if shares else "-"

    for n in flops:
        rate = info[n].get("output_rate")
        if rate is not None:
            info[n]["toggle_share"] = rate * r["clocks"][info[n]["clock"][0]][0]

    buckets = grouped(info, lambda n: f"{info[n]['enable']}, {info[n]['enable_kind']}", with_enable)
    body = []
    keys = sorted(buckets, key=lambda k: -sum_power(buckets[k], info)[3])
    if len(keys) > ROWS:
        rest = [n for k in keys[ROWS:] for n in buckets[k]]
        buckets[f"the other {len(keys) - ROWS} groups"] = rest
        keys = keys[:ROWS] + [f"the other {len(keys) - ROWS} groups"]
    for key in keys:
        names = buckets[key]
        total, clock, data, unknown = parts(names)
        buses = Counter(generalize(n) for n in names)
        top_buses = ", ".join(f"{b} ({k})" for b, k in buses.most_common(3)) + (
            f" and {len(buses) - 3} more" if len(buses) > 3 else "")
        domains = Counter(info[n]["domain"] for n in names)
        gated = sum(1 for n in names if info[n].get("gated"))
        body.append([key, top_buses, ", ".join(f"{d} {k}" for d, k in domains.most_common()), len(names), gated,
                     share(names), mw(total), mw(clock), mw(data), sum(1 for n in names if info[n]["suffix_enable"]),
                     unknown or ""])
    if body:
        total, clock, data, unknown = parts(with_enable)
        body.append(["all", "", "", len(with_enable), sum(1 for n in with_enable if info[n].get("gated")),
                     share(with_enable), mw(total), mw(clock), mw(data), len(both), unknown or ""])
        say(table(["enable net (driver), kind", "buses (flip-flops)", "domains", "flip-flops", "behind a clock gate",
                   "output toggles per cycle", "total mW", "clock part mW", "data part mW", "with suffix",
                   "clock part unknown"], body, ["<", "<", "<", ">", ">", ">", ">", ">", ">", ">", ">"]))
    else:
        say("No flip-flop holds through a load enable.")
    say("")
    suffix_only = [n for n in suffix if not info[n].get("enable")]
    if suffix_only:
        say("Flip-flops with an enable suffix and no enable found in the netlist (the hold logic is deeper or wider "
            "than the analysis takes, or holds through no input alone), by bus:")
        say("")
        say(power_table(grouped(info, lambda n: generalize(n), suffix_only), info, label="bus"))
        say("")
    if feedback_only:
        say("Flip-flops whose D logic takes their own output back, with no enable found, by bus:")
        say("")
        say(power_table(grouped(info, lambda n: generalize(n) + (" (wider than the analysis)" if info[n]["hold"]
                                                                 ["wide"] else ""), feedback_only), info, label="bus"))
        say("")
    gated_flops = [n for n in flops if info[n].get("gated")]
    if gated_flops:
        say("Flip-flops behind a clock gate already, by bus (the data part holds the internal power of D pins that "
            "toggle while the gated clock is off):")
        say("")
        buckets = grouped(info, lambda n: generalize(n), gated_flops)
        body = []
        for key in sorted(buckets, key=lambda k: -sum_power(buckets[k], info)[3]):
            names = buckets[key]
            total, clock, data, unknown = parts(names)
            body.append([key, info[names[0]]["domain"], len(names), share(names), mw(total), mw(clock), mw(data)])
        total, clock, data, unknown = parts(gated_flops)
        body.append(["all", "", len(gated_flops), share(gated_flops), mw(total), mw(clock), mw(data)])
        say(table(["bus", "domain", "flip-flops", "output toggles per cycle", "total mW", "clock part mW",
                   "data part mW"], body))
        say("")

    idle = r["idle_share"]
    say(f"Clock gating candidates: flip-flops without a load enable (none found in the netlist and no enable "
        f"suffix), on a clock with no clock gate, whose output toggles in fewer than {idle:g} of the clock's cycles "
        f"(toggle rate of QN or Q in activity.tcl times the clock's period from clocks.log), by bus. These are "
        f"clocked while their data is mostly unchanged; the clock part is what a clock gate could save, less the "
        f"gate's own power. Buses named *sync* or *meta* (synchronizer and reset synchronizer stages) are marked: "
        f"they are listed as found, not as candidates a designer would gate.")
    say("")
    plain = [n for n in flops if not info[n].get("enable") and not info[n]["suffix_enable"]]
    rated = [n for n in plain if info[n].get("toggle_share") is not None]
    candidates_list = [n for n in rated if info[n]["toggle_share"] < idle and not info[n].get("gated")]
    buckets = grouped(info, lambda n: generalize(n), candidates_list)
    body = []
    keys = sorted(buckets, key=lambda k: -sum_power(buckets[k], info)[3])
    if len(keys) > ROWS:
        rest = [n for k in keys[ROWS:] for n in buckets[k]]
        buckets[f"the other {len(keys) - ROWS} buses"] = rest
        keys = keys[:ROWS] + [f"the other {len(keys) - ROWS} buses"]
    for key in keys:
        names = buckets[key]
        total, clock, data, unknown = parts(names)
        shares = [info[n]["toggle_share"] for n in names]
        other = key.startswith("the other ")
        body.append([key, "" if other else info[names[0]]["domain"],
                     "synchronizer" if re.search(r"sync|meta", key) and not other else "",
                     len(names), f"{statistics.mean(shares):.4f}", f"{max(shares):.4f}", mw(total), mw(clock),
                     mw(data)])
    if body:
        total, clock, data, unknown = parts(candidates_list)
        body.append(["all", "", "", len(candidates_list), "", "", mw(total), mw(clock), mw(data)])
        say(table(["bus", "domain", "note", "flip-flops", "mean toggles per cycle", "most", "total mW",
                   "clock part mW", "data part mW"], body, ["<", "<", "<", ">", ">", ">", ">", ">", ">"]))
    else:
        say("None.")
    say("")
    gated_plain = [n for n in plain if info[n].get("gated")]
    say(f"Flip-flops without an enable: {len(plain)}; of them behind a clock gate already: {len(gated_plain)}; "
        f"without an output toggle rate in activity.tcl: {len(plain) - len(rated)}; candidates: "
        f"{len(candidates_list)}.")
    say("")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


# SELF-TEST
def selftest(cases, out):
    """Each folder of CASES whose name starts with 'good' is a hand-made run folder that must pass, with every line of
    its expected.txt in the report. Each other folder is a bad copy: the files it holds replace those of its base
    (case.txt: 'base NAME', default good), 'remove PATH' deletes one, and the run must fail (exit 1) with each
    'expect TEXT' in its message."""
    if not os.path.isdir(cases):
        print(f"FAIL  selftest: no cases folder {cases}")
        return 1
    work = out or os.path.join("build", "power", "selftest")
    names = sorted(d for d in os.listdir(cases) if os.path.isdir(os.path.join(cases, d)))
    goods = [n for n in names if n.startswith("good")]
    bads = [n for n in names if not n.startswith("good")]
    if not goods or not bads:
        print(f"FAIL  selftest: {cases} needs a good case and bad ones")
        return 1
    failures = 0
    for name in goods + bads:
        folder = os.path.join(work, name)
        shutil.rmtree(folder, ignore_errors=True)
        expected, removals, base = [], [], "good"
        if name in bads:
            source = os.path.join(cases, name)
            try:
                with open(os.path.join(source, "case.txt")) as handle:
                    for line in handle:
                        line = line.rstrip("\n")
                        if line.startswith("remove "):
                            removals.append(line[len("remove "):])
                        elif line.startswith("expect "):
                            expected.append(line[len("expect "):])
                        elif line.startswith("base "):
                            base = line[len("base "):]
                        elif line.strip():
                            raise ValueError(f"unparsed line {line!r}")
            except (OSError, ValueError) as error:
                print(f"FAIL  selftest: {name}/case.txt: {error}")
                return 1
            if not expected or base not in goods:
                print(f"FAIL  selftest: {name}/case.txt names no expected failure or no good base")
                return 1
            shutil.copytree(os.path.join(cases, base), folder)
            os.remove(os.path.join(folder, "expected.txt"))
            for root, _dirs, files in os.walk(source):
                for file in files:
                    relative = os.path.relpath(os.path.join(root, file), source)
                    if relative == "case.txt":
                        continue
                    os.makedirs(os.path.dirname(os.path.join(folder, relative)), exist_ok=True)
                    shutil.copyfile(os.path.join(root, file), os.path.join(folder, relative))
            for relative in removals:
                os.remove(os.path.join(folder, relative))
        else:
            shutil.copytree(os.path.join(cases, name), folder)
        result = os.path.join(folder, "breakdown.txt")
        run = subprocess.run([sys.executable, os.path.abspath(__file__), folder, "--out", result],
                             capture_output=True, text=True)
        output = (run.stdout + run.stderr).strip()
        if name in goods:
            with open(os.path.join(cases, name, "expected.txt")) as handle:
                wanted = [line.rstrip("\n") for line in handle if line.strip()]
            text = open(result).read().splitlines() if os.path.isfile(result) else []
            absent = [line for line in wanted if line not in text]
            ok = run.returncode == 0 and not absent
            print(f"selftest {name}: exit {run.returncode}, {len(wanted) - len(absent)} of {len(wanted)} expected "
                  f"lines in the report{'' if ok else ' -- expected exit 0 and every line'}")
            for line in absent:
                print(f"    missing: {line}")
            if run.returncode != 0:
                print("    " + output.replace("\n", "\n    "))
        else:
            found = [text for text in expected if text in output]
            ok = run.returncode == 1 and len(found) == len(expected)
            print(f"selftest {name}: exit {run.returncode}: {output.splitlines()[-1] if output else ''}"
                  f"{'' if ok else ' -- expected exit 1 with: ' + ' / '.join(expected)}")
        failures += 0 if ok else 1
    print(f"selftest: {'every case as expected' if not failures else f'{failures} cases not as expected'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run folder's power check.")
    parser.add_argument("folder", nargs="?", help="sign-off run folder (report.json, power/, activity/, layout/)")
    parser.add_argument("--out", help="the report to write (with --selftest: the folder for the cases' copies)")
    parser.add_argument("--idle-share", type=float, default=IDLE_SHARE,
                        help=f"output toggles per clock cycle below which a register without an enable is a clock "
                             f"gating candidate (default {IDLE_SHARE})")
    parser.add_argument("--selftest", metavar="CASES", nargs="?", const="tests/cases/power_breakdown",
                        help="run the self-test on the cases in CASES (default tests/cases/power_breakdown)")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest, args.out)
    if not args.folder or not args.out:
        parser.error("a run folder and --out are needed")
    try:
        result = analyse(args.folder, args.idle_share)
        write_report(result, args.out)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    print(f"PASS  {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
