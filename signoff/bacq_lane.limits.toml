# Lane partition bacq_lane: limits from the requirements.
kind = "block"
kit = "asap7"

# Twice the partition's own estimate of 64,000 synthesized cells at 64 taps.
cells = 128000

[timing]
# Gray pointer datapath bound, also the bound on every other crossing.
max_delay_ns = 0.711

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.711111
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 0.711111
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[limits]
# The partition's share of the 2% static drop per rail; the top holds 1.2%.
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"
