#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PATTERN_BITS = 256
CHAIN_LIMIT = 2000
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\w+|[()\[\]{},;.:=]|\S")


def say(text):
    print(f"scan_shift: {text}", flush=True)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, (msb, lsb) or None)
        self.ranges = {}         # every bus: (msb, lsb)
        self.instances = []      # (master, name, {pin: [bits]})
        self.alias = {}

    def canonical(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path, modules):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}' near token {position}, found '{tokens[position]}'")
        position += 1

    def range_here():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        position += 5
        return msb, lsb

    def expression(module):
        # Return the bits of a connection, most significant first
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        if "'" in token:
            position += 1
            value = token.split("'")[1][1:]
            return [f"const:{value}"]
        name = unescape(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                raise NetlistError(f"{path}: part selects are not read ({name})")
            position += 3
            return [f"{name}[{index}]"]
        return module.bits(name)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(unescape(tokens[position + 1]))
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bounds = range_here()
                while True:
                    name = unescape(tokens[position])
                    position += 1
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.ports[name] = (keyword, bounds)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                for target, source in zip(left, right):
                    module.alias[target] = source
            else:
                master = unescape(keyword)
                name = unescape(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = unescape(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((master, name, pins))
        position += 1
        modules[module.name] = module


def prepare(module):
    """Index a module's drivers and scan flops."""
    module.drivers = {}
    module.pins_of = {}
    for master, name, pins in module.instances:
        module.pins_of[name] = pins
        if master in MODULES:
            outputs = {port for port, (direction, bounds) in MODULES[master].ports.items() if direction == "output"}
        else:
            outputs = OUTPUT_PINS
        for pin, bits in pins.items():
            if pin not in outputs:
                continue
            for offset, bit in enumerate(bits):
                bit = module.canonical(bit)
                if bit in module.drivers:
                    raise NetlistError(f"{module.name}: {bit} has two drivers")
                module.drivers[bit] = (master, name, pin, offset)


def scan_flops(module, prefix=""):
    found = []
    for master, name, pins in module.instances:
        if re.match(r"SDF[HL]", master):
            found.append(prefix + name)
        elif master in MODULES:
            found += scan_flops(MODULES[master], f"{prefix}{name}/")
    return found


def behind_buffers(module, bit):
    """The net that a chain of buffers in front of bit starts from."""
    bit = module.canonical(bit)
    while bit in module.drivers and re.match(r"(BUF|HB)", module.drivers[bit][0]):
        bit = module.canonical(module.pins_of[module.drivers[bit][1]]["A"][0])
    return bit


def trace(module, bit, prefix, path):
    """Walk back from a net to the module's scan_in port.

    Returns the port bit reached and adds the chain's elements, last first,
    to path.
    """
    scan_mode = module.canonical("scan_mode")
    for _ in range(100000):
        bit = module.canonical(bit)
        if bit.startswith("scan_in["):
            return bit
        if bit.startswith("const:"):
            raise NetlistError(f"the chain is tied to a constant at {path[-1][1] if path else 'its output'}")
        if bit not in module.drivers:
            raise NetlistError(f"{prefix}{bit} has no driver")
        master, name, pin, offset = module.drivers[bit]
        pins = module.pins_of[name]
        if master in MODULES:
            child = MODULES[master]
            inner = []
            start = trace(child, child.bits(pin)[offset], f"{prefix}{name}/", inner)
            path.extend(inner)
            index = child.bits("scan_in").index(start)
            bit = pins["scan_in"][index]
            continue
        if re.match(r"SDF[HL]", master):
            if pin != "QN":
                raise NetlistError(f"the chain leaves {prefix}{name} by {pin}")
            path.append(("flop", prefix + name, "fall" if master.startswith("SDFL") else "rise"))
            bit = pins["SI"][0]
        elif master.startswith("DLL"):
            path.append(("lockup", prefix + name, "low"))
            bit = pins["D"][0]
        elif re.match(r"(BUF|HB)", master):
            bit = pins["A"][0]
        elif master.startswith("INV"):
            path.append(("invert", prefix + name, ""))
            bit = pins["A"][0]
        elif master.startswith("AND2"):
            # Look through the port and slew buffers that layout puts on scan_mode
            others = [pins[p][0] for p in ("A", "B") if behind_buffers(module, pins[p][0]) != scan_mode]
            if len(others) != 1:
                raise NetlistError(f"{prefix}{name} gates the chain with something other than scan_mode")
            bit = others[0]
        else:
            raise NetlistError(f"the chain passes through {prefix}{name} ({master})")
    raise NetlistError("the chain does not end")


def latency_of(elements):
    """Shift cycles from scan_in to scan_out, counted in half periods.

    scan_in changes a quarter period after a rising edge and scan_out is read
    just before the next rising edge.
    """
    time = 0.25
    for kind, name, edge in elements:
        if kind == "flop":
            first = 0.0 if edge == "rise" else 0.5
            time = first + (int((time - first) // 1) + 1)
        elif kind == "lockup":
            # Open while the clock is low: it passes at the next falling edge,
            # or at once if the clock is low already.
            if time % 1.0 < 0.5:
                time = int(time) + 0.5
    return int(time // 1)


def check_structure(top, stitch_limit):
    module = MODULES[top]
    for module_name in MODULES:
        prepare(MODULES[module_name])
    chains = {}
    faults = []
    outputs = module.bits("scan_out")
    for out_bit in outputs:
        index = int(re.search(r"\[(\d+)\]", out_bit).group(1))
        elements = []
        try:
            start = trace(module, out_bit, "", elements)
        except NetlistError as error:
            faults.append(f"chain {index}: {error}")
            continue
        elements.reverse()
        start_index = int(re.search(r"\[(\d+)\]", start).group(1))
        flops = [e for e in elements if e[0] == "flop"]
        chain = {
            "index": index,
            "scan_in": start_index,
            "flops": len(flops),
            "lockups": sum(1 for e in elements if e[0] == "lockup"),
            "latency": latency_of(elements),
            "invert": (len(flops) + sum(1 for e in elements if e[0] == "invert")) % 2,
            "first": flops[0][1] if flops else "",
            "last": flops[-1][1] if flops else "",
            "members": [e[1] for e in flops],
        }
        if start_index != index:
            faults.append(f"chain {index}: starts at scan_in[{start_index}]")
        if not flops:
            faults.append(f"chain {index}: holds no flop")
        if len(flops) > stitch_limit:
            faults.append(f"chain {index}: {len(flops)} flops, over {stitch_limit}")
        for before, after in zip(elements, elements[1:]):
            if before[0] == "lockup" and after[0] == "flop" and after[2] == "fall":
                faults.append(f"chain {index}: lockup {before[1]} feeds the falling-edge {after[1]}")
        for end in (chain["first"], chain["last"]):
            if "stage1_q" in end and "reset" not in end:
                faults.append(f"chain {index}: ends on the synchronizer stage {end}")
        chains[index] = chain

    # Every scan flop on exactly one chain
    every = scan_flops(module)
    seen = {}
    for chain in chains.values():
        for name in chain["members"]:
            seen[name] = seen.get(name, 0) + 1
    twice = [name for name, count in seen.items() if count > 1]
    left = sorted(set(every) - set(seen))
    if twice:
        faults.append(f"{len(twice)} flops on more than one chain, first {twice[0]}")
    if left and chains and len(chains) == len(outputs):
        faults.append(f"{len(left)} scan flops on no chain, first {left[0]}")
    return chains, faults, len(every)


def write_bench(top, chains, folder, shift_clocks):
    module = MODULES[top]
    order = sorted(chains)
    total = max(chains[i]["latency"] for i in order) + PATTERN_BITS
    lines = ["// Generated for the scan shift bench", ""]
    for name, (direction, bounds) in module.ports.items():
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"logic {width}{name};")
    lines += ["", f"{top} dut (.*);", ""]
    lines.append(f"localparam int CHAINS = {len(order)};")
    lines.append(f"localparam int TOTAL = {total};")
    for key in ("index", "scan_in", "latency", "invert", "flops"):
        values = ", ".join(str(chains[i][key]) for i in order)
        lines.append(f"localparam int CHAIN_{key.upper()} [CHAINS] = '{{{values}}};")
    for name in shift_clocks:
        lines.append(f"assign {name} = core_clk;")
    lines += ["", "task automatic hold_inputs;"]
    for name, (direction, bounds) in module.ports.items():
        if direction != "input" or name in ["core_clk", "scan_in"] + shift_clocks:
            continue
        value = "'1" if name in ("scan_mode", "scan_en") or re.match(r"(core_rst_n|lane_rst_n|hresetn)", name) else "'0"
        lines.append(f"  {name} = {value};")
    lines += ["endtask", ""]
    with open(os.path.join(folder, "scan_shift_dut.svh"), "w") as handle:
        handle.write("\n".join(lines))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--expect", help="chain figures of a known good netlist, for chains that cannot be traced")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} and {top} filled in")
    parser.add_argument("--model", dest="models", action="append", default=[], help="a model of a macro")
    parser.add_argument("--shift-clock", action="append", default=[],
                        help="an input that carries core_clk in shift, for a netlist whose clock mux lies outside it")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    os.makedirs(options.folder, exist_ok=True)
    for path in options.netlists:
        if not os.path.isfile(path):
            say(f"FAIL, no netlist {path}")
            return 1

    # Trace every chain in the netlist
    say(f"reading {' '.join(options.netlists)}")
    try:
        for path in options.netlists:
            parse_netlist(path, MODULES)
    except (NetlistError, IndexError, ValueError) as error:
        say(f"FAIL, cannot read the netlist: {error}")
        return 1
    if options.top not in MODULES:
        say(f"FAIL, no module {options.top}")
        return 1
    chains, faults, flop_count = check_structure(options.top, CHAIN_LIMIT)
    say(f"{options.top}: {flop_count} scan flops, {len(chains)} chains traced")
    for index in sorted(chains):
        chain = chains[index]
        say(f"chain {index}: {chain['flops']} flops, {chain['lockups']} lockups, "
            f"{chain['latency']} shifts, {'inverting' if chain['invert'] else 'not inverting'}")
    for fault in faults:
        say(f"FAIL, {fault}")

    # Fill in untraced chains from a known good netlist
    if options.expect:
        with open(options.expect) as handle:
            reference = {int(k): v for k, v in json.load(handle).items()}
        for index, chain in reference.items():
            if index not in chains:
                say(f"chain {index}: taking {chain['latency']} shifts from {options.expect}")
                chains[index] = chain
            elif (chains[index]["latency"], chains[index]["invert"]) != (chain["latency"], chain["invert"]):
                faults.append(f"chain {index} differs from {options.expect}")
                say(f"FAIL, chain {index} differs from {options.expect}")
    if not chains:
        say("FAIL, no chain to shift")
        return 1
    with open(os.path.join(options.folder, "chains.json"), "w") as handle:
        json.dump({i: {k: v for k, v in c.items() if k != "members"} for i, c in chains.items()}, handle, indent=1)

    # Build and run the bench
    total = write_bench(options.top, chains, options.folder, options.shift_clock)
    say(f"shifting {total} bits through each chain")
    models = os.path.join(options.folder, "cells.v")
    result = subprocess.run([sys.executable, os.path.join(HERE, "cell_models.py"), "--output", models] + options.netlists)
    if result.returncode:
        say("FAIL, no cell models")
        return 1
    files = os.path.join(options.folder, "files.f")
    with open(files, "w") as handle:
        handle.write(f"+incdir+{options.folder}\n{models}\n")
        for path in options.models + options.netlists + [os.path.join(HERE, "scan_shift_tb.sv")]:
            handle.write(f"{path}\n")
    command = options.simulate.replace("{files}", files).replace("{top}", "scan_shift_tb")
    say(f"running {command}")
    run = subprocess.run(command, shell=True, capture_output=True, text=True)
    with open(os.path.join(options.folder, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    print("".join(line + "\n" for line in run.stdout.splitlines() if line.startswith("scan_shift:")), end="", flush=True)
    summary = re.search(r"^scan_shift: (\d+) passed, (\d+) failed$", run.stdout, re.M)
    if run.returncode or not summary or int(summary.group(2)) or int(summary.group(1)) != len(chains):
        say(f"FAIL, the bench failed, see {options.folder}/run.log")
        return 1
    if faults:
        say(f"FAIL, {len(faults)} faults in the chain structure")
        return 1
    say(f"pass, {len(chains)} chains shift with the traced length and inversion")
    return 0


MODULES = {}

if __name__ == "__main__":
    sys.exit(main())
