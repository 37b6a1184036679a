#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter

LANE = "trg_lane"
TOP = "bongo_trg"
HIERARCHY = "hierarchy"          # the top with every partition copy

# TARGETS
# Utilization is judged on the placed layout, before the clock tree and hold repair add their cells. The final figure
# is reported beside it.
UTILIZATION = {LANE: 0.54, TOP: 0.52}
UTILIZATION_MARGIN = 0.02        # either side of the target, placed
HOLD_SHARE = 0.08                # hold buffer area over the level's cell area, below
SLVT_SHARE = 0.28                # SLVT cells over all cells, by count, at most
CHANNEL_UM = 10.0                # plain channels at the top, at most
ASPECT = (6.0, 5.95, 6.05)       # given as 6.0:1, so it must read 6.0 at one decimal
SUPPLY_V = 0.7                   # typical corner, where the IR check runs
IR_SHARE = {LANE: 0.005, TOP: 0.025}
IR_TOTAL = 0.030
SUPPLY_NETS = ("VDD", "VSS")

# CELL KINDS
# The repair step names each hold buffer hold<N>, and the flow's final stages count them by that name.
HOLD_NAME = re.compile(r"^hold\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FILLER_CLASSES = ("CORE SPACER",)
TAP_CLASSES = ("CORE WELLTAP", "ENDCAP")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                  "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SWAPPED = {"E", "W", "FE", "FW"}
EPSILON = 1e-4


class ParseError(Exception):
    pass


# LEF
def lef_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(paths):
    macros, sites = {}, {}
    for path in paths:
        tokens = lef_tokens(path)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word not in ("MACRO", "SITE") or position + 1 >= len(tokens):
                position += 1
                continue
            name = tokens[position + 1]
            try:
                end = next(i for i in range(position + 2, len(tokens) - 1)
                           if tokens[i] == "END" and tokens[i + 1] == name)
            except StopIteration:
                raise ParseError(f"{path}: {word} {name} has no END")
            body = tokens[position + 2:end]
            size = kind = None
            for at, token in enumerate(body):
                if token == "SIZE" and size is None:
                    if len(body) < at + 4 or body[at + 2] != "BY":
                        raise ParseError(f"{path}: {word} {name}: SIZE not read")
                    size = (float(body[at + 1]), float(body[at + 3]))
                elif token == "CLASS" and kind is None:
                    stop = body.index(";", at)
                    kind = " ".join(body[at + 1:stop])
            if size is None:
                raise ParseError(f"{path}: {word} {name} has no SIZE")
            if word == "SITE":
                sites[name] = size
            else:
                entry = {"size": size, "class": kind or "", "file": os.path.basename(path)}
                if name in macros and macros[name]["size"] != size:
                    raise ParseError(f"macro {name} has two sizes, in {macros[name]['file']} and {entry['file']}")
                macros[name] = entry
            position = end + 2
    if not macros:
        raise ParseError("no MACRO in the LEF files")
    return macros, sites


# DEF
def def_statements(path):
    """Statements outside sections as word lists, and sections as (keyword, header, items)."""
    section, header, items, keep, pending = None, None, [], False, []
    with open(path) as handle:
        for line in handle:
            if section and not keep:
                if line.lstrip().startswith("END ") and line.split()[:2] == ["END", section]:
                    yield (section, header, None)
                    section = None
                continue
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if not pending and words[0] == "END":
                if section and words[1:2] == [section]:
                    yield (section, header, items)
                    section, items = None, []
                    continue
                if not section and words[1:2] == ["DESIGN"]:
                    yield ("END",)
                    return
                raise ParseError(f"{path}: unexpected {text}")
            if not pending and not section and words[0] == "PROPERTYDEFINITIONS":
                section, header, keep = words[0], words, False
                continue
            pending += re.findall(r'"[^"]*"|;|[^\s;]+', text)
            while ";" in pending:
                cut = pending.index(";")
                statement, pending = pending[:cut], pending[cut + 1:]
                if not statement:
                    raise ParseError(f"{path}: empty statement near {text}")
                if section:
                    items.append(statement)
                elif statement[0] in DEF_SECTIONS:
                    section, header, keep, items = statement[0], statement, statement[0] == "COMPONENTS", []
                else:
                    yield statement
    raise ParseError(f"{path}: no END DESIGN (the file is cut short or still being written)")


def point(words, at, where):
    if len(words) < at + 4 or words[at] != "(" or words[at + 3] != ")":
        raise ParseError(f"point not read in {where}: {' '.join(words[:12])}")
    return int(words[at + 1]), int(words[at + 2])


def read_def(path, macros, sites):
    design = {"name": None, "units": None, "die": None, "rows": [], "components": []}
    for statement in def_statements(path):
        keyword = statement[0]
        if keyword == "END":
            break
        if keyword == "COMPONENTS":
            _, header, items = statement
            if len(header) != 2 or not header[1].isdigit():
                raise ParseError(f"{path}: COMPONENTS header not read: {' '.join(header)}")
            if len(items) != int(header[1]):
                raise ParseError(f"{path}: COMPONENTS declares {header[1]} items and holds {len(items)}")
            for item in items:
                design["components"].append(component(item, path))
            continue
        if keyword in DEF_SECTIONS:
            continue
        if keyword not in DEF_STATEMENTS:
            raise ParseError(f"{path}: statement not read: {' '.join(statement[:8])}")
        if keyword == "DESIGN":
            design["name"] = statement[1]
        elif keyword == "UNITS":
            if statement[1:3] != ["DISTANCE", "MICRONS"]:
                raise ParseError(f"{path}: UNITS not read: {' '.join(statement)}")
            design["units"] = int(statement[3])
        elif keyword == "DIEAREA":
            points = [point(statement, at, "DIEAREA") for at in range(1, len(statement), 4)]
            if len(points) != 2:
                raise ParseError(f"{path}: DIEAREA is not a rectangle")
            design["die"] = points[0] + points[1]
        elif keyword == "ROW":
            words = statement
            if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                raise ParseError(f"{path}: ROW not read: {' '.join(words)}")
            if words[2] not in sites:
                raise ParseError(f"{path}: row {words[1]} on site {words[2]}, which no LEF defines")
            x, y, across, up, step_x, step_y = (int(words[i]) for i in (3, 4, 7, 9, 11, 12))
            design["rows"].append((words[2], x, y, across, up, step_x, step_y))
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise ParseError(f"{path}: no {key.upper()}")
    if not design["rows"]:
        raise ParseError(f"{path}: no ROW")
    if not design["components"]:
        raise ParseError(f"{path}: no COMPONENTS")
    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])
    boxes = []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        width, height = sites[site]
        boxes.append((x / scale, y / scale, x / scale + (across - 1) * step_x / scale + width,
                      y / scale + (up - 1) * step_y / scale + height))
    design["core"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes))
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in macros})
    if unknown:
        raise ParseError(f"{path}: {len(unknown)} masters without LEF, first {unknown[0]}")
    for item in design["components"]:
        width, height = macros[item["master"]]["size"]
        if item["orient"] in SWAPPED:
            width, height = height, width
        item["size"] = (width, height)
        if item["xy"] is not None:
            x, y = item["xy"][0] / scale, item["xy"][1] / scale
            item["box"] = (x, y, x + width, y + height)
    return design


