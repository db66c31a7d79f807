#!/usr/bin/env python3
"""Netlist with one gate changed, as a bad input for the equivalence check."""

import argparse
import re
import sys

# Swap an AND or OR gate for its dual of the same size and threshold voltage
SWAPS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2", "AND3": "OR3", "OR3": "AND3"}
GATE = re.compile(r"(N?AND2|N?OR2|AND3|OR3)(x\d+_ASAP7_75t_[A-Z]+)$")

# A gate with few loads changes few registers, which keeps the difference
# easy to trace from the port
MOST_LOADS = 8
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def read_cells(text):
    cells = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net] = loads.get(net, 0) + 1
    return cells, drivers, loads


def gate_near(text, port, depth):
    """AND or OR gate with few loads in the data cone of the register behind a port.

    A gate that reads an input port of the design is preferred, since its
    change shows one clock after the inputs do.
    """
    cells, drivers, loads = read_cells(text)
    name = drivers.get(port)

    # Walk back through buffers and inverters to the register
    while name is not None and not cells[name][0].startswith(("DFF", "SDF")):
        name = drivers.get(cells[name][1].get("A"))
    if name is None:
        return None

    # Search its data cone breadth first, stopping at registers
    frontier = [drivers.get(cells[name][1].get("D"))]
    seen = set()
    candidates = []
    for _ in range(depth):
        following = []
        for name in frontier:
            if name is None or name in seen:
                continue
            seen.add(name)
            cell, pins = cells[name]
            if cell.startswith(("DFF", "SDF", "ICG")):
                continue
            inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
            if GATE.match(cell) and loads.get(pins.get("Y"), 0) <= MOST_LOADS:
                reads_port = any(net not in drivers and not net.startswith("1'") for net in inputs)
                candidates.append((not reads_port, len(candidates), name))
            following += [drivers.get(net) for net in inputs]
        frontier = following
    return min(candidates)[2] if candidates else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist to read")
    parser.add_argument("output", help="mutated netlist to write")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--instance", help="instance to change (without it or --near, the first AND or OR gate)")
    choice.add_argument("--near", metavar="PORT",
                        help="change an AND or OR gate before the register that drives PORT")
    parser.add_argument("--depth", type=int, default=4, help="levels of logic searched with --near")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # Pick the gate
    target = args.instance
    if args.near:
        target = gate_near(text, args.near, args.depth)
        if target is None:
            print(f"mutate: no AND or OR gate within {args.depth} levels before {args.near}", file=sys.stderr)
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
        print("mutate: no such AND or OR gate found", file=sys.stderr)
        return 1
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"mutate: {changed[0]} changed from {changed[1]} to {changed[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
