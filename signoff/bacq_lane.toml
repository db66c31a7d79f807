# Lane partition bacq_lane: implementation settings
include = "signoff/bacq_lane.limits.toml"
design = "designs/bacq_lane.json"
patience = 3

[files]
synth = "build/synth/bacq_lane/synth.v"
def = "build/bacq_lane/final.def"
gds = "build/bacq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bacq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bacq_lane_shift.sdc"]

# Port budgets: the core-side ports share the period evenly with the top's boundary registers
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.040, 0.285]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "cfg_*", "coef_*", "search_open", "scan_in*", "sample_*", "rev_*", "sum_*", "slip_event"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# Scan lockup latches where a chain leaves the lane tree for the core tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch where a scan chain changes clock tree"

# Elastic buffer crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray"]
reason = "Gray-coded write pointer: one bit changes per lane clock cycle"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.storage"]
to = ["u_elastic.read_data"]
reason = "buffer words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset, taken only by its reset synchronizers in lane_clk and core_clk"

# Scan chains are stitched after placement, so functional comparison holds them off
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; scan_out is gated by scan_mode"

# The lane's own testbench reaches the phase decision's edges that the system testbench leaves
[[extra_bench]]
top = "lane_tb"
files = ["tb/bacq_model_pkg.sv", "tests/unit/lane_tb.sv"]
plusargs = ["+test=stream", "+test=probe_dc", "+test=threshold", "+test=probe_edge", "+test=reversal_edge", "+test=anchor_edge"]