def component(words, path):
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"{path}: component not read: {' '.join(words[:8])}")
    item = {"name": words[1], "master": words[2], "xy": None, "orient": None, "box": None}
    for at, word in enumerate(words):
        if word == "+" and at + 1 < len(words) and words[at + 1] in ("PLACED", "FIXED", "COVER"):
            item["xy"] = point(words, at + 2, f"component {words[1]}")
            if len(words) < at + 7:
                raise ParseError(f"{path}: component {words[1]} has no orientation")
            item["orient"] = words[at + 6]
    return item


# LEVEL FIGURES
def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def classify(design, macros, partition):
    """Areas and counts of a level's own cells, apart from fillers, taps and end caps, and its blocks."""
    figures = {"cells": 0, "cell_area": 0.0, "tap_area": 0.0, "fillers": 0, "slvt": 0, "slvt_area": 0.0,
               "hold": 0, "hold_area": 0.0, "hold_masters": Counter(), "flavours": Counter(), "unplaced": 0,
               "partitions": [], "banks": [], "unknown_flavour": []}
    for item in design["components"]:
        master = macros[item["master"]]
        width, height = master["size"]
        area = width * height
        kind = master["class"]
        if item["box"] is None:
            figures["unplaced"] += 1
        if kind.startswith("BLOCK"):
            block = "partitions" if item["master"] == partition else "banks"
            figures[block].append(item)
            continue
        if kind.startswith(FILLER_CLASSES):
            figures["fillers"] += 1
            continue
        if kind.startswith(TAP_CLASSES):
            figures["tap_area"] += area
            continue
        figures["cells"] += 1
        figures["cell_area"] += area
        flavour = FLAVOUR.search(item["master"])
        if flavour is None:
            figures["unknown_flavour"].append(item["master"])
        else:
            figures["flavours"][flavour.group(1)] += 1
            if flavour.group(1) == "SL":
                figures["slvt"] += 1
                figures["slvt_area"] += area
        if HOLD_NAME.match(item["name"]):
            figures["hold"] += 1
            figures["hold_area"] += area
            figures["hold_masters"][item["master"]] += 1
    return figures


