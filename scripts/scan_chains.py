#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPORT_LINE = re.compile(r"^Scan chain (\d+): (\w+), (\d+) flops$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_report(path, chains):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")
    found = {}
    for line in lines:
        match = REPORT_LINE.match(line)
        if match:
            found[int(match[1])] = (match[2], int(match[3]))
    missing = [chain for chain in range(chains) if chain not in found]
    if missing:
        fail(f"chain report {path} has no line for chain {', '.join(map(str, missing))}")
    return found


def read_drivers(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (cell, name, pins)
    if not drivers:
        fail(f"no cell instances found in {path}")
    return drivers


# Walk back from the scan output to the scan input. Every net has one driver, so the path is unique.
def trace(drivers, chain):
    net = f"scan_out[{chain}]"
    stages = 0
    inversions = 0
    for _ in range(100000):
        if net == f"scan_in[{chain}]":
            return stages, inversions
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver and is not scan_in[{chain}]")
        cell, name, pins = drivers[net]
        if cell.startswith("SDFH"):
            stages += 1
            inversions += 1
            net = pins.get("SI", "")
        elif re.match(r"(BUF|HB)", cell):
            net = pins.get("A", "")
        elif cell.startswith("INV"):
            inversions += 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain}: {cell} {name} drives {net}, which is neither a scan flop nor a buffer")
    fail(f"chain {chain}: no end after 100000 cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="placement log with the stitching lines")
    parser.add_argument("--chains", type=int, default=10)
    parser.add_argument("--out", required=True, help="plusarg file for the testbench")
    parser.add_argument("--offset", default="", help="CHAIN:DELTA added to one expected length")
    args = parser.parse_args()

    report = read_report(args.report, args.chains)
    drivers = read_drivers(args.netlist)

    offsets = {}
    if args.offset:
        chain, delta = args.offset.split(":")
        offsets[int(chain)] = int(delta)

    plusargs = []
    print("chain  clock      report  netlist  inversions  expected")
    for chain in range(args.chains):
        clock, reported = report[chain]
        stages, inversions = trace(drivers, chain)
        if stages != reported:
            fail(f"chain {chain}: {stages} flops in the netlist, {reported} in the chain report")
        expected = stages + offsets.get(chain, 0)
        print(f"{chain:5}  {clock:9}  {reported:6}  {stages:7}  {inversions:10}  {expected:8}")
        plusargs.append(f"+length{chain}={expected}")
        plusargs.append(f"+invert{chain}={inversions % 2}")

    Path(args.out).write_text("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
