# Top bacq_top: limits from the requirements.
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 57,000 synthesized cells.
cells = 114000

[timing]
# Gray pointer datapath bound, also the bound on every other crossing.
max_delay_ns = 0.711

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.711111
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes = ["func"]
period_ns = 0.711111
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ADC data sheet: changes no earlier than 40 ps, settled by 285 ps after the forwarded clock's rising edge at the pin.
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.040, 0.285]
against = "pin"

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan shift at 200 MHz: every port that the shift SDC times.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[limits]
# The top's share of the 2% static drop per rail; each partition holds 0.8%.
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# Each SRAM counted at 4 mW.
macro_mw.fakeram_256x128 = 4.0

# Throughput: 32 samples per lane per cycle on all four lanes, from the workload's FIGURE samples_per_cycle.
[[goal]]
figure = "bench_samples_per_cycle"
min = 128

# End of estimation window to refined coefficients in effect on all lanes, worst run, FIGURE refine_latency_cycles.
[[goal]]
figure = "bench_max_refine_latency_cycles"
max = 48

# Grant accepted to seeded coefficients and first tap beat, worst run, FIGURE seed_latency_cycles.
[[goal]]
figure = "bench_max_seed_latency_cycles"
max = 9
