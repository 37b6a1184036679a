#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

# WINDOW GRID
# The deck splits the die into ceil(side / 10 um) equal steps along each side, so a step is 10 um or a little less
# (9.936 x 9.75 um at the top, 9.331 x 8.94 um at the partition). Each window's GDS holds the shapes that touch its
# step and a halo of about 0.6 um around it, kept whole. Only the vias are read, because they are small enough that
# their extent is that of the window itself, while rails and stripes run on across the die.
WINDOW_UM = 10.0
REACH_UM = 1.0                   # halo plus a via, past the step on each side, at most
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]   # V1 to V8
FINISHED = "DECK FINISHED"

SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
STOCK_NOTE = re.compile(r"(\d+) markers lie in (\d+) rules that stock blocks break too, and are not judged")
SEED_NAME = re.compile(r"seed[-_]?(\d+)")
WINDOW_FILE = re.compile(r"^window(\d+)\.(gds|log)$")


class RunError(Exception):
    pass


# DIE
def read_die(path):
    units = None
    design = None
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    break
                elif words[0] in ("COMPONENTS", "ROW", "TRACKS"):
                    raise RunError(f"{path}: no DIEAREA before {words[0]}")
            else:
                raise RunError(f"{path}: no DIEAREA")
    except OSError as error:
        raise RunError(f"cannot read {path}: {error.strerror}")
    if units is None or design is None:
        raise RunError(f"{path}: no UNITS or DESIGN before DIEAREA")
    if len(numbers) != 4:
        raise RunError(f"{path}: DIEAREA is not a rectangle ({len(numbers) // 2} points)")
    left, bottom, right, top = numbers
    columns = math.ceil((right - left) / (WINDOW_UM * units))
    rows = math.ceil((top - bottom) / (WINDOW_UM * units))
    return {"design": design, "left": left / units, "bottom": bottom / units, "width": (right - left) / units,
            "height": (top - bottom) / units, "columns": columns, "rows": rows,
            "step_x": (right - left) / units / columns, "step_y": (top - bottom) / units / rows}


def fitting_steps(low, high, origin, step, count):
    return [index for index in range(count)
            if origin + index * step - REACH_UM <= low and high <= origin + (index + 1) * step + REACH_UM]


