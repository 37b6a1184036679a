#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys

# TARGETS
# Insertion and skew in ps at every corner of the routed layout, skew apart from the scheduled groups.
CLOCK_TARGETS = {
    "lane_clk": (350.0, 80.0),
    "core_clk": (595.0, 100.0),
    "ring_clk": (1000.0, 100.0),
}
GROUP_OFFSET_PS = 100.0          # largest distance of a scheduled group from the balanced arrival
HOLD_SHARE = 0.08                # hold buffers over the cell area, fillers and taps left out
HOLD_PREFIX = "hold"
LANE_CLOCK = re.compile(r"^lane\d+_clk$")


class ParseError(Exception):
    pass


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.count += 1


# INPUTS
# A partition's table names registers. The top's also gives each clock pin's kind (register, bank or partition),
# and a partition pin's latency there already holds the partition's own tree. Pins are taken by their cell's name.
PARTITION_HEADER = ["corner", "clock", "register", "latency_ps"]
TOP_HEADER = ["corner", "clock", "kind", "pin", "latency_ps"]


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header not in (PARTITION_HEADER, TOP_HEADER):
            raise ParseError(f"{path}: header is neither {', '.join(PARTITION_HEADER)} nor {', '.join(TOP_HEADER)}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise ParseError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            if header == TOP_HEADER:
                corner, clock, kind, pin, latency = row
                if kind not in ("register", "bank", "partition") or "/" not in pin:
                    raise ParseError(f"{path}:{number}: unknown kind '{kind}' or pin '{pin}'")
                register = pin.rsplit("/", 1)[0]
                clock = LANE_CLOCK.sub("lane_clk", clock)
            else:
                corner, clock, register, latency = row
            try:
                arrivals.setdefault((corner, clock), {})[register] = float(latency)
            except ValueError:
                raise ParseError(f"{path}:{number}: latency '{latency}' is no number")
    if not arrivals:
        raise ParseError(f"{path}: no register")
    return arrivals


def read_schedule(path):
    groups = []
    with open(path) as schedule:
        for number, line in enumerate(schedule, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) < 4 or not all(fields[:4]):
                raise ParseError(f"{path}:{number}: expected group | clock | registers | branch")
            groups.append((fields[0], fields[1], fields[2]))
    return groups


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "area": None}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    try:
                        macros[name]["area"] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise ParseError(f"{path}:{number}: unreadable SIZE")
                elif name and words[:2] == ["END", name]:
                    name = None
    if not macros:
        raise ParseError("no MACRO in the LEF files")
    return macros


def read_components(path):
    components = []
    inside = False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return components
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ParseError(f"{path}:{number}: unreadable component")
                components.append((words[1], words[2]))
    raise ParseError(f"{path}: no COMPONENTS section")


# CHECKS
def check_clocks(arrivals, groups, result):
    for clock in CLOCK_TARGETS:
        if not any(key[1] == clock for key in arrivals):
            raise ParseError(f"no arrival of {clock}")
    for (corner, clock), registers in sorted(arrivals.items()):
        grouped = {register for group, group_clock, pattern in groups if group_clock == clock
                   for register in fnmatch.filter(registers, pattern)}
        balanced = [latency for register, latency in registers.items() if register not in grouped]
        if not balanced:
            raise ParseError(f"{clock} at {corner}: every register is in a scheduled group")
        mean = sum(balanced) / len(balanced)
        insertion = max(registers.values())
        skew = max(balanced) - min(balanced)
        if clock in CLOCK_TARGETS:
            insertion_limit, skew_limit = CLOCK_TARGETS[clock]
            result.check(insertion <= insertion_limit,
                         f"{clock} at {corner}: insertion {insertion:.1f} ps (limit {insertion_limit:.0f})")
            result.check(skew <= skew_limit,
                         f"{clock} at {corner}: skew {skew:.1f} ps apart from scheduled groups (limit {skew_limit:.0f}), "
                         f"{len(balanced)} registers, mean {mean:.1f} ps")
        else:
            print(f"note  {clock} at {corner}: insertion {insertion:.1f} ps, skew {skew:.1f} ps, no target")
        for group, group_clock, pattern in groups:
            if group_clock != clock:
                continue
            members = [registers[register] for register in fnmatch.filter(registers, pattern)]
            if not members:
                raise ParseError(f"scheduled group {group}: no register of {clock} matches {pattern}")
            offset = sum(members) / len(members) - mean
            result.check(abs(offset) <= GROUP_OFFSET_PS,
                         f"group {group} at {corner}: {len(members)} registers, offset {offset:.1f} ps from the "
                         f"balanced arrival (limit {GROUP_OFFSET_PS:.0f})")


def check_hold_buffers(components, macros, result):
    cells = hold = 0.0
    count = 0
    for name, master in components:
        if master not in macros or macros[master]["area"] is None:
            raise ParseError(f"no LEF size for {master} ({name})")
        kind = macros[master]["class"]
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("BLOCK"):
            continue
        cells += macros[master]["area"]
        if name.startswith(HOLD_PREFIX):
            count += 1
            hold += macros[master]["area"]
    if cells == 0:
        raise ParseError("no cell area")
    result.check(hold / cells < HOLD_SHARE,
                 f"hold buffers: {count}, {hold:.1f} um2, {100 * hold / cells:.2f}% of {cells:.1f} um2 of cells "
                 f"(limit {100 * HOLD_SHARE:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew, scheduled offsets and hold buffer share.")
    parser.add_argument("--arrivals", required=True, help="clock arrival table of the routed layout")
    parser.add_argument("--schedule", required=True, help="skew schedule")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    args = parser.parse_args()
    result = Failures()
    try:
        arrivals = read_arrivals(args.arrivals)
        groups = read_schedule(args.schedule)
        macros = read_lef(args.lef)
        components = read_components(args.design)
        check_clocks(arrivals, groups, result)
        check_hold_buffers(components, macros, result)
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1
    print(f"{result.count} failed" if result.count else "all clock tree checks passed")
    return 1 if result.count else 0


if __name__ == "__main__":
    sys.exit(main())
