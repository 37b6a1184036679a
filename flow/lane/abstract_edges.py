#!/usr/bin/env python3
"""Open the partition abstract's obstructions around its edge pins."""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
GRID = 1000


def to_dbu(value):
    return int(round(float(value) * GRID))


def subtract(rect, holes):
    """Cover rect minus the holes with rectangles, one vertical slab at a time."""
    x0, y0, x1, y1 = rect
    cuts = {x0, x1}
    for hx0, hy0, hx1, hy1 in holes:
        cuts.update(x for x in (hx0, hx1) if x0 < x < x1)
    cuts = sorted(cuts)
    slabs = []
    for left, right in zip(cuts, cuts[1:]):
        spans = [(y0, y1)]
        for hx0, hy0, hx1, hy1 in holes:
            if hx0 <= left and hx1 >= right:
                spans = [piece for low, high in spans
                         for piece in ((low, min(high, hy0)), (max(low, hy1), high)) if piece[1] > piece[0]]
        if slabs and slabs[-1][2] == left and slabs[-1][3] == spans:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, right, spans])
        slabs[-1][2] = right
    return [(left, low, right, high) for left, right, _, spans in slabs for low, high in spans]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--clearance", type=float, default=0.024, help="um around each edge pin, M5 spacing")
    parser.add_argument("--rule-width", type=float, default=0.024, help="design-rule width of the cut layer's obstruction")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    size = next((re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines
                 if re.match(r"^\s*SIZE\s", line)), None)
    if size is None:
        sys.exit(f"{args.lef}: no SIZE")
    width, height = to_dbu(size.group(1)), to_dbu(size.group(2))
    clearance = to_dbu(args.clearance)

    # EDGE PINS
    notches = {}
    pin = use = layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            match = RECT.match(line)
            if not match:
                sys.exit(f"{args.lef}: unread line: {line.strip()}")
            x0, y0, x1, y1 = (to_dbu(value) for value in match.groups())
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                sys.exit(f"{args.lef}: pin {pin} reaches beyond the outline on {layer}: {line.strip()}")
            if use in ("POWER", "GROUND"):
                continue
            hole = None
            if y0 <= 0:
                hole = (x0 - clearance, 0, x1 + clearance, y1 + clearance)
            elif y1 >= height:
                hole = (x0 - clearance, y0 - clearance, x1 + clearance, height)
            elif x0 <= 0:
                hole = (0, y0 - clearance, x1 + clearance, y1 + clearance)
            elif x1 >= width:
                hole = (x0 - clearance, y0 - clearance, width, y1 + clearance)
            if hole:
                notches.setdefault(layer, []).append(hole)
    if not notches:
        sys.exit(f"{args.lef}: no signal pin on the outline")
    if not in_obs:
        sys.exit(f"{args.lef}: no OBS section")

    # OBSTRUCTIONS
    out = []
    in_obs = False
    layer = None
    opened = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in notches:
                line = f"    LAYER {layer} DESIGNRULEWIDTH {args.rule_width:.3f} ;"
        elif in_obs and words[:1] == ["RECT"]:
            match = RECT.match(line)
            if not match:
                sys.exit(f"{args.lef}: unread line: {line.strip()}")
            x0, y0, x1, y1 = (to_dbu(value) for value in match.groups())
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                sys.exit(f"{args.lef}: obstruction beyond the outline on {layer}: {line.strip()}")
            pieces = [(x0, y0, x1, y1)]
            if layer in notches:
                pieces = subtract(pieces[0], notches[layer])
                opened += 1
            for px0, py0, px1, py1 in pieces:
                out.append(f"     RECT  {px0 / GRID:.3f} {py0 / GRID:.3f} {px1 / GRID:.3f} {py1 / GRID:.3f} ;")
            continue
        out.append(line)
    if not opened:
        sys.exit(f"{args.lef}: the pins' layers {sorted(notches)} have no obstruction to open")

    open(args.output or args.lef, "w").write("\n".join(out))
    print("abstract edges: " + ", ".join(f"{len(holes)} pins opened on {name}" for name, holes in sorted(notches.items())))


if __name__ == "__main__":
    main()
