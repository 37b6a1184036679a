#!/usr/bin/env python3
"""Proof wrapper for an equivalence check of two versions of one module.

The wrapper has the ports of the newer version and instantiates the module of the version given by --inner, so that
both sides of a check show the same ports: an input that the inner version lacks (such as scan_en of a module that
had no clock gates) is left unconnected there. An output given with --qualify is compared only in the cycles in which
its qualifier is high, and reads 0 in the others; the qualifier is an input or output port, or SIGNAL@N, a one-bit
port delayed by N cycles in registers of the wrapper that the reset clears. A qualifier of k bits qualifies k equal
slices of the output, the lowest by bit 0. The same wrapper, written once for each
version, goes on both sides of the check, so the qualifier is the same logic on both.

The port lists are JSON in the layout of Yosys's JSON (modules, ports, direction, bits).
"""
import argparse
import json
import re
import sys

NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def read_ports(path, top):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        ports = modules[top]["ports"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL  no ports of {top} in {path}: {error!r}")
    for name, port in ports.items():
        if not NAME.match(name):
            sys.exit(f"FAIL  port {name} of {top} in {path} is no plain name")
        if port.get("direction") not in ("input", "output"):
            sys.exit(f"FAIL  port {name} of {top} in {path} is {port.get('direction')}, not an input or output")
        if port.get("upto") or port.get("offset"):
            sys.exit(f"FAIL  port {name} of {top} in {path} is not numbered from 0 down")
    return ports


def width(port):
    return len(port["bits"])


def declaration(name, port, wire_name=None):
    size = width(port)
    bits = f"[{size - 1}:0] " if size > 1 else ""
    return f"{bits}{wire_name or name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True, help="the module that both versions name")
    parser.add_argument("--ports", required=True, help="port list of the newer version, which the wrapper takes")
    parser.add_argument("--inner", required=True, help="port list of the version that the wrapper instantiates")
    parser.add_argument("--name", required=True, help="the wrapper's module name")
    parser.add_argument("--qualify", action="append", default=[], metavar="OUTPUT=QUALIFIER",
                        help="compare OUTPUT only while QUALIFIER (a port, or PORT@N for N cycles later) is high; "
                             "a qualifier of k bits qualifies k slices")
    parser.add_argument("--clock", help="clock input of the qualifier registers")
    parser.add_argument("--reset", help="active-low synchronous reset of the qualifier registers")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.ports, args.top)
    inner = read_ports(args.inner, args.top)

    # PORTS
    for name, port in inner.items():
        if name not in ports:
            sys.exit(f"FAIL  port {name} of the inner {args.top} is no port of the newer version")
        if port["direction"] != ports[name]["direction"] or width(port) != width(ports[name]):
            sys.exit(f"FAIL  port {name} of {args.top} differs in direction or width between the versions")
    for name, port in ports.items():
        if name not in inner and port["direction"] != "input":
            sys.exit(f"FAIL  output {name} of the newer {args.top} is missing from the inner version")

    # QUALIFIERS
    qualified = {}
    signals = set()
    delays = {}
    for item in args.qualify:
        output, _, qualifier = item.partition("=")
        signal, _, cycles = qualifier.partition("@")
        if output not in inner or inner[output]["direction"] != "output":
            sys.exit(f"FAIL  --qualify {item}: {output} is no output of both versions")
        if signal not in ports or (signal not in inner and ports[signal]["direction"] == "output"):
            sys.exit(f"FAIL  --qualify {item}: {signal} is no port of both versions")
        slices = width(ports[signal])
        if width(inner[output]) % slices or (cycles and slices != 1):
            sys.exit(f"FAIL  --qualify {item}: {output} is not made of one slice for each bit of {signal}")
        if signal in qualified or output in signals:
            sys.exit(f"FAIL  --qualify {item}: a qualified output qualifies another")
        signals.add(signal)
        if cycles:
            if not cycles.isdigit() or int(cycles) < 1 or not args.clock or not args.reset:
                sys.exit(f"FAIL  --qualify {item}: a delay is a count from 1 and needs --clock and --reset")
            delays[signal] = max(delays.get(signal, 0), int(cycles))
            qualifier = f"{signal}__q{int(cycles)}"
        if output in qualified:
            sys.exit(f"FAIL  --qualify {item}: {output} is qualified twice")
        qualified[output] = (qualifier, slices)
    for name in (args.clock, args.reset):
        if name and (name not in ports or ports[name]["direction"] != "input"):
            sys.exit(f"FAIL  {name} is no input of {args.top}")

    # TEXT
    lines = [f"// Proof wrapper of {args.top}, written by scripts/equiv_wrapper.py; not part of the design.",
             f"module {args.name} ("]
    lines.append(",\n".join(f"  {port['direction']} logic {declaration(name, port)}" for name, port in ports.items()))
    lines.append(");")
    for output in qualified:
        lines.append(f"  logic {declaration(output, inner[output], output + '__raw')};")
    for signal, count in delays.items():
        for stage in range(1, count + 1):
            source = signal if stage == 1 else f"{signal}__q{stage - 1}"
            lines += [f"  logic {signal}__q{stage};",
                      f"  always_ff @(posedge {args.clock}) begin",
                      f"    if (!{args.reset}) {signal}__q{stage} <= 1'b0;",
                      f"    else {signal}__q{stage} <= {source};",
                      "  end"]
    connections = []
    for name in inner:
        connections.append(f"    .{name}({name + '__raw' if name in qualified else name})")
    lines.append(f"  {args.top} u_{args.top} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    unconnected = [name for name in ports if name not in inner]
    if unconnected:
        lines.append(f"  // Inputs that this version lacks: {', '.join(unconnected)}.")
    for output, (qualifier, slices) in qualified.items():
        if slices == 1:
            lines.append(f"  assign {output} = {qualifier} ? {output}__raw : '0;")
            continue
        size = width(inner[output]) // slices
        for index in range(slices):
            part = f"[{size * index + size - 1}:{size * index}]"
            lines.append(f"  assign {output}{part} = {qualifier}[{index}] ? {output}__raw{part} : '0;")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper: {args.name} around {args.top}, {len(unconnected)} inputs unconnected, "
          f"{len(qualified)} outputs qualified, in {args.out}")


if __name__ == "__main__":
    main()
