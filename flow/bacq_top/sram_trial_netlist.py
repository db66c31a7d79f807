#!/usr/bin/env python3
# Netlist of the SRAM row trial

import argparse
from pathlib import Path

# SRAMs of the south row, as the floorplan's slots give them
SOUTH_ROW = [0, 1, 3, 5, 8, 10, 12]
HOLD_DEPTH = 5
LEAF_FANOUT = 24


def main():
    parser = argparse.ArgumentParser(description="Write the netlist of the SRAM row trial.")
    parser.add_argument("output")
    arguments = parser.parse_args()

    wires = []
    cells = []
    flops = []
    count = 0

    def net(hint):
        nonlocal count
        count += 1
        name = f"{hint}_{count}"
        wires.append(name)
        return name

    def cell(master, name, pins):
        body = ", ".join(f".{pin}({value})" for pin, value in pins.items())
        cells.append(f"  {master} \\{name}  ({body});")

    def flop(unit, data):
        output = net("q")
        flops.append((unit, data, output, len(cells)))
        cells.append(None)
        return output

    # Registers and hold buffers in the channel for every SRAM pin
    sram_clocks = []
    for sram in SOUTH_ROW:
        unit = f"u_store/sram{sram}"
        read = [net(f"rd{sram}") for _ in range(128)]
        registered = [flop(unit, bit) for bit in read]
        pins = {"clk": None}
        for bit in range(128):
            signal = registered[bit]
            for stage in range(HOLD_DEPTH):
                buffered = net(f"hold{sram}")
                cell("HB1xp67_ASAP7_75t_R", f"{unit}/hold{bit}_{stage}", {"A": signal, "Y": buffered})
                signal = buffered
            pins[f"wd_in[{bit}]"] = signal
            pins[f"rd_out[{bit}]"] = read[bit]
        control = [flop(unit, registered[bit]) for bit in range(10)]
        for bit in range(8):
            pins[f"addr_in[{bit}]"] = control[bit]
        pins["ce_in"] = control[8]
        pins["we_in"] = control[9]
        sram_clocks.append((sram, pins))

    # Clock tree: one root and a leaf for every group of registers
    cell("BUFx12_ASAP7_75t_R", "clock_root", {"A": "clk", "Y": "clock_trunk"})
    wires.append("clock_trunk")
    for sram, pins in sram_clocks:
        leaf = net("sram_clock")
        cell("BUFx4_ASAP7_75t_R", f"u_store/sram{sram}_clock", {"A": "clock_trunk", "Y": leaf})
        pins["clk"] = leaf
        body = ", ".join(f".{pin}({value})" for pin, value in pins.items())
        cells.append(f"  fakeram_256x128 \\u_store/g_sram[{sram}].u_sram/u_ram  ({body});")
    for start in range(0, len(flops), LEAF_FANOUT):
        leaf = net("leaf_clock")
        cell("BUFx4_ASAP7_75t_R", f"clock_leaf{start // LEAF_FANOUT}", {"A": "clock_trunk", "Y": leaf})
        for unit, data, output, position in flops[start:start + LEAF_FANOUT]:
            cells[position] = (f"  DFFHQNx1_ASAP7_75t_R \\{unit}/r{position}  "
                               f"(.D({data}), .CLK({leaf}), .QN({output}));")

    lines = ["module sram_trial (clk);", "  input clk;"]
    lines += [f"  wire {wire};" for wire in wires]
    lines += cells
    lines.append("endmodule")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"SRAM trial netlist: {len(SOUTH_ROW)} SRAMs, {len(cells)} instances, written to {arguments.output}")


if __name__ == "__main__":
    main()