# RESULTS
class Results:
    def __init__(self):
        self.rows = []

    def add(self, level, metric, figure, target, passed, detail):
        self.rows.append({"level": level, "metric": metric, "figure": figure, "target": target,
                          "status": "PASS" if passed else "FAIL", "detail": detail})

    def unmeasured(self, level, metric, target, reason):
        self.rows.append({"level": level, "metric": metric, "figure": "--", "target": target,
                          "status": "FAIL", "detail": f"not measured: {reason}"})

    def failed(self):
        return [row for row in self.rows if row["status"] != "PASS"]


def target_text(level, metric):
    if metric == "utilization":
        target = UTILIZATION[level]
        return f"{target:.0%} placed ({target - UTILIZATION_MARGIN:.0%} to {target + UTILIZATION_MARGIN:.0%})"
    if metric == "aspect_ratio":
        target, low, high = ASPECT
        return f"{target:.1f}:1 ({low} to {high})"
    if metric == "channel_width":
        return f"at most {CHANNEL_UM:g} um"
    if metric == "hold_buffer_share":
        return f"under {HOLD_SHARE:.0%}"
    if metric == "slvt_share":
        return f"at most {SLVT_SHARE:.0%}"
    share = IR_TOTAL if level == HIERARCHY else IR_SHARE[level]
    return f"at most {100 * share:.1f}% ({1000 * share * SUPPLY_V:g} mV)"


def utilization(level, design, figures):
    """Used area over the space for cells, with the basis of the figure, or None where no space is left."""
    core = box_area(design["core"])
    bank_area = sum(box_area((0, 0) + item["size"]) for item in figures["banks"])
    if level == LANE:
        used = figures["cell_area"] + figures["tap_area"]
        space = core
        basis = (f"cells {figures['cell_area']:.1f} um2 with taps and end caps {figures['tap_area']:.1f} um2 over the "
                 f"core {core:.1f} um2, fillers left out")
    else:
        footprint = sum(box_area((0, 0) + item["size"]) for item in figures["partitions"])
        used = figures["cell_area"] + bank_area
        space = core - footprint
        basis = (f"cells {figures['cell_area']:.1f} um2 and {len(figures['banks'])} banks {bank_area:.1f} um2 over the "
                 f"core {core:.1f} um2 less {len(figures['partitions'])} partitions {footprint:.1f} um2, "
                 f"taps and end caps ({figures['tap_area']:.1f} um2) left out")
    if space <= 0:
        return None, "no core area left"
    if figures["unplaced"]:
        basis += f", {figures['unplaced']} unplaced cells counted"
    return used / space, basis


def check_utilization(level, placed, final, results):
    target = target_text(level, "utilization")
    (placed_value, placed_basis), (final_value, final_basis) = utilization(level, *placed), utilization(level, *final)
    for stage, value, basis in (("placed", placed_value, placed_basis), ("final", final_value, final_basis)):
        if value is None:
            results.unmeasured(level, "utilization", target, f"{stage} layout: {basis}")
            return
    passed = abs(placed_value - UTILIZATION[level]) <= UTILIZATION_MARGIN + 1e-9
    results.add(level, "utilization", f"{100 * placed_value:.2f}% placed, {100 * final_value:.2f}% final", target,
                passed, f"placed: {placed_basis}; final, not judged: {final_basis}")


def check_hold(level, figures, results):
    if figures["cell_area"] <= 0:
        results.unmeasured(level, "hold_buffer_share", target_text(level, "hold_buffer_share"), "no cell area")
        return
    share = figures["hold_area"] / figures["cell_area"]
    masters = ", ".join(f"{master} {count}" for master, count in sorted(figures["hold_masters"].items()))
    results.add(level, "hold_buffer_share", f"{100 * share:.2f}%", target_text(level, "hold_buffer_share"),
                share < HOLD_SHARE,
                f"{figures['hold']} instances named hold<N> by the repair step ({masters or 'none'}), "
                f"{figures['hold_area']:.1f} um2 over {figures['cell_area']:.1f} um2 of cells (tie cells in, "
                f"fillers, taps, end caps and blocks out)")


def check_slvt(level, figures, results, copies=""):
    target = target_text(level, "slvt_share")
    if figures["unknown_flavour"]:
        first = sorted(set(figures["unknown_flavour"]))[0]
        results.unmeasured(level, "slvt_share", target,
                           f"{len(figures['unknown_flavour'])} cells of no known threshold flavour, first {first}")
        return
    if figures["cells"] == 0:
        results.unmeasured(level, "slvt_share", target, "no cells")
        return
    share = figures["slvt"] / figures["cells"]
    area_share = figures["slvt_area"] / figures["cell_area"]
    flavours = ", ".join(f"{name} {figures['flavours'][name]}" for name in ("SL", "L", "R"))
    results.add(level, "slvt_share", f"{100 * share:.1f}%", target, share <= SLVT_SHARE,
                f"by cell count{copies}: {figures['slvt']} of {figures['cells']} cells ({flavours}), "
                f"{100 * area_share:.1f}% by area (tie cells in, fillers, taps, end caps and blocks out)")