# WINDOWS
def via_extent(path):
    layers = db.LayerMap()
    for number, (layer, datatype) in enumerate(VIA_LAYERS):
        layers.map(db.LayerInfo(layer, datatype), number)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layers, False)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise RunError(f"cannot read {os.path.basename(path)}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if not tops:
        raise RunError(f"{os.path.basename(path)} holds no cell")
    extent = db.DBox()
    for top in tops:
        for index in layout.layer_indexes():
            extent += top.dbbox_per_layer(index)
    if extent.empty():
        raise RunError(f"{os.path.basename(path)} holds no via, so its window cannot be placed")
    return extent


def place_window(name, extent, die):
    columns = fitting_steps(extent.left, extent.right, die["left"], die["step_x"], die["columns"])
    rows = fitting_steps(extent.bottom, extent.top, die["bottom"], die["step_y"], die["rows"])
    shown = f"({extent.left:.3f}, {extent.bottom:.3f}) to ({extent.right:.3f}, {extent.top:.3f})"
    if not columns or not rows:
        raise RunError(f"{name}: vias from {shown} fit no cell of the {die['step_x']:.3f} x {die['step_y']:.3f} um grid")
    if len(columns) > 1 or len(rows) > 1:
        raise RunError(f"{name}: vias from {shown} fit {len(columns) * len(rows)} cells of the grid")
    column, row = columns[0], rows[0]
    cell_left = die["left"] + column * die["step_x"]
    cell_bottom = die["bottom"] + row * die["step_y"]
    overhang = max(cell_left - extent.left, extent.right - cell_left - die["step_x"],
                   cell_bottom - extent.bottom, extent.top - cell_bottom - die["step_y"])
    return (column, row), overhang


def deck_finished(path):
    try:
        with open(path, errors="replace") as log:
            return any(line.strip() == FINISHED for line in log)
    except OSError:
        return False


def read_windows(drc_dir, die, failures):
    numbers = {}
    for entry in os.listdir(drc_dir):
        match = WINDOW_FILE.match(entry)
        if match:
            numbers.setdefault(int(match.group(1)), set()).add(match.group(2))
    if not numbers:
        raise RunError("drc/ holds no window GDS or log")
    placed = {}
    unjudged = []
    overhang = 0.0
    for number in sorted(numbers):
        name = f"window{number}"
        if "gds" not in numbers[number]:
            raise RunError(f"{name} has a log and no GDS")
        cell, reach = place_window(name, via_extent(os.path.join(drc_dir, name + ".gds")), die)
        overhang = max(overhang, reach)
        if cell in placed.values():
            other = next(key for key, value in placed.items() if value == cell)
            raise RunError(f"window{other} and {name} both fit cell {cell_name(cell)}")
        placed[number] = cell
        log = os.path.join(drc_dir, name + ".log")
        if "log" not in numbers[number]:
            unjudged.append((number, cell, "no deck log"))
        elif not deck_finished(log):
            unjudged.append((number, cell, f"its log does not say {FINISHED}"))
    for number, cell, reason in unjudged:
        failures.append(f"window{number} at {cell_name(cell)} not judged: {reason}")
    unfinished = {entry[0] for entry in unjudged}
    judged = {cell for number, cell in placed.items() if number not in unfinished}
    return placed, judged, overhang


# REPORT
def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise RunError("no report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise RunError(f"cannot read report.json: {error}")
    drc = report.get("checks", {}).get("drc")
    if drc is None or "drc" in report.get("not_run", []):
        raise RunError("the drc check did not run")
    if drc.get("status") != "pass":
        raise RunError(f"the drc check did not pass (status {drc.get('status')})")
    return report, drc


def check_sample(report, drc, die, drawn):
    notes = drc.get("notes", [])
    sample = [SAMPLE_NOTE.search(note) for note in notes]
    sample = [match for match in sample if match]
    if len(sample) != 1:
        raise RunError("the drc check gives no note of how many windows the deck ran on")
    ran, total = int(sample[0].group(1)), int(sample[0].group(2))
    grid = die["columns"] * die["rows"]
    if total != grid:
        raise RunError(f"the report counts {total} windows in the die, the grid of the DEF {grid}")
    if ran != drawn:
        raise RunError(f"the report says the deck ran on {ran} windows, drc/ holds {drawn}")
    if report.get("top") != die["design"]:
        raise RunError(f"the report is of {report.get('top')}, the DEF of {die['design']}")
    figures = report.get("figures", {})
    for key, value in (("die_width_um", die["width"]), ("die_height_um", die["height"])):
        if key in figures and abs(figures[key] - value) > 0.0005:
            raise RunError(f"the report's {key} is {figures[key]}, the DEF gives {value}")
    return sample[0].group(0)


# MARKERS
def read_markers(drc_dir):
    path = os.path.join(drc_dir, "violations.txt")
    markers = []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if len(words) != 5:
                        raise ValueError
                    markers.append((words[0], *map(float, words[1:])))
                except ValueError:
                    raise RunError(f"violations.txt:{number}: cannot read '{line.strip()[:60]}'")
    except OSError:
        raise RunError("no drc/violations.txt")
    return markers


# The report names only the rules that fail (items rule/NAME) and counts the rest, those that stock blocks break too.
# The file's other rules are taken as that unjudged set only where both the rule count and the marker count agree.
def judged_markers(drc, markers):
    counts = Counter(marker[0] for marker in markers)
    failed = {item["name"][5:] for item in drc.get("items", []) if item.get("name", "").startswith("rule/")}
    others = {rule: count for rule, count in counts.items() if rule not in failed}
    stock = [STOCK_NOTE.search(note) for note in drc.get("notes", [])]
    stock = [match for match in stock if match]
    if len(stock) > 1:
        return None, others, "the report has more than one note of unjudged rules"
    stock_markers, stock_rules = (int(stock[0].group(1)), int(stock[0].group(2))) if stock else (0, 0)
    if (len(others), sum(others.values())) != (stock_rules, stock_markers):
        return None, others, (f"the report leaves {stock_markers} markers in {stock_rules} rules unjudged, the "
                              f"file's rules outside its failed items hold {sum(others.values())} in {len(others)}")
    judged = [marker for marker in markers if marker[0] in failed]
    figure = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if figure is not None and figure != len(judged):
        return None, others, f"the report counts {figure} violations, the file's judged rules hold {len(judged)}"
    return judged, others, None


# OUTPUT
def cell_name(cell):
    return f"({cell[0]}, {cell[1]})"


def spans(numbers):
    numbers = sorted(numbers)
    parts = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        parts.append(f"{start}" if start == previous else f"{start}-{previous}")
        if number is not None:
            start = previous = number
    return ", ".join(parts)


def cell_lines(cells, indent):
    lines = []
    for row in sorted({cell[1] for cell in cells}):
        lines.append(f"{indent}row {row}: columns {spans([cell[0] for cell in cells if cell[1] == row])}")
    return lines


def grid_map(die, judged_by):
    lines = ["map: top row first, column 0 at the left; a digit counts the runs that judged the window, '.' none"]
    tens = "".join(str(column // 10) if column % 10 == 0 else " " for column in range(die["columns"]))
    lines.append("        " + tens)
    lines.append("        " + "".join(str(column % 10) for column in range(die["columns"])))
    for row in reversed(range(die["rows"])):
        marks = ""
        for column in range(die["columns"]):
            count = judged_by.get((column, row), 0)
            marks += "." if count == 0 else (str(count) if count < 10 else "+")
        lines.append(f"  row {row:>2} {marks}")
    return lines


# MAIN
def run_label(argument):
    folder, _, label = argument.rpartition("=")
    if not folder or "/" in label:
        folder, label = argument, ""
    folder = folder.rstrip("/")
    if not label:
        match = SEED_NAME.search(os.path.basename(folder))
        label = match.group(1) if match else "not known"
    return folder, f"seed {label}"


def check_run(folder, die, out, failures):
    if not os.path.isdir(os.path.join(folder, "drc")):
        raise RunError("no drc/ folder")
    report, drc = read_report(folder)
    drc_dir = os.path.join(folder, "drc")
    start = time.monotonic()
    placed, judged, overhang = read_windows(drc_dir, die, failures)
    seconds = time.monotonic() - start
    note = check_sample(report, drc, die, len(placed))
    markers = read_markers(drc_dir)
    out(f"  drc: {drc['status']}, note: {note}")
    out(f"  {len(placed)} window GDS files read and placed in {seconds:.1f} s; shapes reach {overhang:.3f} um past "
        f"their cell at most")
    judged_marks, others, unknown = judged_markers(drc, markers)
    out(f"  markers: {len(markers)} in {len(set(marker[0] for marker in markers))} rules")
    if unknown:
        failures.append(f"judged markers cannot be determined: {unknown}")
        out(f"  judged markers: cannot be determined, because {unknown}")
    else:
        unjudged_text = ", ".join(f"{rule} {count}" for rule, count in sorted(others.items(), key=lambda item: -item[1]))
        out(f"  not judged (stock rules, {sum(others.values())} markers): {unjudged_text or 'none'}")
        out(f"  markers in judged rules: {len(judged_marks)}")
        for rule, *box in judged_marks:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            column = min(int((centre[0] - die["left"]) // die["step_x"]), die["columns"] - 1)
            row = min(int((centre[1] - die["bottom"]) // die["step_y"]), die["rows"] - 1)
            out(f"    {rule} {' '.join(f'{value:g}' for value in box)} in window {cell_name((column, row))}")
    return placed, judged


def main():
    parser = argparse.ArgumentParser(description="Windows that the DRC deck judged in sign-off runs, and their union")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF, for the die")
    parser.add_argument("--out", help="a copy of the printout")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each optionally FOLDER=SEED")
    args = parser.parse_args()

    lines = []

    def out(text=""):
        print(text, flush=True)
        lines.append(text)

    failures = []
    try:
        die = read_die(args.def_path)
    except RunError as error:
        print(f"FAIL  {error}")
        return 1
    grid = die["columns"] * die["rows"]
    out(f"{die['design']}: die {die['width']:g} x {die['height']:g} um, {die['columns']} columns x {die['rows']} rows "
        f"of {die['step_x']:.4f} x {die['step_y']:.4f} um = {grid} windows")

    judged_by = Counter()
    draws = []
    started = time.monotonic()
    for argument in args.runs:
        folder, label = run_label(argument)
        out()
        out(f"{folder} ({label})")
        run_failures = []
        try:
            placed, judged = check_run(folder, die, out, run_failures)
        except RunError as error:
            failures.append(f"{folder}: {error}")
            out(f"  FAIL  {error}; left out of the union")
            continue
        for problem in run_failures:
            failures.append(f"{folder}: {problem}")
            out(f"  FAIL  {problem}")
        new = {cell for cell in judged if cell not in judged_by}
        same = [name for name, cells in draws if cells == judged]
        out(f"  windows: {len(placed)} drawn, {len(judged)} judged, {len(new)} new"
            + (f"; the same windows as {', '.join(same)}" if same else ""))
        out("  judged:")
        for line in cell_lines(judged, "    "):
            out(line)
        for cell in judged:
            judged_by[cell] += 1
        draws.append((folder, judged))

    never = [(column, row) for column in range(die["columns"]) for row in range(die["rows"])
             if (column, row) not in judged_by]
    out()
    runs = f"{len(draws)} run" + ("" if len(draws) == 1 else "s")
    out(f"union: {len(judged_by)} of {grid} windows judged in {runs} ({time.monotonic() - started:.1f} s)")
    out(f"never judged: {len(never)}" + (":" if never else ""))
    for line in cell_lines(never, "  "):
        out(line)
    for line in grid_map(die, judged_by):
        out(line)
    for failure in failures:
        out(f"FAIL  {failure}")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as copy:
            copy.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
