#!/usr/bin/env python3
# Trial netlist of bacq_top

import argparse
import random
import re
from pathlib import Path

CELL = {
    "flop": ("DFFHQNx1_ASAP7_75t_R", ("D", "CLK"), "QN"),
    "buf": ("BUFx2_ASAP7_75t_R", ("A",), "Y"),
    "clkbuf": ("BUFx4_ASAP7_75t_R", ("A",), "Y"),
    "rootbuf": ("BUFx12_ASAP7_75t_R", ("A",), "Y"),
    "hold": ("HB1xp67_ASAP7_75t_R", ("A",), "Y"),
    "inv": ("INVx1_ASAP7_75t_R", ("A",), "Y"),
    "nand": ("NAND2xp5_ASAP7_75t_R", ("A", "B"), "Y"),
    "nor": ("NOR2xp33_ASAP7_75t_R", ("A", "B"), "Y"),
    "and": ("AND2x2_ASAP7_75t_R", ("A", "B"), "Y"),
    "xor": ("XOR2xp5_ASAP7_75t_R", ("A", "B"), "Y"),
    "oai": ("OAI21xp5_ASAP7_75t_R", ("A1", "A2", "B"), "Y"),
    "mux": ("AO22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), "Y"),
    "sum": ("FAx1_ASAP7_75t_R", ("A", "B", "CI"), "SN"),
}
LEAF_FANOUT = 24

# Hierarchy of the RTL that each group of trial cells stands for
UNIT_OF = [
    ("quadrature0", "u_quad_x"), ("quadrature1", "u_quad_y"), ("output", "u_output"),
    ("solver", "u_solver"), ("state_commit", "u_solver"), ("burst", "u_burst"),
    ("ahb", "u_ahb"), ("config", "u_ahb"), ("store", "u_store"), ("recall", "u_store"),
    ("commit", "u_store"), ("tap_", "u_store"), ("delivery", "u_store"),
]


def unit_path(group):
    for prefix, unit in UNIT_OF:
        if group.startswith(prefix):
            return f"{unit}/{group}"
    return group


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.ports = []
        self.wires = []
        self.lines = []
        self.count = 0
        self.clock_sinks = {}
        self.pending = []

    def port(self, direction, name, width=None):
        self.ports.append((direction, name, width))
        if width is None:
            return name
        return [f"{name}[{bit}]" for bit in range(width)]

    def net(self, hint="n"):
        self.count += 1
        name = f"{hint}_{self.count}"
        self.wires.append(name)
        return name

    def instance(self, master, name, pins):
        body = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
        self.lines.append(f"  {master} {escape(name)} ({body});")

    def cell(self, kind, group, *inputs):
        master, input_pins, output_pin = CELL[kind]
        output = self.net(group)
        pins = dict(zip(input_pins, inputs))
        pins[output_pin] = output
        self.instance(master, f"{unit_path(group)}/g{self.count}", pins)
        return output

    def flop(self, group, data, clock="core_clk"):
        master, _, _ = CELL["flop"]
        output = self.net(group)
        name = f"{unit_path(group)}/r{self.count}"
        self.clock_sinks.setdefault((clock, group), []).append(name)
        self.lines.append(None)
        self.pending.append((len(self.lines) - 1, master, name, data, output, clock, group))
        return output

    def register(self, group, bus, clock="core_clk"):
        return [self.flop(group, bit, clock) for bit in bus]

    def chain(self, kind, group, signal, length):
        for _ in range(length):
            signal = self.cell(kind, group, signal)
        return signal

    def cloud(self, group, inputs, outputs, depth, width):
        # Build a layered random cone with local fan-in
        layer = list(inputs)
        for level in range(depth):
            size = width if level < depth - 1 else outputs
            nodes = []
            for index in range(size):
                centre = int(index * len(layer) / size)
                picks = [layer[min(len(layer) - 1, max(0, centre + self.random.randint(-12, 12)))]
                         for _ in range(3)]
                kind = self.random.choice(["nand", "nor", "xor", "oai", "and"])
                nodes.append(self.cell(kind, group, *picks[:len(CELL[kind][1])]))
            layer = nodes
            if level % 4 == 3 and level < depth - 1:
                layer = self.register(group, layer)
        return layer

    def clock_tree(self, root_port):
        # Give every register group its own leaf buffers under one root
        root = self.cell("rootbuf", "clock_root", root_port)
        leaves_by_clock = {}
        for (clock, group), names in self.clock_sinks.items():
            for start in range(0, len(names), LEAF_FANOUT):
                source = root if clock == "core_clk" else clock
                leaf = self.cell("clkbuf", f"{group}_clock", source)
                for name in names[start:start + LEAF_FANOUT]:
                    leaves_by_clock[name] = leaf
        return leaves_by_clock

    def finish(self, clock_of):
        for position, master, name, data, output, _, _ in self.pending:
            pins = {"D": data, "CLK": clock_of[name], "QN": output}
            body = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.items())
            self.lines[position] = f"  {master} {escape(name)} ({body});"

    def write(self, path, module):
        out = [f"module {module} ("]
        out.append(",\n".join(f"  {name}" for _, name, _ in self.ports))
        out.append(");")
        for direction, name, width in self.ports:
            span = f" [{width - 1}:0]" if width else ""
            out.append(f"  {direction}{span} {name};")
        for wire in self.wires:
            out.append(f"  wire {escape(wire)};")
        out.extend(line for line in self.lines if line is not None)
        out.append("endmodule")
        Path(path).write_text("\n".join(out) + "\n")