def check_aspect(design, results):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    _, low, high = ASPECT
    if min(width, height) <= 0:
        results.unmeasured(TOP, "aspect_ratio", target_text(TOP, "aspect_ratio"), "empty die")
        return
    ratio = max(width, height) / min(width, height)
    results.add(TOP, "aspect_ratio", f"{ratio:.4f}:1", target_text(TOP, "aspect_ratio"), low <= ratio <= high,
                f"die {width:.3f} x {height:.3f} um, long side over short side")


# CHANNELS
def facing_strips(blocks, die):
    """Empty strips between facing block edges, or a block edge and the die edge, with no other block between."""
    strips = {}
    for block in blocks:
        bx0, by0, bx1, by1 = block["box"]
        for side in ("left", "right", "lower", "upper"):
            across = side in ("left", "right")
            low, high = (by0, by1) if across else (bx0, bx1)
            facing = []
            for other in blocks:
                if other is block:
                    continue
                ox0, oy0, ox1, oy1 = other["box"]
                span = (oy0, oy1) if across else (ox0, ox1)
                if span[0] >= high - EPSILON or span[1] <= low + EPSILON:
                    continue
                if side == "right" and ox0 >= bx1 - EPSILON:
                    facing.append((ox0 - bx1, span, other["name"]))
                elif side == "left" and ox1 <= bx0 + EPSILON:
                    facing.append((bx0 - ox1, span, other["name"]))
                elif side == "upper" and oy0 >= by1 - EPSILON:
                    facing.append((oy0 - by1, span, other["name"]))
                elif side == "lower" and oy1 <= by0 + EPSILON:
                    facing.append((by0 - oy1, span, other["name"]))
            edge = {"right": die[2] - bx1, "left": bx0 - die[0], "upper": die[3] - by1, "lower": by0 - die[1]}[side]
            cuts = sorted({low, high} | {bound for _, span, _ in facing for bound in span if low < bound < high})
            pieces = []
            for start, stop in zip(cuts, cuts[1:]):
                covering = [(gap, name) for gap, span, name in facing if span[0] <= start + EPSILON
                            and span[1] >= stop - EPSILON]
                gap, name = min(covering) if covering else (edge, "die edge")
                if pieces and pieces[-1][2] == name and abs(pieces[-1][1] - start) < EPSILON:
                    pieces[-1][1] = stop
                else:
                    pieces.append([start, stop, name, gap])
            for start, stop, name, gap in pieces:
                if gap <= EPSILON:
                    continue
                if side == "right":
                    box = (bx1, start, bx1 + gap, stop)
                elif side == "left":
                    box = (bx0 - gap, start, bx0, stop)
                elif side == "upper":
                    box = (start, by1, stop, by1 + gap)
                else:
                    box = (start, by0 - gap, stop, by0)
                key = tuple(round(value, 3) for value in box)
                ends = (block["name"], name) if name == "die edge" else tuple(sorted((block["name"], name)))
                if key not in strips:
                    strips[key] = {"box": key, "width": gap, "length": stop - start, "between": ends}
    return list(strips.values())


def check_channels(design, figures, results):
    blocks = figures["partitions"] + figures["banks"]
    target = target_text(TOP, "channel_width")
    if not blocks:
        results.unmeasured(TOP, "channel_width", target, "no partitions or banks")
        return [], []
    unplaced = [block["name"] for block in blocks if block["box"] is None]
    if unplaced:
        results.unmeasured(TOP, "channel_width", target, f"{len(unplaced)} blocks unplaced, first {unplaced[0]}")
        return [], []
    strips = facing_strips(blocks, design["die"])
    channels = sorted((s for s in strips if s["width"] <= s["length"] + EPSILON), key=lambda s: -s["width"])
    openings = sorted((s for s in strips if s["width"] > s["length"] + EPSILON), key=lambda s: -s["width"])
    if not channels:
        results.unmeasured(TOP, "channel_width", target, "no channel between the blocks")
        return channels, openings
    widest = channels[0]
    over = [s for s in channels if s["width"] > CHANNEL_UM + EPSILON]
    opening = openings[0] if openings else None
    detail = (f"{len(channels)} channels among {len(figures['partitions'])} partitions and {len(figures['banks'])} "
              f"banks, widest between {widest['between'][0]} and {widest['between'][1]} "
              f"({widest['width']:.3f} x {widest['length']:.3f} um), {len(over)} over the limit; a gap wider than the "
              f"length over which its edges face is an open region, not a channel")
    if opening:
        detail += (f" ({len(openings)} such, widest {opening['width']:.3f} x {opening['length']:.3f} um between "
                   f"{opening['between'][0]} and {opening['between'][1]})")
    results.add(TOP, "channel_width", f"{widest['width']:.3f} um", target, not over, detail)
    return channels, openings


