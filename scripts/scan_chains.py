#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPORT_LINE = re.compile(r"^Scan chain (\d+): (\w+), (\d+) flops$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
BIT = re.compile(r"\\\S+|[^,\s]+")
# A continuous assignment joins two nets, as the netlist writer does where a port's net has another name.
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")
    found = {}
    for line in lines:
        match = REPORT_LINE.match(line)
        if match:
            found[int(match[1])] = (match[2], int(match[3]))
    return found


def require_lines(path, report, chains):
    missing = [chain for chain in range(chains) if chain not in report]
    if missing:
        fail(f"chain report {path} has no line for chain {', '.join(map(str, missing))}")


# Bits of an instance pin, index 0 first. A bus pin is written as a concatenation, most significant bit first.
def pin_bits(connection, width, where):
    text = connection.strip()
    if width == 1:
        return [text]
    if not (text.startswith("{") and text.endswith("}")):
        fail(f"{where}: cannot split '{text[:60]}' into {width} bits")
    bits = BIT.findall(text[1:-1])
    if len(bits) != width:
        fail(f"{where}: {len(bits)} bits in the concatenation, the port has {width}")
    return bits[::-1]


class Netlist:
    def __init__(self, path, blocks):
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        modules = MODULE.findall(text)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, expected one")
        self.path = path
        self.name = modules[0]
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            self.ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
        self.blocks = blocks
        self.instances = {}
        self.drivers = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell == "module":
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            if cell in blocks:
                self.instances[name] = (cell, pins)
                for port, (direction, width) in blocks[cell].ports.items():
                    if direction == "output" and port in pins:
                        for bit, net in enumerate(pin_bits(pins[port], width, f"{name}.{port}")):
                            self.add_driver(net, (cell, name, pins, port, bit))
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.add_driver(net, (cell, name, pins, pin, 0))
        for target, source in ASSIGN.findall(text):
            self.add_driver(target.strip(), ("assign", "assign", {"A": source.strip()}, "Y", 0))
        if not self.drivers:
            fail(f"no cell instances found in {path}")
        if "scan_out" not in self.ports or "scan_in" not in self.ports:
            fail(f"{path}: module {self.name} has no scan_in and scan_out ports")
        self.chains = self.ports["scan_out"][1]
        self.traced = {}

    def add_driver(self, net, driver):
        if net in self.drivers:
            fail(f"{self.path}: net {net} has two drivers")
        self.drivers[net] = driver

    # Walk back from the scan output to the scan input. Every net has one driver, so the path is unique. A chain
    # that leaves a block instance continues inside that block's netlist and comes out at its scan input.
    def trace(self, chain):
        if chain in self.traced:
            return self.traced[chain]
        net = f"scan_out[{chain}]"
        flops = []
        passes = []
        inversions = 0
        for _ in range(100000):
            if net == f"scan_in[{chain}]":
                self.traced[chain] = (flops, passes, inversions)
                return self.traced[chain]
            if net not in self.drivers:
                fail(f"{self.name} chain {chain}: net {net} has no driver and is not scan_in[{chain}]")
            cell, name, pins, pin, bit = self.drivers[net]
            if cell in self.blocks:
                if pin != "scan_out":
                    fail(f"{self.name} chain {chain}: {name} drives {net} from {pin}[{bit}], not from a scan output")
                block = self.blocks[cell]
                inner_flops, inner_passes, inner_inversions = block.trace(bit)
                passes.append((name, bit, len(inner_flops) + sum(count for _, _, count in inner_passes)))
                inversions += inner_inversions
                net = pin_bits(pins.get("scan_in", ""), block.ports["scan_in"][1], f"{name}.scan_in")[bit]
            elif cell == "assign":
                net = pins["A"]
            elif cell.startswith("SDFH"):
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif re.match(r"(BUF|HB)", cell):
                net = pins.get("A", "")
            elif cell.startswith("INV"):
                inversions += 1
                net = pins.get("A", "")
            else:
                fail(f"{self.name} chain {chain}: {cell} {name} drives {net}, which is neither a scan flop nor a buffer")
        fail(f"{self.name} chain {chain}: no end after 100000 cells")


# A block's own chains are checked against its own placement log before the top's chains use them.
def read_block(argument):
    netlist_path, _, report_path = argument.partition(":")
    if not report_path:
        fail(f"--block {argument}: expected NETLIST:REPORT")
    report = read_report(report_path)
    block = Netlist(netlist_path, {})
    require_lines(report_path, report, block.chains)
    print(f"{block.name}: {block.chains} chains")
    for chain in range(block.chains):
        flops, _, inversions = block.trace(chain)
        clock, reported = report[chain]
        if len(flops) != reported:
            fail(f"{block.name} chain {chain}: {len(flops)} flops in the netlist, {reported} in the chain report")
        print(f"  chain {chain}: {clock}, {reported} flops, {inversions} inversions")
    block.report = report
    return block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="placement log with the stitching lines")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST:REPORT",
                        help="netlist and placement log of a block that the netlist instantiates")
    parser.add_argument("--chains", type=int, help="number of chains, by default the width of scan_out")
    parser.add_argument("--out", required=True, help="plusarg file for the testbench")
    parser.add_argument("--offset", default="", help="CHAIN:DELTA added to one expected length")
    args = parser.parse_args()

    report = read_report(args.report)
    if not report:
        fail(f"chain report {args.report} has no stitching lines")
    blocks = {}
    for argument in args.block:
        block = read_block(argument)
        blocks[block.name] = block
    netlist = Netlist(args.netlist, blocks)
    chains = args.chains if args.chains else netlist.chains
    if chains != netlist.chains:
        fail(f"{chains} chains asked for, scan_out of {netlist.name} has {netlist.chains}")
    if not args.block:
        require_lines(args.report, report, chains)

    offsets = {}
    if args.offset:
        chain, delta = args.offset.split(":")
        offsets[int(chain)] = int(delta)

    plusargs = []
    used = set()
    heading = "chain  clock      report  netlist  inversions  expected"
    print(heading + ("  through" if blocks else ""))
    for chain in range(chains):
        flops, passes, inversions = netlist.trace(chain)
        if chain in report:
            clock, reported = report[chain]
        elif passes:
            clock, reported = "-", 0
        else:
            fail(f"chain report {args.report} has no line for chain {chain}, which runs through no block")
        if len(flops) != reported:
            fail(f"chain {chain}: {len(flops)} flops in the netlist, {reported} in the chain report")

        through = []
        for name, bit, count in passes:
            used.add((name, bit))
            block_clock, block_reported = blocks[netlist.instances[name][0]].report[bit]
            clock = block_clock if clock == "-" else clock
            reported += block_reported
            through.append(f"{name}:{bit}")
        stages = len(flops) + sum(count for _, _, count in passes)
        expected = stages + offsets.get(chain, 0)
        line = f"{chain:5}  {clock:9}  {reported:6}  {stages:7}  {inversions:10}  {expected:8}"
        print(line + (f"  {' '.join(through) if through else '-'}" if blocks else ""))
        plusargs.append(f"+length{chain}={expected}")
        plusargs.append(f"+invert{chain}={inversions % 2}")

    for name, (cell, _) in sorted(netlist.instances.items()):
        missing = [bit for bit in range(blocks[cell].chains) if (name, bit) not in used]
        if missing:
            fail(f"chain {', '.join(map(str, missing))} of {name} is on no chain of {netlist.name}")

    Path(args.out).write_text("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
