#!/usr/bin/env python3
"""Kit cell models from Liberty"""

import argparse
import glob
import gzip
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def say(text):
    print(f"cell_models: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_groups(text, wanted):
    """Return {cell name: group} for the cells named in wanted.

    A group is a dict with 'attrs' (name to value) and 'groups' (list of
    (kind, argument, group)). Only cell groups whose name is wanted are kept,
    which saves most of the work on the large timing tables.
    """
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("/*", "//")) and t != "\\\n"]
    cells = {}
    position = 0

    def group_body(start):
        group = {"attrs": {}, "groups": []}
        index = start
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                return group, index + 1
            name = token
            after = tokens[index + 1] if index + 1 < len(tokens) else ""
            if after == ":":
                value = tokens[index + 2]
                group["attrs"][name] = value.strip('"')
                index += 3
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            if after == "(":
                close = tokens.index(")", index + 2)
                argument = " ".join(tokens[index + 2:close]).strip('"')
                index = close + 1
                if index < len(tokens) and tokens[index] == "{":
                    child, index = group_body(index + 1)
                    group["groups"].append((name, argument, child))
                elif index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            index += 1
        return group, index

    def skip_group(start):
        depth = 1
        index = start
        while depth and index < len(tokens):
            if tokens[index] == "{":
                depth += 1
            elif tokens[index] == "}":
                depth -= 1
            index += 1
        return index

    while position < len(tokens):
        if tokens[position] == "cell" and tokens[position + 1] == "(":
            name = tokens[position + 2].strip('"')
            brace = tokens.index("{", position)
            if name in wanted:
                group, position = group_body(brace + 1)
                cells[name] = group
            else:
                position = skip_group(brace + 1)
            continue
        position += 1
    return cells


def expression(function):
    """Translate a Liberty function into a Verilog expression."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    # A postfix ' is a negation of the name or bracket before it.
    while "'" in text:
        text = re.sub(r"(\w+|\([^()]*\))'", r"(~\1)", text, count=1)
    text = re.sub(r"\b1\b", "1'b1", text)
    text = re.sub(r"\b0\b", "1'b0", text)
    return text


def edge_of(expr, what, cell):
    """Return (edge, signal) for a single-signal clock or async expression."""
    text = expr.replace(" ", "")
    match = re.fullmatch(r"(!?)\(?(\w+)\)?", text)
    if not match:
        fail(f"{cell}: {what} '{expr}' is not a single signal")
    return ("negedge" if match.group(1) else "posedge", match.group(2))


def model(name, group):
    pins = {arg: child for kind, arg, child in group["groups"] if kind == "pin"}
    inputs = [pin for pin, child in pins.items() if child["attrs"].get("direction") == "input"]
    outputs = [pin for pin, child in pins.items() if child["attrs"].get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    if "clock_gating_integrated_cell" in group["attrs"]:
        # Write the gate's latch by its pin roles, since Liberty gives it as a
        # state table.
        roles = {}
        for pin, child in pins.items():
            for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
                if child["attrs"].get(role) == "true":
                    roles[role] = pin
        needed = ("clock_gate_enable_pin", "clock_gate_clock_pin", "clock_gate_out_pin")
        if any(role not in roles for role in needed):
            fail(f"{name}: clock gate pins not found")
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable = f"{enable} | {roles['clock_gate_test_pin']}"
        clock = roles["clock_gate_clock_pin"]
        lines += ["  reg open;",
                  f"  always @(*) if (!{clock}) open <= #1 {enable};",
                  f"  assign {roles['clock_gate_out_pin']} = {clock} & open;"]
        return lines + ["endmodule", ""]
    for kind, argument, child in group["groups"]:
        if kind not in ("ff", "latch"):
            continue
        names = [part.strip() for part in argument.split(",")]
        state = names[0]
        lines.append(f"  reg {state};")
        if len(names) > 1 and names[1]:
            lines.append(f"  wire {names[1]} = ~{state};")
        attrs = child["attrs"]
        clear = attrs.get("clear")
        preset = attrs.get("preset")
        if kind == "ff":
            clock_edge, clock = edge_of(attrs["clocked_on"], "clocked_on", name)
            events = [f"{clock_edge} {clock}"]
            for level in (clear, preset):
                if level:
                    events.append("%s %s" % edge_of(level, "clear or preset", name))
            lines.append(f"  always @({' or '.join(events)})")
            body = "next_state"
        else:
            lines.append("  always @(*)")
            body = "data_in"
        branches = []
        if clear:
            branches.append((expression(clear), "1'b0"))
        if preset:
            branches.append((expression(preset), "1'b1"))
        if kind == "ff":
            branches.append((None, expression(attrs[body])))
        else:
            branches.append((expression(attrs["enable"]), expression(attrs[body])))
        text = "    "
        for condition, value in branches:
            if condition is None:
                text += f"{state} <= #1 {value};"
            else:
                text += f"if ({condition}) {state} <= #1 {value};\n    else "
        if text.endswith("else "):
            text = text[: -len("\n    else ")]
        lines.append(text)
    for pin in outputs:
        function = pins[pin]["attrs"].get("function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    return lines + ["endmodule", ""]


def used_masters(netlists):
    masters = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s", re.M)
    for path in netlists:
        with open(path) as handle:
            masters.update(pattern.findall(handle.read()))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    for path in options.netlists:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
    wanted = used_masters(options.netlists)
    say(f"{len(wanted)} kit cells used in {' '.join(options.netlists)}")

    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    found = {}
    for vt in ("LVT", "RVT", "SLVT"):
        for family in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            files = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{vt}_{options.corner}_nldm_*.lib*")))
            if not files:
                fail(f"no {family} {vt} Liberty at {options.corner}")
            found.update(parse_groups(read_text(files[0]), wanted - set(found)))

    # Taps, fillers and decaps have no Liberty and no signal pins
    physical = {name for name in wanted - set(found) if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    missing = sorted(wanted - set(found) - physical)
    if missing:
        fail(f"no Liberty for {' '.join(missing)}")
    with open(options.output, "w") as handle:
        handle.write("`timescale 1ps/1ps\n\n")
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n\n")
        for name in sorted(found):
            handle.write("\n".join(model(name, found[name])))
    say(f"wrote {len(found)} models to {options.output}")


if __name__ == "__main__":
    main()
