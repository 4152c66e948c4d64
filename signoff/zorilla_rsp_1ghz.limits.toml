# Zorilla-RSP top level at the 1 GHz speed grade: the second revision as it ships
# (early data completion and its enable bit), in the outline and pins of the 800 MHz grade

kind = "block"
kit = "asap7"
cells = 32000                   # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.5               # the top's share of the 3% static drop per rail, from the drops measured at 800 MHz
                                # (top 1.22%, bank 0.16%); the banks hold the other 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 3.75 # each SRAM: 3 mW at 800 MHz, scaled with the access rate to 1 GHz

[timing]
max_delay_ns = 1.0              # longest bound on a crossing or an asynchronous input: one core period

# clocks: core 1 GHz, fabric 200 MHz, scan at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.038]

# port budgets in functional mode: the neighbours' delays in ps, as at 800 MHz
[[timing.port]]
name = ["dir_*", "upd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rsp*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["pass_in*", "pass_out*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# port budgets in the scan modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency, from the workload run's FIGURE lines, in cycles as at 800 MHz
[[goal]]
figure = "bench_responses_per_cycle"
min = 1.98

[[goal]]
figure = "bench_flits_per_cycle"
min = 0.99

[[goal]]
figure = "bench_completion_latency_cycles"
max = 12

[[goal]]
figure = "bench_early_data_latency_cycles"
max = 12

# the 800 MHz grade's outline
[[goal]]
figure = "die_area_um2"
max = 77170
