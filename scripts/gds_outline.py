#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

FIRST_SHOWN = 3                  # shapes or rects listed for each layer under a failure
GROUPS_SHOWN = 6                 # pins listed under a failure
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
RECT = re.compile(rf"^RECT\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;$")
LAYER = re.compile(r"^LAYER\s+(\S+)(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+[\d.]+)?\s*;$")
STATEMENT = re.compile(r"^(DIRECTION|USE|SHAPE|CLASS|ANTENNA\w+)\s+[^;]*;$")


class ParseError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, ok, text, details=()):
        print(("PASS  " if ok else "FAIL  ") + text)
        for line in details:
            print("      " + line)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def require(path, what):
    if not os.path.isfile(path):
        raise ParseError(f"missing input {what} {path}")


def microns(value, dbu):
    return f"{value * dbu:.3f}"


def box_text(box, dbu):
    return " ".join(microns(value, dbu) for value in (box.left, box.bottom, box.right, box.top))


def beyond(box, outline):
    return max(outline.left - box.left, box.right - outline.right, outline.bottom - box.bottom, box.top - outline.top)


# INPUTS
def read_outline(path, level):
    require(path, "DEF")
    units = design = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2 or not line.rstrip().endswith(";"):
                    raise ParseError(f"{path}:{number}: DIEAREA is not a rectangle of two points: {line.strip()}")
                if design != level or not units:
                    raise ParseError(f"{path}: DESIGN {design} and UNITS {units} before DIEAREA, expected {level}")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                return [value / units for value in (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise ParseError(f"{path}: no DIEAREA before the PINS and COMPONENTS sections")


def read_layer_map(path):
    require(path, "layer map")
    try:
        node = ElementTree.parse(path).getroot().find("reader-options/lefdef/layer-map")
    except ElementTree.ParseError as error:
        raise ParseError(f"{path}: {error}")
    entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", node.text or "") if node is not None else []
    if not entries:
        raise ParseError(f"{path}: no LEF/DEF layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_lef(path, level):
    require(path, "LEF")
    macro = None
    state = "library"
    pin = port = layer = None
    with open(path) as lines:
        for number, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            where = f" in PIN {pin['name']}" if state in ("pin", "port") else " in OBS" if state == "obs" else ""
            unread = ParseError(f"{path}:{number}: line not understood{where}: {line}")

            if state == "library":
                if words[0] == "MACRO" and len(words) == 2:
                    if macro is not None:
                        raise ParseError(f"{path}:{number}: a second MACRO {words[1]}")
                    macro = {"name": words[1], "size": None, "foreign": None, "pins": [], "obs": []}
                    state = "macro"
                elif words[0] == "UNITS":
                    state = "units"
                elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and line.endswith(";"):
                    pass
                elif words == ["END", "LIBRARY"]:
                    state = "end"
                else:
                    raise unread
            elif state == "units":
                if words == ["END", "UNITS"]:
                    state = "library"
                elif words[:2] != ["DATABASE", "MICRONS"]:
                    raise unread
            elif state == "macro":
                if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "FOREIGN" and line.endswith(";"):
                    offset = words[2:-1]
                    if offset and [float(value) for value in offset] != [0.0, 0.0]:
                        raise ParseError(f"{path}:{number}: FOREIGN with an offset, which the check does not handle")
                    macro["foreign"] = words[1]
                elif words[0] == "ORIGIN" and line.endswith(";"):
                    if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                        raise ParseError(f"{path}:{number}: ORIGIN other than 0 0, which the check does not handle")
                elif words[0] in ("CLASS", "SYMMETRY", "SITE") and line.endswith(";"):
                    pass
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "use": "SIGNAL", "ports": []}
                    macro["pins"].append(pin)
                    state = "pin"
                elif words == ["OBS"]:
                    layer = None
                    state = "obs"
                elif words == ["END", macro["name"]]:
                    state = "library"
                else:
                    raise unread
            elif state == "pin":
                if words == ["PORT"]:
                    port = []
                    pin["ports"].append(port)
                    layer = None
                    state = "port"
                elif words == ["END", pin["name"]]:
                    pin = None
                    state = "macro"
                elif STATEMENT.match(line):
                    if words[0] == "USE":
                        pin["use"] = words[1]
                else:
                    raise unread
            elif state in ("port", "obs"):
                rect = RECT.match(line)
                if words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                elif LAYER.match(line):
                    layer = LAYER.match(line).group(1)
                elif rect and layer:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    shape = (layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    (port if state == "port" else macro["obs"]).append(shape)
                elif state == "port" and words[0] == "CLASS" and line.endswith(";"):
                    pass
                else:
                    raise unread
            else:
                raise unread
    if macro is None or macro["name"] != level:
        raise ParseError(f"{path}: no MACRO {level}")
    if state != "library" and state != "end":
        raise ParseError(f"{path}: ends inside {state}")
    if macro["size"] is None:
        raise ParseError(f"{path}: no SIZE")
    if not macro["pins"]:
        raise ParseError(f"{path}: no PIN read")
    for pin in macro["pins"]:
        if not pin["ports"] or not all(pin["ports"]):
            raise ParseError(f"{path}: PIN {pin['name']} has a PORT without RECT, or no PORT")
    return macro


def read_gds(path, level):
    require(path, "GDS")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(level)
    if top is None:
        raise ParseError(f"{path}: no cell {level}")
    if level not in [cell.name for cell in layout.top_cells()]:
        raise ParseError(f"{path}: cell {level} is placed inside another cell")
    return layout, top


# GDS AGAINST THE OUTLINE
# Only shapes whose box touches the frame around the outline are visited, so the hierarchy is searched per layer
# without flattening the inside of the level.
def check_outline(layout, top, outline, names, results, level):
    indexes = layout.layer_indexes()
    frame = db.Region(top.bbox() + outline).sized(1) - db.Region(outline)
    found = {}
    if not frame.is_empty():
        shapes = db.RecursiveShapeIterator(layout, top, indexes, frame, False)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                point = shape.text.transformed(shapes.trans()).trans.disp
                box = db.Box(point, point)
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                box = shape.bbox().transformed(shapes.trans())
            else:
                raise ParseError(f"shape of an unhandled kind in cell {shapes.cell().name}: {shape}")
            if not outline.contains(box.p1) or not outline.contains(box.p2):
                entry = found.setdefault(shapes.layer(), {"count": 0, "largest": 0, "first": []})
                entry["count"] += 1
                entry["largest"] = max(entry["largest"], beyond(box, outline))
                if len(entry["first"]) < FIRST_SHOWN:
                    entry["first"].append(f"{box_text(box, layout.dbu)} in {shapes.cell().name}")
            shapes.next()

    total = sum(entry["count"] for entry in found.values())
    largest = max((entry["largest"] for entry in found.values()), default=0)
    lines = []
    if found:
        lines.append(f"{'layer':<12} {'shapes':>7} {'beyond':>8}  first shapes beyond (um, in cell)")
    for index in sorted(found, key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype} {names.get((info.layer, info.datatype), '')}".strip()
        entry = found[index]
        for number, first in enumerate(entry["first"]):
            if number == 0:
                lines.append(f"{name:<12} {entry['count']:>7} {entry['largest'] * layout.dbu * 1000:>5.1f} nm  {first}")
            else:
                lines.append(f"{'':<31}{first}")
    summary = f"{count(total, 'shape')} on {count(len(found), 'layer')}, up to {largest * layout.dbu * 1000:.1f} nm"
    results.check(not found, f"{level} GDS: shapes beyond the outline: {summary if found else 'none'}", lines)


# LEF AGAINST THE OUTLINE AND THE GDS
def to_box(rect, dbu):
    values = [value / dbu for value in rect]
    if any(abs(value - round(value)) > 1e-6 for value in values):
        raise ParseError(f"RECT {' '.join(f'{value:g}' for value in rect)} is off the GDS grid of {dbu} um")
    return db.Box(*(round(value) for value in values))


def grouped(entries, unit):
    groups = {}
    for key, box in entries:
        groups.setdefault(key, []).append(box)
    lines = [f"{key}: {count(len(boxes), unit)}, such as {boxes[0]}"
             for key, boxes in list(groups.items())[:GROUPS_SHOWN]]
    if len(groups) > GROUPS_SHOWN:
        lines.append(f"and {len(groups) - GROUPS_SHOWN} more")
    return lines


def check_size(shapes, kind, size_box, dbu, results, level):
    outside = {}
    for owner, layer, box in shapes:
        if not size_box.contains(box.p1) or not size_box.contains(box.p2):
            outside.setdefault(layer, []).append((beyond(box, size_box), f"{owner} {box_text(box, dbu)}".strip()))
    total = sum(len(rects) for rects in outside.values())
    largest = max((distance for rects in outside.values() for distance, _ in rects), default=0)
    lines = [f"{'layer':<8} {'rects':>6} {'beyond':>8}  first rects beyond (um)"] if outside else []
    for layer, rects in sorted(outside.items()):
        for number, (_, text) in enumerate(rects[:FIRST_SHOWN]):
            if number == 0:
                distance = max(distance for distance, _ in rects)
                lines.append(f"{layer:<8} {len(rects):>6} {distance * dbu * 1000:>5.1f} nm  {text}")
            else:
                lines.append(f"{'':<26}{text}")
    results.check(not outside, f"{level} LEF: {kind} rects beyond the SIZE: {total} of {len(shapes)}"
                  + (f", up to {largest * dbu * 1000:.1f} nm" if outside else ""), lines)


def check_pins(layout, top, macro, layer_map, map_path, results, level):
    dbu = layout.dbu
    ports = []
    for pin in macro["pins"]:
        for port in pin["ports"]:
            ports.append((pin["name"], [(layer, to_box(rect, dbu)) for layer, rect in port]))
    by_layer = {}
    for name, port in ports:
        for layer, box in port:
            by_layer.setdefault(layer, []).append(box)

    # GDS layers of each pin layer
    numbers = {}
    for layer in sorted(by_layer):
        kinds = [layer, f"{layer}.PIN", f"{layer}.LABEL"]
        if not all(kind in layer_map for kind in kinds):
            raise ParseError(f"no GDS layer for {layer} in the layer map {map_path} (needs {', '.join(kinds)})")
        numbers[layer] = [layer_map[kind] for kind in kinds]

    def index(number):
        found = layout.find_layer(*number)
        return found if found is not None else layout.layer(*number)

    def uncovered(box, number):
        metal = db.Region(db.RecursiveShapeIterator(layout, top, index(number), box, False))
        return not (db.Region(box) - metal).is_empty()

    labels = {}
    for layer, boxes in by_layer.items():
        drawn, pin_number, label_number = numbers[layer]
        text_layers = [index(label_number), index(pin_number)]
        texts = db.RecursiveShapeIterator(layout, top, text_layers, db.Region(boxes), False)
        while not texts.at_end():
            if texts.shape().is_text():
                text = texts.shape().text.transformed(texts.trans())
                labels.setdefault(layer, []).append((text.string, text.trans.disp))
            texts.next()

    rects = matched = 0
    missing = []
    unlabelled = []
    for name, port in ports:
        labelled = False
        for layer, box in port:
            rects += 1
            absent = [f"{number[0]}/{number[1]}" for number in (numbers[layer][1], numbers[layer][0])
                      if uncovered(box, number)]
            if absent:
                missing.append((f"{name} {layer} not covered on {' and '.join(absent)}", box_text(box, dbu)))
            else:
                matched += 1
            labelled = labelled or any(string == name and box.contains(point)
                                       for string, point in labels.get(layer, []))
        if not labelled:
            layers = ", ".join(sorted({layer for layer, _ in port}))
            unlabelled.append((f"{name} on {layers} without a label", box_text(port[0][1], dbu)))

    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in macro["pins"])
    results.check(not missing and not unlabelled,
                  f"{level} LEF: pins read {len(macro['pins'])} ({supplies} supply), ports {len(ports)}, "
                  f"rects {rects}, rects matched {matched}, missing shapes {len(missing)}, "
                  f"missing labels {len(unlabelled)}",
                  grouped(missing, "rect") + grouped(unlabelled, "port"))


def check_lef(path, layout, top, outline_box, layer_map, map_path, results, level):
    macro = read_lef(path, level)
    dbu = layout.dbu
    width, height = macro["size"]
    size_box = to_box((0, 0, width, height), dbu)
    print(f"{level}: LEF {path}, SIZE {width:g} by {height:g} um, {len(macro['pins'])} pins, "
          f"{len(macro['obs'])} obstruction rects")
    results.check(size_box == outline_box,
                  f"{level} LEF: SIZE {box_text(size_box, dbu)} against the DIEAREA {box_text(outline_box, dbu)}")
    results.check(macro["foreign"] == top.name, f"{level} LEF: FOREIGN {macro['foreign']}, GDS cell {top.name}")
    pin_shapes = [(pin["name"], layer, to_box(rect, dbu)) for pin in macro["pins"] for port in pin["ports"]
                  for layer, rect in port]
    check_size(pin_shapes, "pin", size_box, dbu, results, level)
    check_size([("", layer, to_box(rect, dbu)) for layer, rect in macro["obs"]], "obstruction", size_box, dbu,
               results, level)
    check_pins(layout, top, macro, layer_map, map_path, results, level)


def main():
    parser = argparse.ArgumentParser(description="A level's GDS against its outline, and its LEF pins against the GDS.")
    parser.add_argument("--level", required=True, help="design and top cell name")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="design", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--lef", nargs="+", required=True, help="the level's LEF abstracts")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
    args = parser.parse_args()
    results = Results()
    start = time.time()
    try:
        if db is None:
            raise ParseError(f"no klayout module in {sys.executable}")
        for path in args.lef:
            require(path, "LEF")
        layer_map = read_layer_map(args.layer_map)
        names = {number: name for name, number in layer_map.items() if "." not in name}
        x0, y0, x1, y1 = read_outline(args.design, args.level)
        print(f"{args.level}: outline {x0:g} {y0:g} {x1:g} {y1:g} um, DIEAREA of {args.design}")
        layout, top = read_gds(args.gds, args.level)
        outline = to_box((x0, y0, x1, y1), layout.dbu)
        print(f"{args.level}: GDS {args.gds}, cell {top.name}, {layout.cells()} cells, "
              f"{len(layout.layer_indexes())} layers, read in {time.time() - start:.1f} s")
        check_outline(layout, top, outline, names, results, args.level)
        print(f"{args.level}: outline checked at {time.time() - start:.1f} s")

        # Files with the same bytes are read once.
        digests = {}
        for path in args.lef:
            digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
            if digest in digests:
                print(f"{args.level}: LEF {path} has the same bytes as {digests[digest]}, checked above")
                continue
            digests[digest] = path
            check_lef(path, layout, top, outline, layer_map, args.layer_map, results, args.level)
    except (OSError, ParseError, RuntimeError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1
    print(f"{args.level}: {time.time() - start:.1f} s in all")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
