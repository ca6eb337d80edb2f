# Thionville-ACQ H8 lane partition (8 hypotheses a cycle): the specification's limits
kind = "block"
kit = "asap7"

# about 6,400 cells at 8 hypotheses a cycle; the ceiling is twice that
cells = 13000

# the 3% static drop is shared: 1% inside the lane, 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# assumed twice the 1.5 mW of a 64x64: twice the words, read and written every cycle
macro_mw = { fakeregfile_128x64 = 3.0 }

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

# outline at the specification's 56% starting utilization, from the H8
# synthesis after scan (run r13: 4,061 um2); 2% for rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 4142
