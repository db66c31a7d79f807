# Top bacq_top: implementation settings
include = "signoff/bacq_top.limits.toml"
design = "designs/bacq_top.json"
patience = 3

[files]
synth = "build/synth/bacq_top/synth.v"
def = "build/bacq_top/final.def"
gds = "build/bacq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bacq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bacq_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Lane partition, hardened once and placed four times
[[macro]]
name = "bacq_lane"
lef = "build/bacq_lane/views/bacq_lane.lef"
gds = "build/bacq_lane/final.gds"
lib = { slow = "build/bacq_lane/views/bacq_lane_ss.lib", typical = "build/bacq_lane/views/bacq_lane_tt.lib", fast = "build/bacq_lane/views/bacq_lane_ff.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch where a scan chain changes clock tree"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]", "mac_grant_data[53]", "mac_grant_data[54]", "mac_grant_data[55]", "mac_grant_data[56]", "mac_grant_data[57]", "mac_grant_data[58]", "mac_grant_data[59]", "mac_grant_data[60]", "mac_grant_data[61]", "mac_grant_data[62]", "mac_grant_data[63]"]
reason = "AHB-Lite signals that a word-only slave without bursts or protection does not read, and grant bits above the 53 the interface defines"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped and stitched after the floorplan; scan_out is gated by scan_mode"

# Clock-domain crossings between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.command_ack_c", "u_ahb.command_toggle_h", "u_ahb.status_ack_c", "u_ahb.status_toggle_h"]
reason = "request and acknowledge toggles of the AHB handshake, one change per transfer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous core reset, taken only by its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_hclk_reset.stage1_q", "u_ahb.u_hclk_reset.stage2_q"]
modes = ["func"]
reason = "asynchronous AHB reset, taken only by its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "the synchronized core reset passes a two-flop synchronizer into hclk, which hresetn does not reset, so a core reset clears both ends of every handshake and hresetn neither"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_wdata", "u_ahb.held_sram", "u_ahb.held_onu", "u_ahb.held_kind", "u_ahb.held_grant", "u_ahb.held_threshold", "u_ahb.held_window", "u_ahb.held_target", "u_ahb.held_tap_wait", "u_ahb.held_template", "u_ahb.held_minv", "u_ahb.clear_sent"]
reason = "a command's data and the configuration that a commit carries are copied into hclk registers without reset when the command is launched, which waits for the acknowledge of the one before, and clear_sent changes only with a new status request toggle, so each value stays still from its toggle until the core has taken it, whatever hresetn does; the core takes it no earlier than two edges after it catches the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.snapshot_c", "u_ahb.read_data_c"]
reason = "read data, status and counts are held in core registers while the acknowledge toggle returns"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan_in is unused in functional mode, where scan_en holds every chain on D; it is bounded to one core period to the chain heads of the top and of the partitions"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["u_lane*.lane_rst_n"]
modes = ["func"]
reason = "each lane reset passes straight to its partition, whose own sign-off checks the reset synchronizers inside"

# Mutant model
# Burst control writes each lane weight with an indexed part-select whose base
# follows the step. The mutant model, read and written back as Verilog, turns that
# write into a part-select at a negative offset of a 6-bit word, which the
# simulator reads as zero, so only weight 0 is ever written and no run passes
# with no mutant on. Synthesis reads the write as the RTL does (the synthesized
# netlist keeps all 60 weight bits and matches the RTL in simulation), so the
# module is simulated as written (runs/top_mutants_1.rst).
[[mutants.keep]]
module = "bacq_burst"
reason = "the mutant model of its weight write, a part-select at a negative offset, reads as zero in the simulator, so no run passes with no mutant on; synthesis and the RTL agree on it"
