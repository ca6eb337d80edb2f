# Thionville-ACQ lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 20,000 cells; the ceiling is twice that
cells = 40000

# the 3% static drop is shared: 1% inside the lane, 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

# forwarded by the ADC from the same PLL as clk_smp
[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

# shift: every clock runs from scan_clk at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.0]

# outline at the specification's 56% starting utilization, fixed at RTL freeze
# (6,010 um2 for the frozen netlist); 2% for rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 6130
