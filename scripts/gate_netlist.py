#!/usr/bin/env python3
"""Copies a flat gate netlist with some clock gates or pins changed, for the steps of an equivalence proof and for
its self-test.

Clock gates are the instances of a cell whose name begins with --cell (the kit's integrated clock gate), with the
enable --pin, the clock input --clock-pin and the gated clock --output-pin. An instance is named as in the netlist,
without the backslash of an escaped name, and a pattern matches every instance whose name holds it.
- --open PATTERN: each matching clock gate is taken out and its output wired to its clock input, so that its
  registers load in every cycle, as with the free-running clock. A middle design of the proof opens the gates that
  it does not take up yet.
- --invert PATTERN:PIN: the net on PIN of each matching instance is inverted (a fault for the self-test, such as the
  enable of a clock gate or the data input of a register).
- --enable-of PATTERN=OTHER: each matching clock gate takes the enable of the one clock gate OTHER (a fault for the
  self-test: an enable from the wrong stage).
Every pattern must match, --enable-of exactly one OTHER, and an instance may change once, or the script fails.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) +(\\\S+ |\w+) *\((.*?)\n  \);", re.MULTILINE | re.DOTALL)


def net(text):
    """A net as a pin gives it; an escaped name keeps the blank that ends it."""
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def pin_pattern(name):
    return re.compile(r"\." + re.escape(name) + r"\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", required=True, help="start of the clock gate cell's name")
    parser.add_argument("--pin", required=True, help="the clock gate's enable pin")
    parser.add_argument("--clock-pin", required=True, help="the clock gate's clock input")
    parser.add_argument("--output-pin", required=True, help="the clock gate's gated clock output")
    parser.add_argument("--open", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--invert", action="append", default=[], metavar="PATTERN:PIN")
    parser.add_argument("--enable-of", action="append", default=[], metavar="PATTERN=OTHER")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"FAIL  netlist {args.netlist} unreadable: {error}")

    # INSTANCES AND CLOCK GATES
    instances = {}
    gates = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        instances[name] = match
        if cell.startswith(args.cell):
            pins = [pin_pattern(pin).search(match.group(3)) for pin in (args.pin, args.clock_pin, args.output_pin)]
            if not all(pins):
                sys.exit(f"FAIL  clock gate {name} lacks pin {args.pin}, {args.clock_pin} or {args.output_pin}")
            gates[name] = [net(found.group(1)) for found in pins]
    if not gates and (args.open or args.enable_of):
        sys.exit(f"FAIL  no clock gate {args.cell}* in {args.netlist}")

    def matching(pattern, among):
        names = [name for name in among if pattern in name]
        if not names:
            kind = "clock gate" if among is gates else "instance"
            sys.exit(f"FAIL  no {kind} matches {pattern}")
        return names

    # CHANGES
    # Each is (instance, pin or None for the whole gate, new text).
    changes = {}

    def change(name, pin, value, note):
        if name in changes:
            sys.exit(f"FAIL  {name} would change twice")
        changes[name] = (pin, value, note)

    extra = []
    for pattern in args.open:
        for name in matching(pattern, gates):
            enable, clock, output = gates[name]
            change(name, None, f"  assign {output} = {clock};", f"opened, {output} = {clock}")
    for index, item in enumerate(args.invert):
        pattern, _, pin = item.rpartition(":")
        if not pattern or not pin:
            sys.exit(f"FAIL  --invert {item} is not PATTERN:PIN")
        for name in matching(pattern, instances):
            found = pin_pattern(pin).search(instances[name].group(3))
            if not found:
                sys.exit(f"FAIL  {name} has no pin {pin}")
            inverted = f"gate_netlist_inverted_{len(extra)}"
            # An inverter of the generic gates, which the netlist already holds.
            extra.append(f"  wire {inverted};\n  \\$_NOT_  {inverted}_cell (\n    .A({net(found.group(1))}),\n"
                         f"    .Y({inverted})\n  );\n")
            change(name, pin, inverted, f"{pin} inverted")
    for item in args.enable_of:
        pattern, _, other = item.partition("=")
        sources = matching(other, gates)
        if len(sources) != 1:
            sys.exit(f"FAIL  --enable-of {item}: {len(sources)} clock gates match {other}")
        for name in matching(pattern, gates):
            if name == sources[0]:
                sys.exit(f"FAIL  --enable-of {item}: {name} would take its own enable")
            change(name, args.pin, gates[sources[0]][0], f"{args.pin} from {sources[0]}")
    if not changes:
        sys.exit("FAIL  nothing to change")

    # TEXT
    pieces = []
    last = 0
    for name in sorted(changes, key=lambda name: instances[name].start()):
        match = instances[name]
        pin, value, note = changes[name]
        if pin is None:
            start, end = match.start(), match.end()
        else:
            found = pin_pattern(pin).search(match.group(3))
            start, end = match.start(3) + found.start(1), match.start(3) + found.end(1)
        pieces += [text[last:start], value]
        last = end
        print(f"change: {name} {note}")
    pieces.append(text[last:])
    out = "".join(pieces)
    if extra:
        # The new nets are declared ahead of the first instance, before any pin names them.
        first = min(match.start() for match in instances.values())
        out = out[:first] + "".join(extra) + out[first:]
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"changes: {len(changes)}, of {len(gates)} clock gates and {len(instances)} instances, in {args.out}")


if __name__ == "__main__":
    main()
