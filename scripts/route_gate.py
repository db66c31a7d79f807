#!/usr/bin/env python3
"""Routed level gate: judge the lines of route_gate.tcl against signoff/pending."""

import argparse
import fnmatch
import re
import sys


def pending_items(path, level):
    """Items of a level that signoff/pending lists, under sign-off's key
    (LEVEL:ITEM) or under the gate's own (route_gate:LEVEL:ITEM), which sign-off
    leaves to the project: a miss that only the gate's extraction reads."""
    items = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key.startswith("route_gate:"):
                key = key[len("route_gate:"):]
            if key.startswith(level + ":"):
                if len(fields) < 2:
                    raise SystemExit(f"route_gate: FAIL, pending row {fields[0]} has no reason")
                items.add(key.split(":")[1])
    return items


def allowed_endpoints(path, level):
    """Endpoints that may stay unconstrained, by level and mode, each with a reason."""
    allowed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) < 4:
                raise SystemExit(f"route_gate: FAIL, {path} line {number} has no reason")
            if fields[0] == level:
                allowed.append((fields[1], fields[2]))
    return allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="one gate log for each mode")
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", required=True, help="router DRC report of the final stage")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--allowed", default="scripts/route_gate_allowed.txt")
    args = parser.parse_args()

    listed = pending_items(args.pending, args.level)
    allowed = allowed_endpoints(args.allowed, args.level)
    faults = []
    print(f"route_gate: {args.level}, pending items {sorted(listed) or 'none'}")

    # Read the gate's own lines and the warnings of the constraints
    lines = []
    for log in args.logs:
        lines += open(log, errors="replace").read().splitlines()
    values = {}
    slacks = []
    unmatched = []
    endpoints = {}
    in_sdc = False
    finished = 0
    for line in lines:
        if line.startswith("route_gate: reading "):
            in_sdc = True
            continue
        if line.startswith("route_gate: read "):
            in_sdc = False
            continue
        if in_sdc and "WARNING" in line and re.search(r"not found|match", line):
            unmatched.append(line)
        match = re.match(r"route_gate: (unconstrained \w+|macros \d+ illegal|open supply|unrouted|wiring faults) (-?\d+)$", line)
        if match:
            values[match.group(1)] = int(match.group(2))
        match = re.match(r"route_gate: endpoint (\w+) (\S+)$", line)
        if match:
            endpoints.setdefault(match.group(1), []).append(match.group(2))
        match = re.match(r"route_gate: slack (\S+) setup (\S+) hold (\S+)$", line)
        if match:
            slacks.append((match.group(1), float(match.group(2)), float(match.group(3))))
        if line.startswith("route_gate: error"):
            faults.append(line[len("route_gate: "):])
        if line == "route_gate: done":
            finished += 1
    if finished != len(args.logs):
        faults.append(f"{len(args.logs) - finished} of {len(args.logs)} gate sessions did not run to their end")

    # Judge the constraints, the macros, the supply and the wiring
    for mode in ("func", "shift"):
        key = f"unconstrained {mode}"
        names = endpoints.get(mode, [])
        if key not in values:
            faults.append(f"no count of {key}")
            continue
        if values[key] != len(names):
            faults.append(f"{key}: {values[key]} counted but {len(names)} named")
        left = [name for name in names
                if not any(mode == allowed_mode and fnmatch.fnmatchcase(name, pattern)
                           for allowed_mode, pattern in allowed)]
        print(f"route_gate: {mode}: {len(names)} unconstrained endpoints, {len(names) - len(left)} of them allowed")
        if left:
            faults.append(f"{key}: {len(left)} endpoints, first {left[0]}")
    for key in ("open supply", "unrouted", "wiring faults"):
        if key not in values:
            faults.append(f"no count of {key}")
        elif values[key] != 0:
            faults.append(f"{key}: {values[key]}")
    illegal = [key for key in values if key.startswith("macros ")]
    if not illegal:
        faults.append("no count of illegal macros")
    elif values[illegal[0]] != 0:
        faults.append(f"{values[illegal[0]]} illegal macros")
    if unmatched:
        faults.append(f"{len(unmatched)} constraint objects match nothing, first: {unmatched[0].strip()}")

    # Judge the router's rule violations
    try:
        violations = sum(1 for line in open(args.drc) if line.startswith("violation type:"))
    except OSError as error:
        faults.append(f"no router DRC report: {error}")
        violations = None
    if violations:
        if "routing" in listed:
            print(f"route_gate: {violations} router violations, listed in pending")
        else:
            faults.append(f"{violations} router violations not listed in pending")

    # Judge the slack of every scene
    if len(slacks) != 2 * len(args.logs):
        faults.append(f"{len(slacks)} scenes timed, expected {2 * len(args.logs)}")
    for scene, setup, hold in slacks:
        print(f"route_gate: {scene} setup {setup:.1f} ps, hold {hold:.1f} ps")
        if min(setup, hold) < 0:
            if "slack" in listed:
                print(f"route_gate: negative slack in {scene}, listed in pending")
            else:
                faults.append(f"negative slack in {scene} not listed in pending")

    for fault in faults:
        print(f"route_gate: FAIL, {fault}")
    if faults:
        return 1
    print("route_gate: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
