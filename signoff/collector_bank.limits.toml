# collector bank partition: the specification's targets

kind = "block"
kit = "asap7"
cells = 44000                   # twice the bank's estimate of 22,000

[limits]
ir_drop_pct = 1.5               # the bank's share of the 3% static drop per rail; the top holds the other 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 3.0  # each SRAM

[timing]
max_delay_ns = 1.25

# core clock at 800 MHz, scan at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.038]

# outline at RTL freeze, from 51% starting utilization of the base netlist (102.2 um square)
[[goal]]
figure = "die_area_um2"
max = 10450
