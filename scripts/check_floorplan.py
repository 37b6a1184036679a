#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
UTILIZATION_TARGET = 0.54
UTILIZATION_BAND = (0.45, 0.60)      # cells, taps and endcaps over the core, at placement
SLVT_SHARE = 0.28
SITE_UM = 0.054
ROW_PAIR_UM = 0.54
STRAP_STEP_UM = 0.432
ROUTING_LAYERS = ("M2", "M5")
SUPPLY_LAYERS = {"M1", "M2", "M3", "M5"}
PIN_LAYER = "M5"
PIN_SPACING_UM = 0.096
CHAIN_LIMIT = 400
CHAIN_CLOCKS = {**{chain: "lane_clk" for chain in range(7)}, 7: "core_clk", 8: "core_clk", 9: "ring_clk"}
MACRO_ORIENTATIONS = {"N", "FN"}

# PIN PLAN
# Regions along an edge in um from its left end. A bound of zero or less counts back from the right end.
UPPER_PORTS = re.compile(r"^(lane_sym\[\d+\]|lane_clk|lane_rst_n)$")
LEFT_CORNER_PORTS = re.compile(r"^ring_in_")
RIGHT_CORNER_PORTS = re.compile(r"^ring_out_")
PIN_REGIONS = {
    "upper": (0.0, 0.0),
    "lower left": (0.5, 6.5),
    "lower right": (-6.5, -0.5),
    "lower middle": (8.0, -8.0),
}

# First stages of the trg_sync instances (u_sync_*) stay plain. Reset synchronizers have a cell of their own.
SYNC_FIRST_STAGE = re.compile(r"(^|\.)u_sync_\w+\.meta_q")
PLAIN_FLOP = re.compile(r"^DFFHQN")
SCAN_FLOP = re.compile(r"^SDFH")
RESET_FLOP = re.compile(r"^DFFASR")
FLOW_THROUGH = re.compile(r"^(BUF|INV|HB)")
CLOCK_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")

DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS"}
WIRE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON"}
NET_KEYS = WIRE_KEYS | {"USE", "SHAPE", "SOURCE", "WEIGHT", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE",
                        "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "VIRTUAL", "MASK",
                        "VOLTAGE", "WIDTH", "STYLE"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO", "ROUTEHALO", "REGION",
                  "PROPERTY", "EEQMASTER", "MASKSHIFT", "GENERATE"}


class ParseError(Exception):
    pass


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.count += 1


def first(items):
    return f", first {items[0]}" if items else ""


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: SIZE not read: {line.strip()}")
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if macros[name]["size"] is None:
                            raise ParseError(f"{path}:{number}: macro {name} has no SIZE")
                        name = None
    if not macros:
        raise ParseError("no macros in the LEF files")
    return macros


