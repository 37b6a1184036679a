#!/usr/bin/env python3
import argparse
import bisect
import gzip
import io
import re
import sys
import time
from collections import deque
from contextlib import redirect_stdout

EXIT_FAIL = 1
EXIT_UNREAD = 2
SHOWN_PATHS = 4                  # further paths of a failure named by their first register only


class ParseError(Exception):
    pass


class RuleError(Exception):
    pass


# NAMES
# Patterns take * and ? only, so that the brackets of a bus bit stay literal. Registers are matched without the
# suffix that synthesis adds to a register's name ($_DFF_P_ and the like).
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")


def glob(pattern):
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(f"^{text}$")


def base_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


# LIBERTY
# Only a few attributes are read: pin and bus directions, clock pins, output functions and bus widths. A cell with
# a clock pin is a register, a clock gate and a bank macro included.
LIBERTY_ITEM = re.compile(
    r"^[ \t]*(?:(cell|pin|bus|type|pg_pin)[ \t]*\([ \t]*\"?([^\")]*?)\"?[ \t]*\)[ \t]*\{"
    r"|(direction|clock|function|bus_type|bit_from|bit_to)[ \t]*:[ \t]*\"?([^\";]*?)\"?[ \t]*;)", re.M)
BUFFER_FUNCTION = re.compile(r"^\(?(!?)\(?([A-Za-z0-9_]+)\)?('?)\)?$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.function = {}
        self.clocks = set()
        self.kind = None

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def classify(self):
        inputs = self.inputs()
        outputs = [pin for pin, direction in self.direction.items() if direction == "output"]
        if self.clocks:
            self.kind = "register"
        elif not inputs:
            self.kind = "constant"
        elif len(inputs) == 1 and len(outputs) == 1:
            match = BUFFER_FUNCTION.match(self.function.get(outputs[0], "").replace(" ", ""))
            buffer = match and match.group(2) == inputs[0] and not (match.group(1) and match.group(3))
            self.kind = "buffer" if buffer else "logic"
        else:
            self.kind = "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as library:
                text = library.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise ParseError(f"{path}: {error}")
        types = {}
        cell = pin = bus_type = None
        found = 0
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells[name] = Cell(name)
                pin = bus_type = None
                found += 1
            elif group == "type":
                bus_type = types[name] = {}
                cell = pin = None
            elif group in ("pin", "bus"):
                pin = name if cell is not None and "[" not in name else None
                if pin is not None:
                    cell.width.setdefault(pin, 1)
            elif group == "pg_pin":
                pin = None
            elif attribute in ("bit_from", "bit_to") and bus_type is not None:
                bus_type[attribute] = int(value)
            elif pin is None:
                continue
            elif attribute == "direction":
                cell.direction[pin] = value
            elif attribute == "clock" and value == "true":
                cell.clocks.add(pin)
            elif attribute == "function":
                cell.function[pin] = value
            elif attribute == "bus_type":
                if value not in types or set(types[value]) != {"bit_from", "bit_to"}:
                    raise ParseError(f"{path}: bus {pin} of {cell.name} has an unknown type {value}")
                cell.width[pin] = abs(types[value]["bit_from"] - types[value]["bit_to"]) + 1
        if not found:
            raise ParseError(f"{path}: no cell")
    for cell in cells.values():
        for pin in cell.width:
            if cell.direction.get(pin) not in ("input", "output", "internal"):
                raise ParseError(f"cell {cell.name}: pin {pin} has no input or output direction")
        cell.classify()
    return cells


# NETLIST
# Flat structural Verilog: one module a file, port and wire declarations, assigns and cell instances with named
# connections. Every net is taken bit by bit. Anything else stops the check with the line it could not read.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<error>.)
""", re.X | re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}


class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.pins = {}


class Reader:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "error":
                self.fail_at(match.start(), "unreadable text")
            if kind not in ("space", "comment"):
                value = match.group()
                if kind == "escaped":
                    kind, value = "name", value[1:]
                self.tokens.append((kind, value, match.start()))
        self.index = 0

    def line_of(self, position):
        return bisect.bisect_left(self.lines, position) + 1

    def fail_at(self, position, message):
        number = self.line_of(position)
        line = self.text.split("\n")[number - 1].strip()
        raise ParseError(f"{self.path}:{number}: {message}: '{line[:100]}'")

    def fail(self, message):
        position = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text) - 1
        self.fail_at(max(position, 0), message)

    def peek(self):
        return self.tokens[self.index][:2] if self.index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        if self.index >= len(self.tokens):
            self.fail(f"file ends where {value or kind} was expected")
        token_kind, token_value, _ = self.tokens[self.index]
        if (kind and token_kind != kind) or (value and token_value != value):
            self.fail(f"expected {value or kind}, found '{token_value}'")
        self.index += 1
        return token_value

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.index += 1
            return True
        return False


def bits_of_range(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    size, _, _ = text.partition("'")
    return ["1'const"] * (int(size) if size.strip() else 32)


def read_range(reader):
    reader.take("symbol", "[")
    high = int(reader.take("number"))
    reader.take("symbol", ":")
    low = int(reader.take("number"))
    reader.take("symbol", "]")
    return high, low


def read_expression(reader, module):
    kind, value = reader.peek()
    if kind == "constant":
        reader.index += 1
        return constant_bits(value)
    if value == "{" and kind == "symbol":
        reader.index += 1
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.accept("}"):
                return bits
            reader.take("symbol", ",")
    name = reader.take("name")
    if name not in module.ranges:
        reader.index -= 1
        reader.fail(f"net {name} is not declared")
    span = module.ranges[name]
    if reader.peek()[1] != "[":
        return bits_of_range(name, span)
    reader.take("symbol", "[")
    high = int(reader.take("number"))
    low = high
    if reader.accept(":"):
        low = int(reader.take("number"))
    reader.take("symbol", "]")
    if span is None:
        reader.fail(f"net {name} has no range")
    selected = bits_of_range(name, (high, low))
    if not set(selected) <= set(bits_of_range(name, span)):
        reader.fail(f"bit of {name} outside its range")
    return selected


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: {error}")
    reader = Reader(path, text)
    reader.take("name", "module")
    module = Module(reader.take("name"), path)
    reader.take("symbol", "(")
    if not reader.accept(")"):
        while True:
            module.ports.append(reader.take("name"))
            if reader.accept(")"):
                break
            reader.take("symbol", ",")
    reader.take("symbol", ";")
    while True:
        kind, word = reader.peek()
        if kind is None:
            reader.fail("file ends without endmodule")
        if word == "endmodule":
            reader.index += 1
            break
        if word in DECLARATIONS:
            reader.index += 1
            span = read_range(reader) if reader.peek()[1] == "[" else None
            while True:
                name = reader.take("name")
                module.ranges[name] = span
                if word != "wire":
                    if name not in module.ports:
                        reader.fail(f"{name} is not a port")
                    module.direction[name] = word
                if reader.accept(";"):
                    break
                reader.take("symbol", ",")
        elif word == "assign":
            reader.index += 1
            target = read_expression(reader, module)
            reader.take("symbol", "=")
            source = read_expression(reader, module)
            reader.take("symbol", ";")
            if len(target) != len(source):
                reader.fail("assign of unequal widths")
            for bit, driver in zip(target, source):
                drive(reader, module, bit, ("assign", driver))
        elif kind == "name":
            position = reader.tokens[reader.index][2]
            cell = reader.take("name")
            if reader.peek()[1] == "#":
                reader.fail("parameters on an instance")
            instance = Instance(reader.take("name"), cell, reader.line_of(position))
            if instance.name in module.instances:
                reader.fail(f"instance {instance.name} twice")
            reader.take("symbol", "(")
            if not reader.accept(")"):
                while True:
                    reader.take("symbol", ".")
                    pin = reader.take("name")
                    reader.take("symbol", "(")
                    instance.pins[pin] = [] if reader.peek()[1] == ")" else read_expression(reader, module)
                    reader.take("symbol", ")")
                    if reader.accept(")"):
                        break
                    reader.take("symbol", ",")
            reader.take("symbol", ";")
            module.instances[instance.name] = instance
        else:
            reader.fail("unexpected text")
    if reader.index != len(reader.tokens):
        reader.fail("text after endmodule")
    for port in module.ports:
        if port not in module.direction:
            raise ParseError(f"{path}: port {port} has no direction")
        if module.direction[port] == "inout":
            raise ParseError(f"{path}: inout port {port}")
        if module.direction[port] == "input":
            for bit in bits_of_range(port, module.ranges[port]):
                module.driver[bit] = ("port", port)
    return module, reader


def drive(reader, module, bit, source):
    if bit == "1'const":
        reader.fail("a constant is driven")
    if bit in module.driver:
        reader.fail(f"net {bit} has a second driver")
    module.driver[bit] = source


class Design:
    """Cells from Liberty, partitions from their own netlists; every pin of every instance is resolved once."""

    def __init__(self, cells, paths):
        self.cells = cells
        self.modules = {}
        readers = {}
        for path in paths:
            module, reader = read_netlist(path)
            if module.name in self.modules or module.name in cells:
                raise ParseError(f"{path}: module {module.name} given twice")
            self.modules[module.name] = module
            readers[module.name] = reader
        for name, module in self.modules.items():
            self.resolve(module, readers[name])
        self.names = {}

    def pin_kind(self, master, pin):
        if master in self.cells:
            cell = self.cells[master]
            return cell.direction.get(pin), cell.width.get(pin)
        module = self.modules[master]
        if pin not in module.direction:
            return None, None
        return module.direction[pin], len(bits_of_range(pin, module.ranges[pin]))

    def resolve(self, module, reader):
        for instance in module.instances.values():
            if instance.cell not in self.cells and instance.cell not in self.modules:
                raise ParseError(f"{module.path}:{instance.line}: unknown cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                direction, width = self.pin_kind(instance.cell, pin)
                if direction not in ("input", "output"):
                    raise ParseError(f"{module.path}:{instance.line}: {instance.cell} has no pin {pin} "
                                     f"({instance.name})")
                if bits and len(bits) != width:
                    raise ParseError(f"{module.path}:{instance.line}: {len(bits)} bits on {instance.name}/{pin}, "
                                     f"which has {width}")
                if direction == "output":
                    for index, bit in enumerate(bits):
                        if bit in module.driver:
                            raise ParseError(f"{module.path}:{instance.line}: net {bit} has a second driver")
                        module.driver[bit] = ("cell", instance.name, pin, index)

    def module_pin_bits(self, master, pin):
        module = self.modules[master]
        return bits_of_range(pin, module.ranges[pin])

    # NAMES OF A LEVEL
    # Registers by their hierarchical name without the suffix, and the level's input ports by bit and by name.
    def level_names(self, level):
        if level not in self.names:
            names = set()
            self.collect(self.modules[level], "", names)
            module = self.modules[level]
            for port in module.ports:
                if module.direction[port] == "input":
                    names.add(port)
                    names.update(bits_of_range(port, module.ranges[port]))
            self.names[level] = names
        return self.names[level]

    def collect(self, module, prefix, names):
        for instance in module.instances.values():
            if instance.cell in self.modules:
                self.collect(self.modules[instance.cell], f"{prefix}{instance.name}.", names)
            elif self.cells[instance.cell].kind == "register":
                names.add(prefix + base_name(instance.name))


# CONE SEARCH
# A node is a net in the hierarchy: the path of partition instances down to it and its name. The search runs from
# an endpoint pin back through every combinational cell. A register ends the search and is a source, unless the
# rule passes through it, in which case its inputs other than the clock pins are searched as well. The level's input
# ports are sources, constants are not.
class Search:
    def __init__(self, design, level, rule):
        self.design = design
        self.level = level
        self.rule = rule
        self.parent = {}
        self.sources = {}
        self.hits = []
        self.nonbuffer = None
        self.registers = {}
        self.found = {}
        self.queue = deque()

    def module_at(self, context):
        module = self.design.modules[self.level]
        for name in context:
            module = self.design.modules[module.instances[name].cell]
        return module

    def run(self, instance, pin):
        module = self.design.modules[self.level]
        endpoint = f"{base_name(instance)}/{pin}"
        for bit in module.instances[instance].pins.get(pin, []):
            if bit != "1'const":
                self.visit(((), bit), None, endpoint)
        while self.queue:
            node = self.queue.popleft()
            for predecessor, label in self.found[node][1]:
                self.visit(predecessor, node, label)

    def visit(self, node, parent, label):
        """Reach a net from the consumer labelled label, whose output net is parent (None at the endpoint)."""
        if node not in self.found:
            self.found[node] = self.step(node)
        kind, payload, cell = self.found[node]
        if kind == "source":
            name, shown = payload
            path = [shown, label] + (self.path_from(parent) if parent else [])
            self.sources.setdefault(name, path)
            if self.rule.matches("forbid", name):
                self.hits.append(path)
        elif node not in self.parent:
            self.parent[node] = (parent, label)
            self.queue.append(node)
            if cell and self.nonbuffer is None:
                self.nonbuffer = [cell] + self.path_from(node)

    def first_registers(self):
        """Registers passed whose inputs reach a forbidden source through combinational cells alone."""
        tainted = {}

        def driven_by_register(node):
            payload = self.found[node][1]
            return self.found[node][0] == "search" and bool(payload) and payload[0][1] in self.registers

        def comb_taint(start):
            stack = [(start, False)]
            active = set()
            while stack:
                node, expanded = stack.pop()
                if node in tainted:
                    continue
                kind, payload, _ = self.found[node]
                if kind == "source":
                    tainted[node] = self.rule.matches("forbid", payload[0])
                elif driven_by_register(node):
                    tainted[node] = False
                elif expanded:
                    active.discard(node)
                    tainted[node] = any(tainted.get(predecessor) for predecessor, _ in payload)
                elif node not in active:
                    active.add(node)
                    stack.append((node, True))
                    stack.extend((predecessor, False) for predecessor, _ in payload
                                 if predecessor in self.found and predecessor not in tainted)
            return tainted.get(start)

        found = set()
        for node in self.found:
            if driven_by_register(node):
                payload = self.found[node][1]
                if any(comb_taint(predecessor) for predecessor, _ in payload if predecessor in self.found):
                    found.add(payload[0][1])
        return sorted(found)

    def path_from(self, node):
        labels = []
        while node is not None:
            node, label = self.parent[node]
            labels.append(label)
        return labels

    def step(self, node):
        """What drives a net: ("source", (name, shown), None) where the search stops, or ("search", [(predecessor,
        label)], cell) where it goes on, cell naming a cell that is no buffer or inverter."""
        context, bit = node
        module = self.module_at(context)
        prefix = "".join(f"{name}." for name in context)
        driver = module.driver.get(bit)
        if driver is None:
            raise ParseError(f"{module.path}: net {bit} has no driver ({self.rule.name})")
        if driver[0] == "assign":
            return "search", ([] if driver[1] == "1'const" else [((context, driver[1]), f"assign {bit}")]), None
        if driver[0] == "port":
            if not context:
                return "source", (bit, f"port {bit}"), None
            parent = self.module_at(context[:-1])
            instance = parent.instances[context[-1]]
            index = self.design.module_pin_bits(instance.cell, driver[1]).index(bit)
            outer = instance.pins.get(driver[1], [])
            if not outer:
                raise ParseError(f"{parent.path}:{instance.line}: input {driver[1]} of {instance.name} is open")
            if outer[index] == "1'const":
                return "search", [], None
            return "search", [((context[:-1], outer[index]), f"{prefix[:-1]}/{bit}")], None
        _, name, pin, index = driver
        instance = module.instances[name]
        hierarchical = prefix + base_name(name)
        if instance.cell in self.design.modules:
            inner = self.design.module_pin_bits(instance.cell, pin)[index]
            return "search", [((context + (name,), inner), f"{prefix}{name}/{inner}")], None
        cell = self.design.cells[instance.cell]
        output = pin if cell.width.get(pin, 1) == 1 else f"{pin}[{index}]"
        if cell.kind == "constant":
            return "search", [], None
        nonbuffer = None
        if cell.kind == "register":
            if self.rule.matches("forbid", hierarchical) or self.rule.matches("barrier", hierarchical) \
                    or not self.rule.matches("through", hierarchical):
                return "source", (hierarchical, f"{hierarchical}/{output}"), None
            label = f"{hierarchical} ({instance.cell}) {output}"
            self.registers[label] = hierarchical
            pins = [input_pin for input_pin in cell.inputs() if input_pin not in cell.clocks]
        else:
            label = f"{prefix}{name} ({instance.cell})"
            pins = cell.inputs()
            if cell.kind != "buffer" and self.rule.cells == "buffers":
                nonbuffer = label
        steps = []
        for input_pin in pins:
            for input_bit in instance.pins.get(input_pin, []):
                if input_bit != "1'const":
                    steps.append(((context, input_bit), label))
        return "search", steps, nonbuffer


# RULES
# A rule names its level, one or more endpoint pins and what the cones of those pins may hold: forbidden sources,
# the exact set of sources, sources that must be present, whether only buffers and inverters may lie on the way,
# and the registers the search passes through, with barriers where it stops.
RULE_KEYS = ("level", "endpoint", "cells", "forbid", "sources", "require", "through", "barrier", "reason")


class Rule:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.fields = {}
        self.cells = "any"
        self.compiled = {}

    def matches(self, key, name):
        return any(pattern.match(name) for _, pattern in self.compiled.get(key, []))

    def patterns(self, key):
        return self.compiled.get(key, [])


def read_rules(path):
    rules = []
    rule = key = None
    try:
        with open(path) as text:
            lines = text.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line[0] in " \t":
            if rule is None or key is None:
                raise ParseError(f"{path}:{number}: continuation without a key")
            rule.fields[key] += " " + line.strip()
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key == "rule":
            if not value or any(other.name == value for other in rules):
                raise ParseError(f"{path}:{number}: rule without a name or named twice")
            rule = Rule(value, number)
            rules.append(rule)
        elif rule is None or key not in RULE_KEYS or key in rule.fields or not value:
            raise ParseError(f"{path}:{number}: unexpected line '{line.strip()}'")
        else:
            rule.fields[key] = value
    for rule in rules:
        missing = [key for key in ("level", "endpoint", "reason") if key not in rule.fields]
        if missing or not any(key in rule.fields for key in ("forbid", "sources", "require", "cells")):
            raise ParseError(f"{path}:{rule.line}: rule {rule.name} lacks {' '.join(missing) or 'a condition'}")
        rule.cells = rule.fields.get("cells", "any")
        if rule.cells not in ("any", "buffers"):
            raise ParseError(f"{path}:{rule.line}: rule {rule.name}: cells is 'any' or 'buffers'")
        for key in ("forbid", "sources", "require", "through", "barrier"):
            rule.compiled[key] = [(text, glob(text)) for text in rule.fields.get(key, "").split()]
        rule.endpoints = []
        for text in rule.fields["endpoint"].split():
            instance, slash, pin = text.rpartition("/")
            if not slash or not instance or not pin:
                raise ParseError(f"{path}:{rule.line}: endpoint {text} is not INSTANCE/PIN")
            rule.endpoints.append((text, glob(instance), pin))
    if not rules:
        raise ParseError(f"{path}: no rule")
    return rules


def endpoint_pins(design, rule):
    module = design.modules[rule.fields["level"]]
    pins = []
    for text, pattern, pin in rule.endpoints:
        found = [name for name, instance in module.instances.items()
                 if pattern.match(base_name(name)) and pin in instance.pins]
        if not found:
            raise RuleError(f"endpoint {text} matches no pin of {module.name}")
        for name in sorted(found):
            if design.pin_kind(module.instances[name].cell, pin)[0] != "input":
                raise RuleError(f"endpoint {name}/{pin} is not an input")
            pins.append((name, pin))
    return pins


def judge(design, rule, instance, pin):
    """The first fault of one endpoint as text, or None."""
    search = Search(design, rule.fields["level"], rule)
    search.run(instance, pin)
    if search.hits:
        first = search.hits[0]
        shown = next((label for label in first[1:] if label in search.registers), None)
        others = [search.registers[register] for register in search.first_registers() if register != shown]
        text = f"forbidden source {first[0]}: {' -> '.join(first)}"
        if others:
            more = len(others) - SHOWN_PATHS
            text += "; also through " + ", ".join(others[:SHOWN_PATHS]) + (f" and {more} more" if more > 0 else "")
        return text, search
    if search.nonbuffer:
        return f"{search.nonbuffer[0]} is not a buffer or inverter: {' -> '.join(search.nonbuffer)}", search
    wanted = rule.patterns("sources") + rule.patterns("require")
    for text, pattern in wanted:
        if not any(pattern.match(name) for name in search.sources):
            return f"no source {text} in the cone (sources {', '.join(sorted(search.sources)) or 'none'})", search
    if rule.patterns("sources"):
        for name, path in sorted(search.sources.items()):
            if not rule.matches("sources", name):
                return f"source {name} is not one of {rule.fields['sources']}: {' -> '.join(path)}", search
    return None, search


def check(design, rules, levels):
    counts = {"passed": 0, "failed": 0, "unchecked": 0}
    for rule in rules:
        level = rule.fields["level"]
        if level not in levels:
            continue
        if level not in design.modules:
            raise ParseError(f"rule {rule.name}: no netlist of {level}")
        try:
            outcome = check_rule(design, rule)
        except RuleError as error:
            outcome = "unchecked"
            print(f"ERROR  {rule.name}  {error}")
        counts[outcome] += 1
    if not sum(counts.values()):
        raise ParseError(f"no rule of {', '.join(sorted(levels))}")
    return counts


def check_rule(design, rule):
    level = rule.fields["level"]
    names = design.level_names(level)
    for text, pattern in rule.patterns("forbid"):
        if not any(pattern.match(name) for name in names):
            raise RuleError(f"forbidden source {text} matches nothing in {level}")
    pins = endpoint_pins(design, rule)
    faults = []
    sources = set()
    for instance, pin in pins:
        fault, search = judge(design, rule, instance, pin)
        sources.update(search.sources)
        if fault:
            faults.append((f"{base_name(instance)}/{pin}", fault))
    if faults:
        pin, fault = faults[0]
        more = f" (and {len(faults) - 1} more of {len(pins)} pins)" if len(faults) > 1 else ""
        print(f"FAIL  {rule.name}  {pin}{more}: {fault}")
        return "failed"
    where = f"{base_name(pins[0][0])}/{pins[0][1]}" if len(pins) == 1 else \
        f"{len(pins)} pins {rule.fields['endpoint']}"
    shown = ", ".join(sorted(sources)[:6]) + (f" and {len(sources) - 6} more" if len(sources) > 6 else "")
    print(f"PASS  {rule.name}  {where}: sources {shown or 'none'}")
    return "passed"


def run(rules_path, cells, netlists, levels, start):
    """One check, printed; returns the exit status."""
    try:
        rules = read_rules(rules_path)
        design = Design(cells, netlists)
        chosen = set(levels) if levels else {rule.fields["level"] for rule in rules}
        counts = check(design, rules, chosen)
    except ParseError as error:
        print(f"ERROR  cannot read the inputs: {error}")
        print("SUMMARY  not checked")
        return EXIT_UNREAD
    print(f"SUMMARY  {sum(counts.values())} rules: {counts['passed']} passed, {counts['failed']} failed, "
          f"{counts['unchecked']} not checked ({time.time() - start:.1f} s)")
    if counts["unchecked"]:
        return EXIT_UNREAD
    return EXIT_FAIL if counts["failed"] else 0


# SELF-TEST
# Each row of the case table names its netlists, the level to check, the exit status and the text expected in the
# FAIL and ERROR lines. A case passes only with that status, when every expected text is in one of those lines and
# every one of those lines holds an expected text.
def selftest(folder, rules_path, cells):
    table = f"{folder}/cases.txt"
    try:
        with open(table) as text:
            rows = [line for line in text.read().split("\n") if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"selftest: cannot read {table}: {error}")
        return EXIT_UNREAD
    bad = 0
    for number, row in enumerate(rows, 1):
        fields = [field.strip() for field in row.split("|")]
        if len(fields) != 4 or not fields[2].isdigit():
            print(f"selftest: {table} row {number}: expected netlists | level | status | texts")
            return EXIT_UNREAD
        netlists = [f"{folder}/{name}" for name in fields[0].split()]
        expected = [text.strip() for text in fields[3].split(";") if text.strip()]
        output = io.StringIO()
        with redirect_stdout(output):
            status = run(rules_path, cells, netlists, [fields[1]], time.time())
        lines = output.getvalue().rstrip("\n").split("\n")
        print(f"== {fields[0]} at {fields[1]}")
        print("\n".join(lines))
        faults = [line for line in lines if line.startswith(("FAIL", "ERROR"))]
        unexpected = [line for line in faults if not any(text in line for text in expected)]
        absent = [text for text in expected if not any(text in line for line in faults)]
        if status != int(fields[2]) or unexpected or absent:
            bad += 1
            print(f"selftest: {fields[0]}: exit {status}, expected {fields[2]}; "
                  f"missing {absent or 'none'}; unexpected {unexpected or 'none'}")
    if bad:
        print(f"selftest: {bad} of {len(rows)} cases did not fail as expected")
        return EXIT_FAIL
    print(f"selftest: all {len(rows)} cases failed as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reset and load paths of synthesized netlists against rules.")
    parser.add_argument("--rules", required=True, help="rules file")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--netlist", nargs="+", help="netlists, one module each; a partition's netlist with its top")
    parser.add_argument("--level", nargs="+", help="levels to check (default: every level of the rules)")
    parser.add_argument("--selftest", metavar="FOLDER", help="run the cases of FOLDER/cases.txt instead")
    args = parser.parse_args()
    start = time.time()
    try:
        cells = read_liberty(args.liberty)
    except ParseError as error:
        print(f"ERROR  cannot read the inputs: {error}")
        print("SUMMARY  not checked")
        return EXIT_UNREAD
    if args.selftest:
        status = selftest(args.selftest, args.rules, cells)
    elif not args.netlist:
        parser.error("--netlist or --selftest is needed")
    else:
        status = run(args.rules, cells, args.netlist, args.level, start)
    return status


if __name__ == "__main__":
    sys.exit(main())
