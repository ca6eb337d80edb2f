# Thionville-ACQ G13 lane partition (1.3 GHz speed grade): the specification's limits
kind = "block"
kit = "asap7"

# about 9,000 cells, as release 1.1's lane; the ceiling is twice that
cells = 18000

# the 3% static drop is shared: 1% inside the lane, 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the specification's 1.5 mW at 1.2 GHz, scaled to 1.3 GHz: read and written every cycle
macro_mw = { fakeregfile_64x64 = 1.625 }

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.010, 0.025]

# forwarded by the ADC from the same PLL as clk_smp
[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.010, 0.025]

# shift: every clock runs from scan_clk at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.0]

# outline at the specification's 56% starting utilization, from the G13
# synthesis after scan (run r17: 5,989.2 um2); 2% for rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 6109