# IR DROP
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged_layout(signoff_dir, def_path):
    """Reason why the IR reports cannot be taken for this DEF, or None."""
    report = os.path.join(signoff_dir, "report.json")
    try:
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
    except (OSError, ValueError) as error:
        return f"cannot tell which layout the IR run judged ({report}: {error})"
    judged = {path: digest for path, digest in inputs.items() if path.endswith(".def")}
    if not judged:
        return f"{report} lists no DEF among its inputs"
    if sha256(def_path) not in judged.values():
        return f"the IR run judged another version of the layout (sha256 of {def_path} is not among its inputs)"
    return None


def read_voltages(path, net):
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise ParseError(f"{path}: header is not {', '.join(VOLTAGE_HEADER)}")
        count = 0
        for number, row in enumerate(rows, 2):
            if len(row) != len(VOLTAGE_HEADER):
                raise ParseError(f"{path}:{number}: {len(row)} fields")
            try:
                volts = float(row[5])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                raise ParseError(f"{path}:{number}: number not read")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], x, y)
    if worst is None:
        raise ParseError(f"{path}: no voltage")
    return worst, count


def check_ir(level, signoff_dir, def_path, results):
    share = IR_SHARE[level]
    drops = {}
    stale = judged_layout(signoff_dir, def_path) if os.path.isfile(def_path) else f"no layout {def_path}"
    for net in SUPPLY_NETS:
        metric, target = f"ir_drop_{net}", target_text(level, "ir_drop")
        path = os.path.join(signoff_dir, "ir", f"{net}.voltage.csv")
        if not os.path.isfile(path):
            results.unmeasured(level, metric, target, f"no report {path}")
            continue
        try:
            (drop, instance, x, y), count = read_voltages(path, net)
        except (OSError, ParseError, UnicodeDecodeError) as error:
            results.unmeasured(level, metric, target, str(error))
            continue
        figure = f"{100 * drop / SUPPLY_V:.3f}% ({1000 * drop:.2f} mV)"
        measure = "supply less pin voltage" if net == "VDD" else "pin voltage above ground"
        detail = (f"worst of {count} pins in {path} at {instance} ({x:.3f}, {y:.3f}), {measure}, "
                  f"percent of {SUPPLY_V} V")
        if stale:
            results.add(level, metric, figure, target, False, f"not measured on this layout: {stale}; {detail}")
            continue
        drops[net] = drop
        results.add(level, metric, figure, target, drop <= share * SUPPLY_V + 1e-9, detail)
    return drops


def check_ir_total(lane_drops, top_drops, results):
    for net in SUPPLY_NETS:
        metric, target = f"ir_drop_{net}", target_text(HIERARCHY, "ir_drop")
        missing = [level for level, drops in ((LANE, lane_drops), (TOP, top_drops)) if net not in drops]
        if missing:
            results.unmeasured(HIERARCHY, metric, target, f"no {net} drop of {' and '.join(missing)} on its layout")
            continue
        total = lane_drops[net] + top_drops[net]
        results.add(HIERARCHY, metric, f"{100 * total / SUPPLY_V:.3f}% ({1000 * total:.2f} mV)", target,
                    total <= IR_TOTAL * SUPPLY_V + 1e-9, "worst partition drop and worst top drop added")


# MAIN
LEVEL_METRICS = {LANE: ("utilization", "hold_buffer_share", "slvt_share"),
                 TOP: ("utilization", "hold_buffer_share", "slvt_share", "channel_width", "aspect_ratio")}


