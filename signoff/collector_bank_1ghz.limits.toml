# collector bank partition at the 1 GHz speed grade: the second revision as it ships
# (early data completion and its enable bit), in the outline of the 800 MHz grade

kind = "block"
kit = "asap7"
cells = 47500                   # twice the second revision's estimate of about 23,800 (22,000 and 8%)

[limits]
ir_drop_pct = 0.5               # the bank's share of the 3% static drop per rail, from the drops measured at 800 MHz
                                # (bank 0.16%, top 1.22%); the top holds the other 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 3.75 # each SRAM: 3 mW at 800 MHz, scaled with the access rate to 1 GHz

[timing]
max_delay_ns = 1.0

# core clock at 1 GHz, scan at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.038]

# the 800 MHz grade's bank outline (102.2 um square)
[[goal]]
figure = "die_area_um2"
max = 10450
