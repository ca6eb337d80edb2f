# Thionville-ACQ G13 top level (1.3 GHz speed grade): the specification's limits
kind = "block"
kit = "asap7"

# planned 13,000 cells of its own; the ceiling is twice that
cells = 26000

# the 3% static drop is shared: 1% inside a lane, 2% at the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's 1.0 and 2.5 mW at 1.2 GHz, scaled to 1.3 GHz
macro_mw = { fakeram7_256x32 = 1.083, fakeram7_64x256 = 2.708 }

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.538
uncertainty_ns = [0.010, 0.050]

# forwarded by each ADC from the same PLL as clk_smp
[[timing.clock]]
name = "clk_adc*"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# shift: every clock runs from scan_clk at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.0]

# ADC data, SDR against its forwarded clock at the pin
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.040, 0.375]
against = "pin"

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.5]

# time of arrival and interrupt, on clk_half
[[timing.port]]
name = ["toa_*", "irq"]
modes = ["func"]
output_ns = [0.0, 0.75]

# search of 992 hypotheses over 8 symbols: 15,872 cycles at 16 hypotheses per cycle
[[goal]]
figure = "search_work"
value = "bench_search_cycles * bench_hyp_per_cycle"
max = 253952

[[goal]]
figure = "bench_hyp_per_cycle"
min = 16
max = 16

[[goal]]
figure = "bench_readout_cycles"
max = 496

[[goal]]
figure = "bench_track_latency"
max = 24

# the same search in time at 1.3 GHz: 15,872 x 0.769 ns
[[goal]]
figure = "search_time_ns"
value = "bench_search_cycles * period_ns"
max = 12206

# outline at the specification's 56% starting utilization with the lanes as blocks, from the G13
# synthesis after scan (run r17: 97,199.9 um2); 2% for rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max = 99144