def measure(args):
    results = Results()
    lef_fault = None
    try:
        macros, sites = read_lef(args.lef + [args.partition_lef])
        partition_macros, _ = read_lef([args.partition_lef])
        blocks = [name for name, macro in partition_macros.items() if macro["class"].startswith("BLOCK")]
        if len(blocks) != 1:
            raise ParseError(f"{args.partition_lef} holds {len(blocks)} blocks, expected one")
        partition = blocks[0]
    except (OSError, ParseError, UnicodeDecodeError, ValueError, IndexError) as error:
        lef_fault = f"LEF: {error}"

    def read_level(level, path):
        if lef_fault:
            raise ParseError(lef_fault)
        design = read_def(path, macros, sites)
        if design["name"] != level:
            raise ParseError(f"{path} holds design {design['name']}, expected {level}")
        figures = classify(design, macros, partition)
        if level == TOP and not figures["partitions"]:
            raise ParseError(f"{path} holds no instance of {partition}")
        return design, figures

    levels, extra = {}, {}
    faults = (OSError, ParseError, UnicodeDecodeError, ValueError, IndexError)
    for level, path, placed_path in ((LANE, args.lane_def, args.lane_place_def),
                                     (TOP, args.top_def, args.top_place_def)):
        try:
            design, figures = read_level(level, path)
        except faults as error:
            for metric in LEVEL_METRICS[level]:
                results.unmeasured(level, metric, target_text(level, metric), str(error))
            continue
        levels[level] = (design, figures)
        try:
            placed = read_level(level, placed_path)
        except faults as error:
            results.unmeasured(level, "utilization", target_text(level, "utilization"), f"placed layout: {error}")
        else:
            check_utilization(level, placed, (design, figures), results)
        check_hold(level, figures, results)
        check_slvt(level, figures, results)
        if level == TOP:
            channels, openings = check_channels(design, figures, results)
            extra["channels"], extra["openings"] = channels, openings
            check_aspect(design, results)

    if LANE in levels and TOP in levels:
        lane, top = levels[LANE][1], levels[TOP][1]
        copies = len(top["partitions"])
        whole = {key: top[key] + copies * lane[key] for key in ("cells", "cell_area", "slvt", "slvt_area")}
        whole["flavours"] = Counter({name: top["flavours"][name] + copies * lane["flavours"][name]
                                     for name in ("SL", "L", "R")})
        whole["unknown_flavour"] = top["unknown_flavour"] + lane["unknown_flavour"]
        check_slvt(HIERARCHY, whole, results, copies=f", the top and {copies} partition copies")
    else:
        results.unmeasured(HIERARCHY, "slvt_share", target_text(HIERARCHY, "slvt_share"), "a level was not read")

    lane_drops = check_ir(LANE, args.lane_ir, args.lane_def, results)
    top_drops = check_ir(TOP, args.top_ir, args.top_def, results)
    check_ir_total(lane_drops, top_drops, results)
    return results, extra


