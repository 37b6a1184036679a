#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

LANE_PIN = re.compile(r"^(u_lane\d+)/")
SIGNOFF_SIDES = {"max": "setup", "min": "hold"}


class ParseError(Exception):
    pass


# INPUTS
def read_table(path):
    try:
        with open(path, newline="") as table:
            rows = [row for row in csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE) if row]
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise ParseError(f"{path} is empty")
    return rows


def read_figures(path):
    figures = {}
    for number, row in enumerate(read_table(path), 1):
        if len(row) != 2:
            raise ParseError(f"{path}:{number}: {len(row)} fields, expected 2")
        figures[row[0]] = row[1]
    return figures


def read_records(path, header):
    rows = read_table(path)
    if rows[0] != header:
        raise ParseError(f"{path}: header is not {', '.join(header)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise ParseError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
    return [dict(zip(header, row)) for row in rows[1:]]


def to_ps(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is no number")


def read_signoff(path):
    """Worst slack and each endpoint's slack (ps) of one sign-off timing run, by side."""
    worst = {}
    endpoints = {"max": {}, "min": {}}
    starts = {"max": {}, "min": {}}
    for number, row in enumerate(read_table(path), 1):
        where = f"{path}:{number}"
        if row[0] == "worst":
            if len(row) != 3 or row[1] not in endpoints:
                raise ParseError(f"{where}: worst slack line not understood")
            worst[row[1]] = 1000 * to_ps(row[2], where)
        elif row[0] == "slack":
            if len(row) != 7 or row[1] not in endpoints:
                raise ParseError(f"{where}: slack line not understood")
            slack = 1000 * to_ps(row[4], where)
            side, endpoint, start = row[1], row[5], row[6]
            endpoints[side][endpoint] = min(slack, endpoints[side].get(endpoint, slack))
            starts[side][start] = min(slack, starts[side].get(start, slack))
    if set(worst) != set(endpoints) or not all(endpoints.values()):
        raise ParseError(f"{path}: no worst slack or no endpoint slack for each side")
    return worst, endpoints, starts


def signoff_layout(run, layout=None):
    """The layout that a sign-off run judged, and whether the build folder still holds it. A run with a frozen table
    also reads its start layout, so the judged one can be named."""
    report = os.path.join(run, "report.json")
    try:
        with open(report) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise ParseError(f"cannot read the inputs of {report}: {error}")
    layouts = [path for path in inputs if path.endswith(".def")]
    if layout is not None:
        if layout not in layouts:
            raise ParseError(f"{report}: {layout} is not among its inputs")
        layouts = [layout]
    if len(layouts) != 1:
        raise ParseError(f"{report}: {len(layouts)} layouts among the inputs, expected 1")
    try:
        with open(layouts[0], "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise ParseError(f"cannot read {layouts[0]}: {error.strerror}")
    return layouts[0], digest == inputs[layouts[0]]


# COMPARISON
def negative_sum(values):
    return sum(value for value in values if value < 0)


def pin_signoff(pin, side, endpoints, starts):
    """Sign-off slack at a partition pin: the check at an input, the worst path that starts at an output."""
    if pin in endpoints[side]:
        return endpoints[side][pin]
    return starts[side].get(pin)


def text_ps(value):
    return "--" if value is None else f"{value:.1f}"


def compare(args):
    lines = []
    failed = []

    for run, named in ((args.top_signoff, args.top_layout), (args.lane_signoff, args.lane_layout)):
        layout, same = signoff_layout(run, named)
        lines.append(f"Sign-off run {run}: {'the same' if same else 'ANOTHER'} layout as {layout} now")
        if not same:
            failed.append(f"the sign-off run {run} judged another layout than {layout}")
    lines.append("")

    summary = []
    details = []
    for run in args.runs:
        mode, corner = run.split("_")
        folder = os.path.join(args.flat, run)
        try:
            figures = read_figures(os.path.join(folder, "flat.tsv"))
            flat = read_records(os.path.join(folder, "endpoints.tsv"), ["endpoint", "setup_ps", "hold_ps"])
            worst_paths = read_records(os.path.join(folder, "worst_crossings.tsv"),
                                       ["side", "slack_ps", "route", "boundary_pins", "launch_clock", "capture_clock",
                                        "startpoint", "endpoint"])
            worst, endpoints, starts = read_signoff(os.path.join(args.top_signoff, "timing", mode, corner, "sta.tsv"))
            status = "pass" if figures["failures"] == "0" else "FAIL"
        except (ParseError, KeyError) as error:
            failed.append(f"{run}: no result ({error})")
            summary.append([mode, corner] + ["--"] * 10 + ["--", "FAIL"])
            continue
        if status != "pass":
            failed.append(f"{run}: the flat run failed, see its log")
        summary.append([mode, corner,
                        figures["setup_wns_ps"], figures["setup_tns_ps"], f"{worst['max']:.1f}",
                        f"{negative_sum(endpoints['max'].values()):.1f}",
                        figures["hold_wns_ps"], figures["hold_tns_ps"], f"{worst['min']:.1f}",
                        f"{negative_sum(endpoints['min'].values()):.1f}",
                        figures["crossing_setup_wns_ps"], figures["crossing_hold_wns_ps"],
                        f"{float(figures['seconds']):.0f}", status])

        details.append(f"{mode} {corner}: worst paths across a partition edge, with sign-off's slack at their partition pins (ps)")
        for row in [row for row in worst_paths if row["side"] == "max"][:args.paths] + \
                [row for row in worst_paths if row["side"] == "min"][:args.paths]:
            pins = [pin for pin in row["boundary_pins"].split(",") if pin]
            at_pins = ", ".join(f"{pin} {text_ps(pin_signoff(pin, row['side'], endpoints, starts))}" for pin in pins)
            details.append(f"  {SIGNOFF_SIDES[row['side']]:5} {float(row['slack_ps']):7.1f}  {row['route']:22} "
                           f"{row['launch_clock']} to {row['capture_clock']}, {row['startpoint']} to {row['endpoint']}; "
                           f"sign-off at {at_pins}")

        # The top's own endpoints, timed both ways.
        details.append(f"{mode} {corner}: the top's own endpoints, flat less sign-off (ps)")
        for side, column in (("max", "setup_ps"), ("min", "hold_ps")):
            changes = []
            for row in flat:
                name = row["endpoint"]
                if LANE_PIN.match(name) or name not in endpoints[side] or row[column] in ("", "INF"):
                    continue
                changes.append((to_ps(row[column], name) - endpoints[side][name], name, endpoints[side][name]))
            if not changes:
                failed.append(f"{run}: no endpoint of the top in both the flat run and sign-off")
                continue
            changes.sort()
            mean = sum(change for change, _, _ in changes) / len(changes)
            details.append(f"  {SIGNOFF_SIDES[side]:5} {len(changes)} endpoints, mean {mean:+.1f}, "
                           f"least {changes[0][0]:+.1f}, most {changes[-1][0]:+.1f}")
            for change, name, signoff in changes[:3]:
                details.append(f"    {change:+7.1f}  {name} (sign-off {signoff:.1f})")
        details.append("")

    header = ["mode", "corner", "setup WNS", "setup TNS", "sign-off WNS", "sign-off TNS",
              "hold WNS", "hold TNS", "sign-off WNS", "sign-off TNS", "crossing setup", "crossing hold", "seconds",
              "flat run"]
    widths = [max(len(str(row[index])) for row in [header] + summary) for index in range(len(header))]
    lines.append("Flat timing against the top's sign-off (ps)")
    for row in [header] + summary:
        lines.append("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    lines.append("")
    lines.extend(details)
    for message in failed:
        lines.append(f"FAIL  {message}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="Compare flat timing across the partitions with the top's sign-off.")
    parser.add_argument("--flat", required=True, help="folder of the flat runs, one subfolder per MODE_CORNER")
    parser.add_argument("--top-signoff", required=True, help="folder of the top's sign-off run")
    parser.add_argument("--lane-signoff", required=True, help="folder of the partition's sign-off run")
    parser.add_argument("--runs", required=True, nargs="+", help="MODE_CORNER of each flat run")
    parser.add_argument("--top-layout", help="the top's DEF that its sign-off run judged, if it read more than one")
    parser.add_argument("--lane-layout", help="the same for the partition")
    parser.add_argument("--paths", type=int, default=5, help="worst crossing paths listed per side")
    parser.add_argument("--out", help="file for a copy of the comparison")
    args = parser.parse_args()
    try:
        lines, failed = compare(args)
    except ParseError as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