def build():
    net = Netlist(seed=7)

    # Top ports
    core_clk = net.port("input", "core_clk")
    core_rst_n = net.port("input", "core_rst_n")
    lane_clk = [net.port("input", f"lane_clk{lane}") for lane in range(4)]
    lane_rst_n = [net.port("input", f"lane_rst_n{lane}") for lane in range(4)]
    adc_data = [net.port("input", f"adc_data{lane}", 256) for lane in range(4)]
    eq_sample_data = net.port("output", "eq_sample_data", 1024)
    eq_sample_valid = net.port("output", "eq_sample_valid")
    eq_sample_burst = net.port("output", "eq_sample_burst")
    tap_out_data = net.port("output", "eq_tap_out_data", 192)
    tap_out_onu = net.port("output", "eq_tap_out_onu", 8)
    tap_out_valid = net.port("output", "eq_tap_out_valid")
    tap_out_ready = net.port("input", "eq_tap_out_ready")
    tap_in_data = net.port("input", "eq_tap_in_data", 192)
    tap_in_onu = net.port("input", "eq_tap_in_onu", 8)
    tap_in_valid = net.port("input", "eq_tap_in_valid")
    tap_in_ready = net.port("output", "eq_tap_in_ready")
    grant_data = net.port("input", "mac_grant_data", 64)
    grant_valid = net.port("input", "mac_grant_valid")
    grant_ready = net.port("output", "mac_grant_ready")
    hclk = net.port("input", "hclk")
    hresetn = net.port("input", "hresetn")
    ahb_inputs = [net.port("input", "ahb_hsel")] + net.port("input", "ahb_haddr", 16) \
        + net.port("input", "ahb_htrans", 2) + [net.port("input", "ahb_hwrite")] \
        + net.port("input", "ahb_hsize", 3) + net.port("input", "ahb_hburst", 3) \
        + net.port("input", "ahb_hprot", 4) + net.port("input", "ahb_hwdata", 32) \
        + [net.port("input", "ahb_hready")]
    ahb_hrdata = net.port("output", "ahb_hrdata", 32)
    ahb_hreadyout = net.port("output", "ahb_hreadyout")
    ahb_hresp = net.port("output", "ahb_hresp")
    scan_en = net.port("input", "scan_en")
    scan_mode = net.port("input", "scan_mode")
    scan_in = net.port("input", "scan_in", 40)
    scan_out = net.port("output", "scan_out", 40)

    def assign(target, source):
        net.instance("BUFx2_ASAP7_75t_R", f"port_buffer/{target}", {"A": source, "Y": target})

    # Reset and test buffering
    reset = net.flop("reset_sync", net.flop("reset_sync", core_rst_n))
    scan_enable = net.chain("buf", "scan_enable", scan_en, 2)
    scan_select = net.chain("buf", "scan_select", scan_mode, 2)

    # AHB slave and configuration registers
    ahb_state = net.register("ahb", ahb_inputs + [hresetn], clock=hclk)
    ahb_logic = net.cloud("ahb", ahb_state, 64, 8, 260)
    config = net.register("config", ahb_logic * 4)
    minv = net.register("config_minv", net.cloud("config_minv", config, 600, 2, 400))
    for bit in range(32):
        assign(ahb_hrdata[bit], net.flop("ahb", net.cell("mux", "ahb", config[bit], minv[bit],
                                                          ahb_logic[bit], config[bit + 32])))
    assign(ahb_hreadyout, net.flop("ahb", ahb_logic[40]))
    assign(ahb_hresp, net.flop("ahb", ahb_logic[41]))

    # Burst control
    grant = net.register("burst", grant_data + [grant_valid])
    burst_logic = net.cloud("burst", grant + config[:40], 96, 10, 260)
    assign(grant_ready, net.flop("burst", burst_logic[0]))
    search_open = [net.flop("burst", burst_logic[1 + lane]) for lane in range(4)]
    coef_valid = [net.flop("burst", burst_logic[5 + lane]) for lane in range(4)]
    coef_swap = [net.flop("burst", burst_logic[9 + lane]) for lane in range(4)]
    store_address = net.register("store_control", burst_logic[16:26])

    # Store: SRAM control, recall and commit
    sram_read = {}
    sram_write = {}
    for sram in range(13):
        control = net.register(f"store_sram{sram}", store_address)
        write_data = [net.net(f"store_wd{sram}") for _ in range(128)]
        read_data = [net.net(f"store_rd{sram}") for _ in range(128)]
        pins = {"clk": core_clk, "ce_in": net.chain("hold", f"store_hold{sram}", control[8], 5),
                "we_in": net.chain("hold", f"store_hold{sram}", control[9], 5)}
        for bit in range(8):
            pins[f"addr_in[{bit}]"] = net.chain("hold", f"store_hold{sram}", control[bit], 5)
        for bit in range(128):
            pins[f"wd_in[{bit}]"] = write_data[bit]
            pins[f"rd_out[{bit}]"] = read_data[bit]
        net.instance("fakeram_256x128", f"u_store/g_sram[{sram}].u_sram/u_ram", pins)
        sram_read[sram] = read_data
        sram_write[sram] = write_data

    # Recall buffer: one beat east per transfer
    tap_read = [bit for sram in range(1, 13) for bit in sram_read[sram]]
    tap_ready = net.flop("tap_out_skid", tap_out_ready)
    load = net.chain("buf", "recall_enable", burst_logic[30], 3)
    stage = [net.flop(f"recall_beat7", bit) for bit in tap_read[7 * 192:8 * 192]]
    for beat in range(6, -1, -1):
        source = tap_read[beat * 192:(beat + 1) * 192]
        stage = [net.flop(f"recall_beat{beat}", net.cell("mux", f"recall_beat{beat}", source[bit], load,
                                                          stage[bit], tap_ready))
                 for bit in range(192)]
    skid = net.register("tap_out_skid", stage + burst_logic[40:48] + [burst_logic[48]])
    skid = net.register("tap_out_skid", skid)
    for bit in range(192):
        assign(tap_out_data[bit], skid[bit])
    for bit in range(8):
        assign(tap_out_onu[bit], skid[192 + bit])
    assign(tap_out_valid, skid[200])

    # Commit buffer: inbound beats travel west, stage k keeps beat k
    inbound = net.register("tap_in_skid", tap_in_data + tap_in_onu + [tap_in_valid])
    inbound = net.register("tap_in_skid", inbound)
    assign(tap_in_ready, net.flop("tap_in_skid", inbound[200]))
    bus = inbound[:192]
    commit = []
    for beat in range(8):
        bus = net.register(f"commit_bus{beat}", bus)
        commit += [net.flop(f"commit_beat{beat}", net.cell("mux", f"commit_beat{beat}", bus[bit],
                                                            inbound[200], bus[(bit + 1) % 192], load))
                   for bit in range(192)]
    for sram in range(1, 13):
        for bit in range(128):
            source = commit[(sram - 1) * 128 + bit]
            assign(sram_write[sram][bit], net.chain("hold", f"store_hold{sram}", source, 5))

    # Solver and state commit
    lane_results = []
    lane_outputs = {}
    for lane in range(4):
        lane_outputs[lane] = {
            "sample_data": [net.net(f"lane{lane}_sample") for _ in range(256)],
            "other": [net.net(f"lane{lane}_status") for _ in range(42)],
            "scan_out": [net.net(f"lane{lane}_scan") for _ in range(8)],
        }
        lane_results += net.register(f"solver_input{lane}", lane_outputs[lane]["other"])
    solver = net.cloud("solver", lane_results + minv[:200], 160, 24, 420)
    state = net.register("state_commit", solver[:128])
    for bit in range(128):
        assign(sram_write[0][bit], net.chain("hold", "store_hold0", state[bit], 5))

    # Coefficient delivery to lanes and correctors
    seeds = net.register("delivery", [net.cell("mux", "delivery", sram_read[0][bit], load,
                                                solver[bit], tap_ready) for bit in range(128)])
    seeds = net.register("delivery", seeds)
    quad = {0: seeds[104:114], 1: seeds[114:124]}

    # Scan clock muxes in front of the lane trees
    lane_tree = []
    for lane in range(4):
        select_n = net.net(f"lane_clock_select{lane}")
        net.instance("INVx1_ASAP7_75t_R", f"u_lane_clock_mux{lane}/u_select_inv", {"A": scan_select, "Y": select_n})
        clock = net.net(f"lane_clock_tree{lane}")
        net.instance("AO22x1_ASAP7_75t_R", f"u_lane_clock_mux{lane}/u_mux",
                     {"A1": lane_clk[lane], "A2": select_n, "B1": core_clk, "B2": scan_select, "Y": clock})
        lane_tree.append(clock)

    # Partitions
    for lane in range(4):
        outputs = lane_outputs[lane]
        pins = {"lane_clk": lane_tree[lane], "lane_rst_n": lane_rst_n[lane], "core_clk": core_clk,
                "core_rst_n": net.flop("reset_tree", net.flop("reset_tree", reset)),
                "scan_en": scan_enable, "scan_mode": scan_select,
                "cfg_valid": net.flop("config", config[200 + lane]),
                "coef_valid": coef_valid[lane], "coef_swap": coef_swap[lane],
                "search_open": search_open[lane]}
        for bit in range(256):
            pins[f"adc_data[{bit}]"] = adc_data[lane][bit]
            pins[f"sample_data[{bit}]"] = outputs["sample_data"][bit]
        for bit in range(8):
            pins[f"scan_in[{bit}]"] = scan_in[8 * lane + 8 + bit]
            pins[f"scan_out[{bit}]"] = outputs["scan_out"][bit]
        for bit in range(4):
            pins[f"cfg_data[{bit}]"] = net.flop("config", config[210 + 4 * lane + bit])
        for bit in range(10):
            pins[f"coef_dc[{bit}]"] = seeds[26 * lane + bit]
            pins[f"coef_gain[{bit}]"] = seeds[26 * lane + 10 + bit]
        for bit in range(6):
            pins[f"coef_skew[{bit}]"] = seeds[26 * lane + 20 + bit]
        names = ["sample_valid", "sample_swap", "rev_valid", "sum_valid", "slip_event"] + \
            [f"rev_pos[{bit}]" for bit in range(16)] + [f"sum_data[{bit}]" for bit in range(21)]
        for name, signal in zip(names, outputs["other"]):
            pins[name] = signal
        net.instance("bacq_lane", f"u_lane{lane}", pins)
        for bit in range(8):
            assign(scan_out[8 * lane + 8 + bit], net.cell("and", "scan_out", outputs["scan_out"][bit],
                                                           scan_select))
    for bit in range(8):
        assign(scan_out[bit], net.cell("and", "scan_out", net.flop("scan_top", scan_in[bit]), scan_select))

    # Boundary registers, quadrature correctors and output staging
    boundary = {}
    for lane in range(4):
        boundary[lane] = net.register(f"boundary{lane}",
                                      net.register(f"boundary{lane}", lane_outputs[lane]["sample_data"]))
    corrected = {}
    for polarization in range(2):
        in_phase, quadrature = boundary[2 * polarization], boundary[2 * polarization + 1]
        group = f"quadrature{polarization}"
        corrected[2 * polarization] = net.register(group, net.register(group, in_phase))
        result = []
        for sample in range(32):
            i_bits = in_phase[8 * sample:8 * sample + 8]
            q_bits = quadrature[8 * sample:8 * sample + 8]
            products = [net.cell("nand", group, i_bits[i], quad[polarization][j])
                        for i in range(8) for j in range(10)]
            while len(products) > 16:
                products = [net.cell("sum", group, *products[k:k + 3])
                            for k in range(0, len(products) - 2, 3)] + products[len(products) // 3 * 3:]
            staged = net.register(group, products)
            result += net.register(group, [net.cell("xor", group, staged[bit], q_bits[bit])
                                           for bit in range(8)])
        corrected[2 * polarization + 1] = result
    for lane in range(4):
        staged = net.register(f"output{lane}", net.register(f"output{lane}", corrected[lane]))
        for bit in range(256):
            assign(eq_sample_data[256 * lane + bit], staged[bit])
    valid = net.cell("and", "output_valid", lane_outputs[0]["other"][0], lane_outputs[2]["other"][0])
    assign(eq_sample_valid, net.flop("output_valid", net.flop("output_valid", valid)))
    assign(eq_sample_burst, net.flop("output_valid", net.flop("output_valid", burst_logic[60])))

    # Clock distribution
    clock_of = net.clock_tree(core_clk)
    net.finish(clock_of)
    return net


def main():
    parser = argparse.ArgumentParser(description="Write the trial netlist of bacq_top.")
    parser.add_argument("output")
    arguments = parser.parse_args()
    net = build()
    net.write(arguments.output, "bacq_top")
    print(f"trial netlist: {net.count} nets, {sum(1 for line in net.lines if line)} instances, "
          f"{len(net.ports)} ports, written to {arguments.output}")


if __name__ == "__main__":
    main()
