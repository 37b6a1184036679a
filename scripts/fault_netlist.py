#!/usr/bin/env python3
import argparse
import re
import sys

# Kit cells with the same pins and drive strengths and the inverse function
COMPLEMENTS = {"XNOR2": "XOR2", "XOR2": "XNOR2"}

INSTANCE = re.compile(r"^  (\w+) (\\\S+|\w+) +\((.*?)\n  \);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", required=True, help="register name as in the RTL, such as u_crc.q[3]")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]

    # REGISTER
    prefix = "\\" + args.register + "$"
    registers = [(match, pins) for match, pins in instances if match.group(2).startswith(prefix)]
    if len(registers) != 1 or "D" not in registers[0][1]:
        sys.exit(f"FAIL  {len(registers)} registers named {args.register} with a D pin in {args.netlist}")
    data_net = registers[0][1]["D"].strip()

    # DRIVER
    drivers = [(match, pins) for match, pins in instances if pins.get("Y", "").strip() == data_net]
    if len(drivers) != 1:
        sys.exit(f"FAIL  {len(drivers)} cells drive {data_net}, the D pin of {args.register}")
    match = drivers[0][0]
    cell = match.group(1)
    function = cell.split("x")[0]
    if function not in COMPLEMENTS:
        sys.exit(f"FAIL  {cell} drives {args.register}, and no complement of it is listed")
    swapped = COMPLEMENTS[function] + cell[len(function):]

    with open(args.out, "w") as out:
        out.write(text[:match.start(1)] + swapped + text[match.end(1):])
    print(f"fault: {match.group(2)} {cell} swapped for {swapped}, in front of {args.register}")


if __name__ == "__main__":
    main()
