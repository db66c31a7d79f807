#!/usr/bin/env python3
"""Netlist with one gate changed, as a bad input for the equivalence check."""

import argparse
import re
import sys

# Swap a two-input gate for its dual of the same drive and threshold voltage
SWAPS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}
GATE = re.compile(r"(N?AND2|N?OR2)(x\d+_ASAP7_75t_[A-Z]+)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def read_cells(text):
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = name
    return cells, drivers


def gate_near(text, port, depth):
    """First two-input gate in the data cone of the register behind a port."""
    cells, drivers = read_cells(text)
    name = drivers.get(port)

    # Walk back through buffers and inverters to the register
    while name is not None and not cells[name][0].startswith(("DFF", "SDF")):
        name = drivers.get(cells[name][1].get("A"))
    if name is None:
        return None

    # Search its data cone breadth first, stopping at registers
    frontier = [drivers.get(cells[name][1].get("D"))]
    seen = set()
    for _ in range(depth):
        following = []
        for name in frontier:
            if name is None or name in seen:
                continue
            seen.add(name)
            cell, pins = cells[name]
            if cell.startswith(("DFF", "SDF", "ICG")):
                continue
            if GATE.match(cell):
                return name
            following += [drivers.get(net) for pin, net in pins.items() if pin not in OUTPUT_PINS]
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist to read")
    parser.add_argument("output", help="mutated netlist to write")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--instance", help="instance to change")
    choice.add_argument("--near", metavar="PORT",
                        help="change the first two-input gate before the register that drives PORT")
    parser.add_argument("--depth", type=int, default=4, help="levels of logic searched with --near")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # Pick the gate
    target = args.instance
    if args.near:
        target = gate_near(text, args.near, args.depth)
        if target is None:
            print(f"mutate: no two-input gate within {args.depth} levels before {args.near}", file=sys.stderr)
            return 1

    # Change its cell
    changed = None
    lines = text.splitlines(keepends=True)
    head = re.compile(r"^(\s*)(\w+_ASAP7_75t_[A-Z]+)\s+(\S+)(\s*\(.*)$")
    for number, line in enumerate(lines):
        match = head.match(line)
        if not match:
            continue
        indent, cell, name, rest = match.groups()
        gate = GATE.match(cell)
        if gate and target in (None, name):
            kind, variant = gate.groups()
            lines[number] = f"{indent}{SWAPS[kind]}{variant} {name}{rest}\n"
            changed = (name, cell, SWAPS[kind] + variant)
            break

    if changed is None:
        print("mutate: no such two-input gate found", file=sys.stderr)
        return 1
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"mutate: {changed[0]} changed from {changed[1]} to {changed[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
