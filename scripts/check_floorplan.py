#!/usr/bin/env python3
"""Floorplan and scan check of the placed lane partition"""

import argparse
import fnmatch
import os
import re
import sys

KIT_LEF = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
LANE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
NORTH_PINS = ("adc_data", "lane_clk", "lane_rst_n")
MIDDLE_PINS = ("core_clk", "scan_en", "scan_mode", "scan_in", "scan_out")


def tcl_settings(paths):
    """Plain 'set NAME VALUE' lines of the flow's Tcl settings."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    """Cell sizes, pin directions and the site of the kit's cell LEF."""
    sizes, directions, site = {}, {}, None
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and macro is None and site:
                    sizes["site:" + site] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return sizes, directions


def statements(text, section):
    """The ';'-terminated statements of one DEF section."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in box.groups())
    design["rows"] = [tuple(int(value) for value in row)
                      for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        location = (int(place.group(2)), int(place.group(3))) if place else None
        design["components"][unescape(words[1])] = (words[2], location)

    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "net": unescape(net.group(1)) if net else None,
        }

    design["blockages"] = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for layer, x1, y1, x2, y2 in re.findall(
                r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1), re.S):
            design["blockages"].append((layer, int(x1), int(y1), int(x2), int(y2)))

    design["nets"] = {}
    design["net_layers"] = set()
    design["m6_wires"] = []
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        for layer, points, via in re.findall(r"(?:ROUTED|NEW) (\S+)((?:\s*\( [^)]*\))+)\s*(\w*)", statement):
            ys = [int(y) for y in re.findall(r"\(\s*-?\d+\s+(-?\d+)", points)]
            if layer == "M6" or via.startswith("VIA56"):
                design["m6_wires"].append((name, min(ys)))
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                       if not re.match(r"-?\d+$", inst)]
        design["nets"][name] = connections
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design["special_layers"] = set()
    for statement in statements(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return design


class Check:
    def __init__(self, listed):
        self.failures = 0
        self.listed = listed

    def result(self, name, passed, detail, key=None):
        """Print one item; a miss listed in signoff/pending under key prints MISS and
        does not fail the check."""
        if passed:
            verdict = "PASS"
        elif key in self.listed:
            verdict = "MISS"
        else:
            verdict = "FAIL"
            self.failures += 1
        print("%s  %-14s %s" % (verdict, name, detail))
        if verdict == "MISS":
            print("      listed in signoff/pending as %s: %s" % (key, self.listed[key]))


def read_pending(path):
    """Keys and reasons of the pending misses."""
    listed = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not line.startswith("#"):
                    listed[words[0]] = words[1].strip() if len(words) > 1 else ""
    return listed


def check_utilization(check, design, sizes, limit):
    site_width, row_height = next(size for key, size in sizes.items() if key.startswith("site:"))
    dbu = design["dbu"]
    core = sum(count * step / dbu * row_height for _, _, count, _, step, _ in design["rows"])
    missing = sorted({master for master, _ in design["components"].values() if master not in sizes})
    used = sum(sizes[master][0] * sizes[master][1]
               for master, _ in design["components"].values() if master in sizes)
    utilization = 100.0 * used / core if core else 100.0
    check.result("utilization", core > 0 and not missing and utilization <= limit,
                 "%.1f%% of %.0f um2 of core (limit %.1f%%)%s" % (
                     utilization, core, limit, ", no size for " + ", ".join(missing[:3]) if missing else ""),
                 key="lane_utilization" if core > 0 and not missing else None)


def check_keepout(check, design, free_height):
    dbu = design["dbu"]
    _, _, die_east, _ = design["die"]
    wanted = round(free_height * dbu)
    covered = any(layer == "M6" and x1 <= 0 and y1 <= 0 and x2 >= die_east and y2 >= wanted
                  for layer, x1, y1, x2, y2 in design["blockages"])
    check.result("keepout", covered, "M6 signal blockage over the southern %.1f um %s" % (
        free_height, "present" if covered else "missing"))


def check_band(check, design, free_height):
    dbu = design["dbu"]
    wanted = round(free_height * dbu)
    inside = sorted({name for name, y in design["m6_wires"] if y < wanted})
    check.result("m6 band", bool(design["m6_wires"]) and not inside,
                 "%d M6 wire pieces, %d nets on M6 below %.1f um%s" % (
                     len(design["m6_wires"]), len(inside), free_height,
                     (": " + ", ".join(inside[:5])) if inside else ""))


def check_pins(check, design, plan):
    dbu = design["dbu"]
    _, die_south, die_east, die_north = design["die"]
    wrong, unplaced = [], []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        north = name.startswith(NORTH_PINS)
        edge_y = die_north if north else die_south
        if abs(pin["location"][1] - edge_y) > 1 * dbu:
            wrong.append(name)
    check.result("pin sides", not wrong and not unplaced,
                 "%d pins, %d off their edge%s%s" % (
                     len(design["pins"]), len(wrong), (": " + ", ".join(sorted(wrong)[:5])) if wrong else "",
                     ", unplaced: " + ", ".join(sorted(unplaced)[:5]) if unplaced else ""))

    order = [name for name in plan if name in design["pins"]]
    xs = [design["pins"][name]["location"][0] for name in order if design["pins"][name]["location"]]
    in_order = len(order) == len(plan) and all(a < b for a, b in zip(xs, xs[1:]))
    check.result("north order", in_order, "%d of %d north pins, %s" % (
        len(order), len(plan), "west to east in sample order" if in_order else "out of order"))

    middle = die_east / 2
    far = [name for name in design["pins"] if name.startswith(MIDDLE_PINS) and design["pins"][name]["location"]
           and abs(design["pins"][name]["location"][0] - middle) > 10 * dbu]
    check.result("south middle", not far, "clock and scan pins within 10 um of the middle%s" % (
        (": not " + ", ".join(sorted(far)[:5])) if far else ""))


def check_layers(check, design):
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    used = pin_layers | design["net_layers"] | design["special_layers"]
    beyond = sorted(layer for layer in used if layer not in LANE_LAYERS)
    check.result("layers", not beyond, "pins and wiring on %s%s" % (
        ", ".join(sorted(used)), (", beyond M6: " + ", ".join(beyond)) if beyond else ""))
    supply = {name: pin["layer"] for name, pin in design["pins"].items() if name.startswith(("VDD", "VSS"))}
    on_top = supply and all(layer == "M6" for layer in supply.values())
    check.result("supply pins", bool(on_top), "%d supply pins on %s" % (
        len(supply), ", ".join(sorted(set(supply.values()))) or "no layer"))


def check_scan(check, design, directions, chains, limit, first_stage):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def is_output(inst, pin):
        if inst == "PIN":
            return False
        return directions.get((components[inst][0], pin)) == "OUTPUT"

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or is_output(inst, pin):
                return inst, pin
        return None

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return "unclocked"
            source = driver(net)
            if source is None or source[0] == "PIN":
                return net
            master = components[source[0]][0]
            if master.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((source[0], "A"))
            else:
                return source[0]
        return "loop"

    def next_element(net):
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    continue
                master = components[inst][0]
                if master.startswith("SDF") and pin == "SI":
                    found.append(inst)
                elif inst.startswith("scan_lockup") and pin == "D":
                    found.append(inst)
                elif inst.startswith("scan_out_gate") and pin == "A":
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    out = pin_net.get((inst, "Y"))
                    if out:
                        todo.append(out)
        return found

    # Ports reached from a net through port buffers
    def ports_after(net):
        ports = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                ports.append(pin)
            elif components[inst][0].startswith("BUF") and pin == "A":
                ports.extend(ports_after(pin_net.get((inst, "Y"))))
        return ports

    # Port that drives a net through port buffers
    def port_before(net):
        for _ in range(8):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if not components[source[0]][0].startswith("BUF"):
                return None
            net = pin_net.get((source[0], "A"))
        return None

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    stitched, problems, lengths = set(), [], []
    for chain in range(chains):
        port = "scan_in[%d]" % chain
        net = design["pins"].get(port, {}).get("net")
        members, lockups, previous, after_lockup = [], 0, None, False
        while net is not None:
            following = next_element(net)
            if len(following) != 1:
                problems.append("chain %d: %d next elements after %s" % (chain, len(following), members[-1] if members else port))
                break
            element = following[0]
            if element.startswith("scan_out_gate"):
                ends = ports_after(pin_net.get((element, "Y")))
                gated = port_before(pin_net.get((element, "B"))) == "scan_mode"
                if ends != ["scan_out[%d]" % chain] or not gated:
                    problems.append("chain %d: ends on %s, gated by scan_mode: %s" % (chain, ends, gated))
                break
            if element.startswith("scan_lockup"):
                lockups += 1
                net = pin_net.get((element, "Q"))
                previous = None
                after_lockup = True
                continue
            if element in stitched or element in members:
                problems.append("chain %d: %s met twice" % (chain, element))
                break
            if previous is not None and clock_root(previous) != clock_root(element):
                problems.append("chain %d: %s to %s changes tree without a lockup" % (chain, previous, element))
            if after_lockup and not components[element][0].startswith("SDFH"):
                problems.append("chain %d: a lockup feeds the falling-edge flop %s" % (chain, element))
            members.append(element)
            previous = element
            after_lockup = False
            net = pin_net.get((element, "QN"))
        else:
            problems.append("chain %d: no net on %s" % (chain, port))
        if members:
            for end in (members[0], members[-1]):
                if fnmatch.fnmatchcase(end, first_stage):
                    problems.append("chain %d: starts or ends on synchronizer stage %s" % (chain, end))
            if len(members) > limit:
                problems.append("chain %d: %d flops, over %d" % (chain, len(members), limit))
        stitched.update(members)
        lengths.append("%d(%d)" % (len(members), lockups))
    loose = sorted(scan_flops - stitched)
    if loose:
        problems.append("%d scan flops on no chain, such as %s" % (len(loose), ", ".join(loose[:3])))
    check.result("scan chains", not problems, "%d chains, flops(lockups): %s" % (chains, " ".join(lengths)))
    for problem in problems[:10]:
        print("      " + problem)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the lane partition")
    parser.add_argument("--flow", default="flow", help="folder of plan.tcl and bacq_lane/config.tcl")
    parser.add_argument("--pending", default="signoff/pending",
                        help="list of open misses; a listed utilization miss is reported, not failed")
    parser.add_argument("--routed", action="store_true",
                        help="judge a routed and filled DEF: M6 wires in place of the blockage, no utilization")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = tcl_settings([os.path.join(arguments.flow, "plan.tcl"),
                             os.path.join(arguments.flow, "bacq_lane", "config.tcl")])
    sizes, directions = read_lef([os.path.join(platform, path) for path in KIT_LEF] +
                                 [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")])
    print("check_floorplan: reading %s" % arguments.def_file)
    design = read_def(arguments.def_file)
    print("check_floorplan: %d components, %d pins, %d nets" % (
        len(design["components"]), len(design["pins"]), len(design["nets"])))

    north = ["adc_data[%d]" % bit for bit in range(128)] + ["lane_clk", "lane_rst_n"] + \
            ["adc_data[%d]" % bit for bit in range(128, 256)]
    check = Check(read_pending(arguments.pending))
    check.result("settings", settings.get("lane_top_layer") == "M6",
                 "lane_top_layer is %s" % settings.get("lane_top_layer"))
    if arguments.routed:
        check_band(check, design, float(settings["lane_m6_free"]))
    else:
        check_utilization(check, design, sizes, float(settings["max_utilization"]))
        check_keepout(check, design, float(settings["lane_m6_free"]))
    check_pins(check, design, north)
    check_layers(check, design)
    check_scan(check, design, directions, int(settings["scan_chains"]), int(settings["scan_chain_limit"]),
               settings["sync_first_stage"])
    print("check_floorplan: %d failed" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
