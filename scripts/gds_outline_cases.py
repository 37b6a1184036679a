#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

from gds_outline import ParseError, RECT, read_outline, to_box

MOVED_LAYER = (30, 0)            # M3, drawn
MOVED_BEYOND = 0.1               # um of the moved shape beyond the upper edge
MOVED_HEIGHT = 1.0               # um, at most, so that a short wire moves


def clip_lef(source, target):
    lines = open(source).read().split("\n")
    size = next((re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line) for line in lines
                 if re.match(r"^\s*SIZE\s", line)), None)
    if size is None:
        raise ParseError(f"{source}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    clipped = 0
    for number, line in enumerate(lines):
        rect = RECT.match(line.strip())
        if not rect:
            continue
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        inside = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        if inside != (x0, y0, x1, y1):
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {' '.join(f'{value:g}' for value in inside)} ;"
            clipped += 1
    open(target, "w").write("\n".join(lines))
    return clipped


def main():
    parser = argparse.ArgumentParser(description="Inputs of the GDS outline check's self-test, from a level's layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True, help="folder for good.gds, moved.gds and good.lef")
    args = parser.parse_args()
    try:
        outline = read_outline(args.design, args.level)
        if not os.path.isfile(args.gds):
            raise ParseError(f"missing input GDS {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.level)
        if top is None:
            raise ParseError(f"{args.gds}: no cell {args.level}")

        # CLIPPED COPY
        box = to_box(outline, layout.dbu)
        clipped = layout.cell(layout.clip(top.cell_index(), box))
        layout.prune_cell(top.cell_index(), -1)
        clipped.name = args.level
        layout.write(os.path.join(args.out, "good.gds"))
        print(f"good.gds: {args.level} clipped to {' '.join(f'{value:g}' for value in outline)} um")

        # ONE SHAPE MOVED OUT
        layer = layout.find_layer(*MOVED_LAYER)
        shapes = [shape for shape in clipped.shapes(layer).each()] if layer is not None else []
        shape = next((shape for shape in shapes
                      if not shape.is_text() and shape.bbox().height() <= MOVED_HEIGHT / layout.dbu), None)
        if shape is None:
            raise ParseError(f"no shape on {MOVED_LAYER[0]}/{MOVED_LAYER[1]} in the top cell")
        before = shape.bbox()
        shape.transform(db.Trans(0, box.top + round(MOVED_BEYOND / layout.dbu) - before.top))
        layout.write(os.path.join(args.out, "moved.gds"))
        print(f"moved.gds: the shape at {before.to_dtype(layout.dbu)} on {MOVED_LAYER[0]}/{MOVED_LAYER[1]} moved to "
              f"{shape.bbox().to_dtype(layout.dbu)}")

        clipped_rects = clip_lef(args.lef, os.path.join(args.out, "good.lef"))
        print(f"good.lef: {clipped_rects} rects clipped to the SIZE")
    except (OSError, ParseError, RuntimeError) as error:
        print(f"FAIL  cannot make the inputs: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