def write_outputs(results, extra, args):
    os.makedirs(args.out, exist_ok=True)
    columns = ("level", "metric", "figure", "target", "status", "detail")
    with open(os.path.join(args.out, "level_metrics.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(results.rows)
    inputs = {"lane_def": args.lane_def, "top_def": args.top_def, "lane_place_def": args.lane_place_def,
              "top_place_def": args.top_place_def, "partition_lef": args.partition_lef,
              "lef": args.lef, "lane_ir": args.lane_ir, "top_ir": args.top_ir}
    report = {"inputs": inputs, "metrics": results.rows, "channels": extra.get("channels", []),
              "openings": extra.get("openings", []), "failed": len(results.failed())}
    with open(os.path.join(args.out, "level_metrics.json"), "w") as handle:
        json.dump(report, handle, indent=1)


def print_table(results):
    columns = ("level", "metric", "figure", "target", "status")
    widths = [max(len(column), *(len(row[column]) for row in results.rows)) for column in columns]
    rule = "  ".join("-" * width for width in widths)
    print(rule)
    print("  ".join(column.capitalize().ljust(width) for column, width in zip(columns, widths)))
    print(rule)
    for row in results.rows:
        print("  ".join(row[column].ljust(width) for column, width in zip(columns, widths)))
    print(rule)
    for row in results.rows:
        print(f"{row['level']} {row['metric']}: {row['detail']}")


# SELF-TEST
# Each case takes the good layouts of the case folder, changes one figure and names the rows that must fail. Every
# other row must pass, so a case also shows that the fault stays with its own metric.
def rename_cells(text, pattern, count, new_name):
    lines, done = text.split("\n"), 0
    for number, line in enumerate(lines):
        if done < count and re.match(rf"^\s*- \S+ {pattern} ", line):
            lines[number] = re.sub(r"^(\s*- )\S+", lambda m: m.group(1) + new_name(done), line)
            done += 1
    if done < count:
        raise ParseError(f"selftest: only {done} cells match {pattern}")
    return "\n".join(lines)


def change_masters(text, old, new, count):
    lines, done = text.split("\n"), 0
    for number, line in enumerate(lines):
        if done < count and re.match(rf"^\s*- \S+ {old} ", line):
            lines[number] = line.replace(f" {old} ", f" {new} ", 1)
            done += 1
    if done < count:
        raise ParseError(f"selftest: only {done} cells of {old}")
    return "\n".join(lines)


def add_cells(text, master, count, y):
    lines = [f"    - extra{index} {master} + PLACED ( {index * 1080} {y} ) N ;" for index in range(count)]
    match = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    total = int(match.group(1)) + count
    text = text[:match.start()] + f"COMPONENTS {total} ;" + text[match.end():]
    return text.replace("END COMPONENTS", "\n".join(lines) + "\nEND COMPONENTS", 1)


def drop_upper_rows(text):
    rows = re.findall(r"^ROW \S+ \S+ \d+ (\d+) .*$", text, re.M)
    middle = sorted(int(y) for y in rows)[len(rows) // 2]
    return "\n".join(line for line in text.split("\n")
                     if not (line.startswith("ROW ") and int(line.split()[4]) >= middle))


def widen_outline(text, share):
    """Die and rows wider by the given share, so the outline grows by it."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    width = round((x1 - x0) * (1 + share))
    text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x0 + width} {y1} ) ;" + text[die.end():]

    def widen_row(match):
        sites = int(match.group(2))
        if abs(sites * share - round(sites * share)) > EPSILON:
            raise ParseError(f"selftest: a row of {sites} sites does not grow by {share:.0%} in whole sites")
        return f"{match.group(1)}{round(sites * (1 + share))} BY"
    return re.sub(r"^(ROW .* DO )(\d+) BY", widen_row, text, flags=re.M)


def move_component(text, name, dx):
    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + dx} {match.group(3)} )"
    pattern = rf"^(\s*- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)"
    text, found = re.subn(pattern, shift, text, flags=re.M)
    if found != 1:
        raise ParseError(f"selftest: component {name} not found")
    return text


def set_voltage(path, volts):
    """The first pin of a voltage report takes the given value, a number or a word."""
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    fields = lines[1].split(",")
    fields[5] = volts if isinstance(volts, str) else f"{volts:.6f}"
    lines[1] = ",".join(fields)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def edit(path, change):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(change(text))


def selftest_cases():
    lane, top = "trg_lane.def", "bongo_trg.def"
    lane_placed, top_placed = "trg_lane.place.def", "bongo_trg.place.def"
    lane_ir, top_ir = "signoff/trg_lane/ir", "signoff/bongo_trg/ir"
    return [
        ("good", {}, []),
        ("lane utilization", {lane_placed: drop_upper_rows}, [(LANE, "utilization")]),
        ("top utilization", {top_placed: lambda t: add_cells(t, "DFFHQNx1_ASAP7_75t_R", 80, 6750)},
         [(TOP, "utilization")]),
        ("lane outline 10% large", {lane_placed: lambda t: widen_outline(t, 0.10)}, [(LANE, "utilization")]),
        ("top outline 10% large", {top_placed: lambda t: widen_outline(t, 0.10)}, [(TOP, "utilization")]),
        ("final utilization not judged", {lane: lambda t: add_cells(t, "DFFHQNx1_ASAP7_75t_R", 40, 8100)}, []),
        ("cut placed DEF", {top_placed: lambda t: t[:len(t) // 2]}, [(TOP, "utilization")]),
        ("lane hold buffers", {lane: lambda t: rename_cells(t, "SDFHx4_ASAP7_75t_R", 20, lambda i: f"hold{900 + i}")},
         [(LANE, "hold_buffer_share")]),
        ("top hold buffers", {top: lambda t: rename_cells(t, "SDFHx4_ASAP7_75t_R", 30, lambda i: f"hold{900 + i}")},
         [(TOP, "hold_buffer_share")]),
        ("lane SLVT", {lane: lambda t: change_masters(t, "SDFHx4_ASAP7_75t_R", "SDFHx4_ASAP7_75t_SL", 30)},
         [(LANE, "slvt_share"), (HIERARCHY, "slvt_share")]),
        ("top SLVT", {top: lambda t: change_masters(t, "SDFHx4_ASAP7_75t_R", "SDFHx4_ASAP7_75t_SL", 60)},
         [(TOP, "slvt_share")]),
        ("wide channel", {top: lambda t: move_component(t, "u_lane3", -10800)}, [(TOP, "channel_width")]),
        ("aspect ratio", {top: lambda t: t.replace("DIEAREA ( 0 0 ) ( 81000 13500 )", "DIEAREA ( 0 0 ) ( 81000 14040 )")},
         [(TOP, "aspect_ratio")]),
        ("lane VDD drop", {f"{lane_ir}/VDD.voltage.csv": 0.696}, [(LANE, "ir_drop_VDD")]),
        ("top VDD drop inside the share", {f"{top_ir}/VDD.voltage.csv": 0.684}, []),
        ("top VSS drop", {f"{top_ir}/VSS.voltage.csv": 0.0180}, [(TOP, "ir_drop_VSS")]),
        ("top VDD drop", {f"{top_ir}/VDD.voltage.csv": 0.680}, [(TOP, "ir_drop_VDD"), (HIERARCHY, "ir_drop_VDD")]),
        ("missing IR report", {f"{top_ir}/VDD.voltage.csv": None}, [(TOP, "ir_drop_VDD"), (HIERARCHY, "ir_drop_VDD")]),
        ("unread IR line", {f"{lane_ir}/VSS.voltage.csv": "0.00x"}, [(LANE, "ir_drop_VSS"), (HIERARCHY, "ir_drop_VSS")]),
        ("stale IR report", {"stale": "signoff/bongo_trg"},
         [(TOP, "ir_drop_VDD"), (TOP, "ir_drop_VSS"), (HIERARCHY, "ir_drop_VDD"), (HIERARCHY, "ir_drop_VSS")]),
        ("unread LEF", {"bank.lef": lambda t: t.replace("SIZE 1.62 BY 4.86", "SIZE 1.62 BY")},
         [(level, metric) for level in (LANE, TOP) for metric in LEVEL_METRICS[level]] + [(HIERARCHY, "slvt_share")]),
        ("cut final DEF", {lane: lambda t: t[:len(t) // 2]},
         [(LANE, metric) for metric in LEVEL_METRICS[LANE]] + [(HIERARCHY, "slvt_share")]),
    ]


def selftest(args):
    source = args.selftest
    failures = 0
    for name, changes, expected in selftest_cases():
        folder = os.path.join(args.out, re.sub(r"\W+", "_", name))
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(source, folder)
        for target, change in changes.items():
            if target == "stale":
                continue
            path = os.path.join(folder, target)
            if change is None:
                os.remove(path)
            elif isinstance(change, (str, float)):
                set_voltage(path, change)
            else:
                edit(path, change)
        for level in (LANE, TOP):
            layout = os.path.join(folder, f"{level}.def")
            digest = sha256(layout) if changes.get("stale") != f"signoff/{level}" else "0" * 64
            with open(os.path.join(folder, "signoff", level, "report.json"), "w") as handle:
                json.dump({"inputs": {f"build/{level}/6_final.def": digest}}, handle)
        command = [sys.executable, os.path.abspath(__file__), "--lef", *args.lef,
                   os.path.join(folder, "bank.lef"), "--partition-lef", os.path.join(folder, "trg_lane.lef"),
                   "--lane-def", os.path.join(folder, "trg_lane.def"), "--top-def", os.path.join(folder, "bongo_trg.def"),
                   "--lane-place-def", os.path.join(folder, "trg_lane.place.def"),
                   "--top-place-def", os.path.join(folder, "bongo_trg.place.def"),
                   "--lane-ir", os.path.join(folder, "signoff", LANE), "--top-ir", os.path.join(folder, "signoff", TOP),
                   "--out", os.path.join(folder, "result")]
        run = subprocess.run(command, capture_output=True, text=True)
        try:
            with open(os.path.join(folder, "result", "level_metrics.json")) as handle:
                rows = json.load(handle)["metrics"]
        except (OSError, ValueError) as error:
            print(f"selftest {name}: no result ({error}), exit {run.returncode}")
            print(run.stdout[-2000:] + run.stderr[-2000:])
            failures += 1
            continue
        failed = sorted((row["level"], row["metric"]) for row in rows if row["status"] != "PASS")
        expected_exit = 1 if expected else 0
        ok = failed == sorted(expected) and run.returncode == expected_exit
        listed = ", ".join(f"{level} {metric}" for level, metric in failed) or "none"
        print(f"selftest {name}: exit {run.returncode}, failed {listed}"
              f"{'' if ok else ' -- expected ' + (', '.join(f'{l} {m}' for l, m in sorted(expected)) or 'none')}")
        if not ok:
            failures += 1
    print(f"selftest: {'every case as expected' if not failures else f'{failures} cases not as expected'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Layout targets of the partition and the top that sign-off does not "
                                                 "measure.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and bank LEF files")
    parser.add_argument("--partition-lef", help="the partition's own LEF")
    parser.add_argument("--lane-def", help="final DEF of the partition")
    parser.add_argument("--top-def", help="final DEF of the top")
    parser.add_argument("--lane-place-def", help="placed DEF of the partition")
    parser.add_argument("--top-place-def", help="placed DEF of the top")
    parser.add_argument("--lane-ir", help="sign-off output folder of the partition")
    parser.add_argument("--top-ir", help="sign-off output folder of the top")
    parser.add_argument("--out", required=True, help="folder for the CSV and JSON tables")
    parser.add_argument("--selftest", metavar="CASES", help="run the self-test on the good layouts in CASES")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args)
    missing = [name for name in ("partition_lef", "lane_def", "top_def", "lane_place_def", "top_place_def", "lane_ir",
                                 "top_ir") if not getattr(args, name)]
    if missing:
        parser.error(f"missing --{missing[0].replace('_', '-')}")
    results, extra = measure(args)
    write_outputs(results, extra, args)
    print_table(results)
    failed = results.failed()
    print(f"{len(failed)} of {len(results.rows)} targets missed or not measured" if failed
          else f"all {len(results.rows)} targets met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