# DEF
def def_statements(path):
    """The DEF as a list of statements, each a list of words, with sections as (keyword, count, items)."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    statements, position = [], 0

    def statement():
        nonlocal position
        end = position
        while end < len(words) and words[end] != ";":
            end += 1
        if end == len(words):
            raise ParseError(f"statement without ';' from '{' '.join(words[position:position + 6])}'")
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        keyword = words[position]
        if keyword == "END" and words[position + 1:position + 2] == ["DESIGN"]:
            position += 2
            if position != len(words):
                raise ParseError(f"words after END DESIGN: {' '.join(words[position:position + 6])}")
            return statements
        if keyword in DEF_STATEMENTS:
            statements.append(statement())
        elif keyword in DEF_SECTIONS:
            header = statement()
            if len(header) != 2 or not header[1].isdigit():
                raise ParseError(f"section header not read: {' '.join(header)}")
            items = []
            while words[position:position + 2] != ["END", keyword]:
                if position >= len(words):
                    raise ParseError(f"section {keyword} has no END")
                item = statement()
                if not item or item[0] != "-":
                    raise ParseError(f"{keyword}: item not read: {' '.join(item[:8])}")
                items.append(item[1:])
            position += 2
            if len(items) != int(header[1]):
                raise ParseError(f"{keyword} declares {header[1]} items and holds {len(items)}")
            statements.append((keyword, items))
        else:
            raise ParseError(f"statement not read: {' '.join(words[position:position + 8])}")
    raise ParseError("no END DESIGN")


def unescape(name):
    return name.replace("\\", "")


def attributes(words):
    """Split '+ KEY ...' groups of an item; words before the first '+' come first."""
    groups, current = [], []
    for word in words:
        if word == "+":
            groups.append(current)
            current = []
        else:
            current.append(word)
    groups.append(current)
    return groups[0], groups[1:]


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ParseError(f"point not read in: {' '.join(words)}")
    return int(words[at + 1]), int(words[at + 2])


def read_def(path):
    design = {"die": None, "units": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "wiring": [], "supply_wiring": []}
    for statement in def_statements(path):
        if isinstance(statement, list):
            keyword = statement[0]
            if keyword == "UNITS":
                design["units"] = int(statement[3])
            elif keyword == "DIEAREA":
                if len(statement) != 9:
                    raise ParseError("DIEAREA is not a rectangle")
                design["die"] = point(statement, 1) + point(statement, 5)
            elif keyword == "ROW":
                if len(statement) < 12 or statement[6] != "DO" or statement[8] != "BY" or statement[10] != "STEP":
                    raise ParseError(f"row not read: {' '.join(statement)}")
                x, y, count, step = (int(statement[i]) for i in (3, 4, 7, 11))
                design["rows"].append((statement[2], x, y, count * step))
            continue
        keyword, items = statement
        if keyword == "COMPONENTS":
            for item in items:
                head, groups = attributes(item)
                if len(head) != 2:
                    raise ParseError(f"component not read: {' '.join(item[:8])}")
                component = {"master": head[1], "placed": False, "xy": None, "orient": None}
                for group in groups:
                    if not group or group[0] not in COMPONENT_KEYS:
                        raise ParseError(f"component {head[0]}: attribute not read: {' '.join(group)}")
                    if group[0] in ("PLACED", "FIXED", "COVER"):
                        component.update(placed=True, xy=point(group, 1), orient=group[5])
                design["components"][unescape(head[0])] = component
        elif keyword == "PINS":
            for item in items:
                head, groups = attributes(item)
                pin = {"net": None, "use": "SIGNAL", "special": False, "ports": []}
                for group in groups:
                    if not group:
                        raise ParseError(f"pin {head[0]}: empty attribute")
                    if group[0] == "NET":
                        pin["net"] = unescape(group[1])
                    elif group[0] == "USE":
                        pin["use"] = group[1]
                    elif group[0] == "SPECIAL":
                        pin["special"] = True
                    elif group[0] == "PORT":
                        pin["ports"].append({"shapes": [], "xy": None, "orient": None})
                    elif group[0] == "LAYER":
                        if not pin["ports"]:
                            pin["ports"].append({"shapes": [], "xy": None, "orient": None})
                        at = group.index("(")
                        pin["ports"][-1]["shapes"].append((group[1],) + point(group, at) + point(group, at + 4))
                    elif group[0] in ("PLACED", "FIXED", "COVER"):
                        if not pin["ports"]:
                            pin["ports"].append({"shapes": [], "xy": None, "orient": None})
                        pin["ports"][-1].update(xy=point(group, 1), orient=group[5])
                    elif group[0] not in ("DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                        raise ParseError(f"pin {head[0]}: attribute not read: {' '.join(group)}")
                if pin["net"] is None:
                    raise ParseError(f"pin {head[0]} has no NET")
                design["pins"][unescape(head[0])] = pin
        elif keyword in ("NETS", "SPECIALNETS"):
            for item in items:
                head, groups = attributes(item)
                name = unescape(head[0])
                members = re.findall(r"\( (\S+) (\S+) \)", " ".join(head[1:]))
                if len(members) * 4 != len(head) - 1:
                    raise ParseError(f"net {name}: connection not read: {' '.join(head[1:8])}")
                layers = []
                for group in groups:
                    if not group or group[0] not in NET_KEYS:
                        raise ParseError(f"net {name}: attribute not read: {' '.join(group[:8])}")
                    starts = [0] if group[0] in WIRE_KEYS else []
                    starts += [i for i, word in enumerate(group[:-1]) if word == "NEW"]
                    for start in starts:
                        after = group[start + 2] if start + 2 < len(group) else ""
                        layers.append((group[start + 1], after.isdigit() and int(after) == 0))
                if keyword == "NETS":
                    design["nets"][name] = [(unescape(inst), pin) for inst, pin in members]
                    design["wiring"] += [(name, layer, via) for layer, via in layers]
                else:
                    design["supply_wiring"] += [(name, layer, via) for layer, via in layers]
        elif keyword == "BLOCKAGES":
            for item in items:
                if item[0] == "PLACEMENT" and "SOFT" not in item and "PARTIAL" not in item:
                    for at in [i for i, word in enumerate(item) if word == "RECT"]:
                        design["blockages"].append(point(item, at + 1) + point(item, at + 5))
    for key in ("die", "units"):
        if design[key] is None:
            raise ParseError(f"DEF has no {key.upper()}")
    for key in ("components", "pins", "nets"):
        if not design[key]:
            raise ParseError(f"DEF has no {key.upper()}")
    scale = design["units"]
    design["die"] = tuple(v / scale for v in design["die"])
    design["blockages"] = [tuple(v / scale for v in box) for box in design["blockages"]]
    for component in design["components"].values():
        if component["xy"]:
            component["xy"] = tuple(v / scale for v in component["xy"])
    return design


# SETTINGS
def read_settings(path):
    """Make assignments, with continued lines joined; any other line is an error."""
    settings, logical, start = {}, "", 0
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        if not logical:
            start = number
        if line.endswith("\\"):
            logical += line[:-1] + " "
            continue
        logical += line
        text = logical.strip()
        logical = ""
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^(?:export\s+|override\s+)?([A-Za-z_]\w*)\s*(:=|::=|\?=|\+=|=)\s*(.*)$", text)
        if match:
            name, operator, value = match.groups()
            value = value.strip()
            settings[name] = (settings.get(name, "") + " " + value).strip() if operator == "+=" else value
        elif not re.match(r"^export(\s+[A-Za-z_]\w*)+$", text):
            raise ParseError(f"{path}:{start}: line not read: {text[:60]}")
    return settings


def setting_um(settings, name):
    if name not in settings:
        raise ParseError(f"settings have no {name}")
    try:
        return float(settings[name])
    except ValueError:
        raise ParseError(f"{name} is not a number: {settings[name]}")


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


# NETLIST
class Netlist:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.macros = macros
        self.net_pins = design["nets"]
        self.pin_net = {}
        for net, members in self.net_pins.items():
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net
        self.port_of_net = {}
        for port, info in design["pins"].items():
            self.port_of_net.setdefault(info["net"], []).append(port)

    def master(self, inst):
        return self.components[inst]["master"]

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if inst != "PIN" and self.macros.get(self.master(inst), {}).get("pins", {}).get(pin) == "OUTPUT":
                return inst, pin
        return None

    def source_port(self, net, through):
        """The input port behind a net, through cells whose master matches; None if logic comes first."""
        for _ in range(64):
            if net is None:
                return None
            ports = self.port_of_net.get(net, [])
            if ports:
                return ports[0]
            source = self.driver(net)
            if source is None:
                return None
            master = self.master(source[0])
            if master.startswith("ICG") and through is CLOCK_THROUGH:
                net = self.pin_net.get((source[0], "CLK"))
            elif through.match(master):
                net = self.pin_net.get((source[0], "A"))
            else:
                return None
        return None

    def clock_root(self, inst):
        return self.source_port(self.pin_net.get((inst, "CLK")), CLOCK_THROUGH)

    def follow(self, net):
        """Scan inputs reached from a net through buffers and inverters, and the ports on the way."""
        found, ports, pending, seen = [], [], [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += self.port_of_net.get(net, [])
            for inst, pin in self.net_pins.get(net, []):
                if inst == "PIN":
                    continue
                if pin == "SI":
                    found.append(inst)
                elif pin == "A" and FLOW_THROUGH.match(self.master(inst)):
                    out = self.pin_net.get((inst, "Y"))
                    if out:
                        pending.append(out)
        return found, ports


# CHECKS
def check_outline(design, settings, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = setting_um(settings, "LANE_WIDTH"), setting_um(settings, "LANE_HEIGHT")
    failures.check(abs(x0) < 1e-6 and abs(y0) < 1e-6 and abs(x1 - width) < 1e-6 and abs(y1 - height) < 1e-6,
                   f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um, settings {width} x {height}")
    failures.check(on_grid(width, STRAP_STEP_UM) and on_grid(width, SITE_UM),
                   f"width {width} um on the {STRAP_STEP_UM} um strap step and the {SITE_UM} um site")
    failures.check(on_grid(height, ROW_PAIR_UM), f"height {height} um an even number of rows ({ROW_PAIR_UM} um a pair)")
    margin = setting_um(settings, "LANE_EDGE_MARGIN")
    scale = design["units"]
    if design["rows"]:
        left = min(r[1] for r in design["rows"]) / scale
        bottom = min(r[2] for r in design["rows"]) / scale
        right = max(r[1] + r[3] for r in design["rows"]) / scale
        top = max(r[2] for r in design["rows"]) / scale + ROW_PAIR_UM / 2
        ok = (abs(left - x0) < 1e-6 and abs(bottom - y0 - margin) < 1e-6 and abs(right - x1) < 1e-3
              and abs(top - y1 + margin) < 1e-3)
    else:
        ok, left, bottom, right, top = False, 0, 0, 0, 0
    failures.check(ok, f"rows fill the die less {margin} um at the lower and upper edge: {len(design['rows'])} rows, "
                       f"({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f})")


def check_cells(design, macros, failures):
    x0, y0, x1, y1 = design["die"]
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    failures.check(not unknown, f"cells without LEF: {len(unknown)}{first(unknown)}")
    area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
               for c in components.values() if c["master"] in macros)
    utilization = area / ((x1 - x0) * (y1 - y0))
    low, high = UTILIZATION_BAND
    failures.check(low <= utilization <= high,
                   f"utilization {utilization:.1%} ({area:.0f} um2), target {UTILIZATION_TARGET:.0%}, "
                   f"{low:.0%} to {high:.0%} at placement")

    logic = [c["master"] for c in components.values()
             if re.search(r"_ASAP7_75t_(L|R|SL)$", c["master"]) and not c["master"].startswith("TAPCELL")]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = slvt / len(logic) if logic else 1.0
    failures.check(logic and share <= SLVT_SHARE, f"SLVT cells {slvt} of {len(logic)}, {share:.1%}, limit {SLVT_SHARE:.0%}")

    # KEEP-OUTS
    unplaced = sorted(n for n, c in components.items() if not c["placed"])
    failures.check(not unplaced, f"unplaced cells: {len(unplaced)}{first(unplaced)}")
    outside, blocked = [], []
    for name, c in components.items():
        if not c["xy"] or c["master"] not in macros:
            continue
        w, h = macros[c["master"]]["size"]
        if c["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = c["xy"]
        if x < x0 - 1e-6 or y < y0 - 1e-6 or x + w > x1 + 1e-6 or y + h > y1 + 1e-6:
            outside.append(name)
        for bx0, by0, bx1, by1 in design["blockages"]:
            if x < bx1 and x + w > bx0 and y < by1 and y + h > by0:
                blocked.append(name)
    failures.check(not outside, f"cells outside the core: {len(outside)}{first(sorted(outside))}")
    failures.check(not blocked, f"cells in {len(design['blockages'])} placement blockages: {len(blocked)}"
                                f"{first(sorted(blocked))}")

    turned = [n for n, c in components.items()
              if macros.get(c["master"], {}).get("class") == "BLOCK" and c["orient"] not in MACRO_ORIENTATIONS]
    failures.check(not turned, f"macros outside orientations {sorted(MACRO_ORIENTATIONS)}: {len(turned)}{first(turned)}")


def pin_region(name):
    if UPPER_PORTS.match(name):
        return "upper"
    if LEFT_CORNER_PORTS.match(name):
        return "lower left"
    if RIGHT_CORNER_PORTS.match(name):
        return "lower right"
    return "lower middle"


def check_pins(design, failures):
    width, height = design["die"][2], design["die"][3]
    scale = design["units"]
    wrong, layers, supplies, edges = [], [], [], {"upper": [], "lower": []}
    for name, pin in sorted(design["pins"].items()):
        shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
        if pin["use"] in ("POWER", "GROUND"):
            if not any(shape[0] == PIN_LAYER for shape in shapes) or any(s[0] not in SUPPLY_LAYERS for s in shapes):
                supplies.append(f"{name} on {sorted({s[0] for s in shapes})}")
            continue
        if len(pin["ports"]) != 1 or pin["ports"][0]["xy"] is None:
            wrong.append(f"{name} not placed once")
            continue
        if {shape[0] for shape in shapes} != {PIN_LAYER}:
            layers.append(f"{name} on {sorted({s[0] for s in shapes})}")
        x, y = (v / scale for v in pin["ports"][0]["xy"])
        region = pin_region(name)
        low, high = PIN_REGIONS[region]
        low, high = (low + width if low < 0 else low), (high + width if high <= 0 else high)
        on_edge = abs(y - height) < 0.1 if region == "upper" else y < 0.1
        if not (on_edge and low - 1e-6 <= x <= high + 1e-6):
            wrong.append(f"{name} at ({x:.3f}, {y:.3f}), {region} {low:.2f} to {high:.2f}")
        edges["upper" if region == "upper" else "lower"].append((x, name))
    failures.check(not wrong, f"pin sides: {len(wrong)} wrong{first(wrong)}")
    failures.check(not layers, f"signal pins off {PIN_LAYER}: {len(layers)}{first(layers)}")
    failures.check(not supplies, f"supply pins without {PIN_LAYER} straps or beyond {sorted(SUPPLY_LAYERS)}: "
                                 f"{len(supplies)}{first(supplies)}")
    close = []
    for edge, pins in edges.items():
        pins.sort()
        close += [f"{a[1]} and {b[1]}" for a, b in zip(pins, pins[1:]) if b[0] - a[0] < PIN_SPACING_UM - 1e-6]
    failures.check(not close, f"pins closer than {PIN_SPACING_UM} um: {len(close)}{first(close)}")


def layer_index(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def check_layers(design, settings, failures):
    low, high = ROUTING_LAYERS
    for name, expected in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
        failures.check(settings.get(name) == expected, f"flow's {name} {settings.get(name)}, expected {expected}")
    bottom, top = layer_index(low), layer_index(high)
    outside = sorted({f"{net} on {layer}" for net, layer, _ in design["wiring"]
                      if layer_index(layer) is None or not bottom <= layer_index(layer) <= top})
    failures.check(not outside, f"signal wires outside {low} to {high}: {len(outside)}{first(outside)}")

    # Supply vias stack through M4 to the M5 straps, and nothing of the partition's grid reaches M6.
    above = sorted({f"{net} on {layer}" for net, layer, via in design["supply_wiring"]
                    if layer_index(layer) is None or layer_index(layer) > top or (layer not in SUPPLY_LAYERS and not via)})
    failures.check(not above, f"supply wiring outside {sorted(SUPPLY_LAYERS)}, or vias above {high}: "
                              f"{len(above)}{first(above)}")


def check_chains(design, netlist, failures):
    components = design["components"]
    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    reset_flops = {n for n, c in components.items() if RESET_FLOP.match(c["master"])}
    ports = sorted(p for p in design["pins"] if re.match(r"^scan_in\[\d+\]$", p))
    failures.check(len(ports) == len(CHAIN_CLOCKS), f"chains: {len(ports)} scan inputs, planned {len(CHAIN_CLOCKS)}")
    on_chain = set()
    for chain, clock in sorted(CHAIN_CLOCKS.items()):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            failures.check(False, f"chain {chain}: no port {port}")
            continue
        members, ends, fault = [], [], ""
        net = design["pins"][port]["net"]
        while True:
            nexts, reached = netlist.follow(net)
            ends = [p for p in reached if p.startswith("scan_out")]
            if len(nexts) > 1:
                fault = f", forks after {len(members)} flops"
                break
            if not nexts:
                break
            flop = nexts[0]
            if flop in on_chain or flop in members:
                fault = f", loops at {flop}"
                break
            members.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
            if net is None:
                break
        clocks = sorted(map(str, {netlist.clock_root(flop) for flop in members}))
        synchronizers = [flop for flop in members if SYNC_FIRST_STAGE.search(flop) or flop in reset_flops]
        ok = (not fault and ends == [f"scan_out[{chain}]"] and 0 < len(members) <= CHAIN_LIMIT
              and clocks == [clock] and not synchronizers)
        failures.check(ok, f"chain {chain}: {len(members)} flops (limit {CHAIN_LIMIT}) on {', '.join(clocks) or 'no clock'} "
                           f"(planned {clock}), ending at {', '.join(ends) or 'no port'}, "
                           f"{len(synchronizers)} synchronizer stages{first(synchronizers)}{fault}")
        on_chain.update(members)
    missing = sorted(scan_flops - on_chain)
    failures.check(not missing, f"scan flops on no chain: {len(missing)} of {len(scan_flops)}{first(missing)}")
    plain = sorted(n for n, c in components.items() if PLAIN_FLOP.match(c["master"]) and not SYNC_FIRST_STAGE.search(n))
    failures.check(not plain, f"plain flip-flops beside synchronizer first stages: {len(plain)}{first(plain)}")
    swapped = sorted(n for n in scan_flops if SYNC_FIRST_STAGE.search(n))
    failures.check(not swapped, f"synchronizer first stages swapped to scan flops: {len(swapped)}{first(swapped)}")
    unenabled = sorted(n for n in scan_flops
                       if netlist.source_port(netlist.pin_net.get((n, "SE")), FLOW_THROUGH) != "scan_en")
    failures.check(not unenabled, f"scan flops whose SE is not buffered from scan_en: {len(unenabled)}{first(unenabled)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    failures = Failures()
    try:
        settings = read_settings(args.settings)
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        print("FAIL: inputs not read")
        sys.exit(1)

    try:
        check_outline(design, settings, failures)
        check_cells(design, macros, failures)
        check_pins(design, failures)
        check_layers(design, settings, failures)
        check_chains(design, Netlist(design, macros), failures)
    except ParseError as error:
        failures.check(False, f"check stopped: {error}")

    print(f"{'FAIL' if failures.count else 'PASS'}: {failures.count} checks failed")
    sys.exit(1 if failures.count else 0)


if __name__ == "__main__":
    main()
