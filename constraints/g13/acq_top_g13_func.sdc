# acq_top_g13, functional mode (ps, fF): release 1.0's constraints at G13's periods (clk_smp and clk_adc 769 ps, clk_half 1538 ps)

# clk_smp
create_clock -name clk_smp -period 769 [get_ports clk_smp]
set_clock_uncertainty -setup 25 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

# clk_half
# clk_smp gated in every second cycle, so it is high for the first half of each even cycle.
create_generated_clock -name clk_half -source [get_ports clk_smp] -edges {1 2 5} \
  [get_pins u_clocks/u_half_gate/u_icg/GCLK]
set_clock_uncertainty -setup 50 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]

# clk_adc0 to clk_adc7
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name clk_adc$lane -period 769 [get_ports clk_adc$lane]
}
set_clock_uncertainty -setup 25 [get_clocks clk_adc*]
set_clock_uncertainty -hold 10 [get_clocks clk_adc*]

# hclk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test mode off
# scan_mode is 0 in functional use, so the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl

# ADC data
# Timed from each forwarded clock's edge at its pin, not from a register.
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay -clock clk_adc$lane -max 375 [get_ports adc${lane}_data*]
  set_input_delay -clock clk_adc$lane -min 40 [get_ports adc${lane}_data*]
}

# AHB-Lite
# hresetn is released synchronously to hclk and resets the protocol flops directly.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}[at_mean_arrival hclk] -max 2250 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 2500 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# Results
set results [get_ports {toa_* irq}]
set_output_delay {*}[at_mean_arrival clk_half] -max 750 $results
set_output_delay {*}[at_mean_arrival clk_half] -min 0 $results

# Scan ports
# scan_en stays free rather than held at 0, so that the shift paths are timed and repaired
# on the functional clocks too. The repeaters across the row of lanes take about 190 ps
# (run r05), which the 60 ps here leaves room for even against the lanes' first budget of
# 250 ps; the lanes now take 450 ps (run r07). The top's chains end in a lockup latch that
# opens at the falling edge, so scan_out is late in the cycle.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk_smp] -max 60 $scan_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk_smp] -max 250 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_smp] -min 0 [get_ports scan_out*]

# Asynchronous clocks
# The ADC clocks come from the same PLL as clk_smp but with unknown phases, and hclk from
# the fabric. The groups keep their paths (-allow_paths), so that the bounds below still
# time every crossing.
set_clock_groups -asynchronous -allow_paths -group {clk_smp clk_half} -group hclk \
  -group clk_adc0 -group clk_adc1 -group clk_adc2 -group clk_adc3 \
  -group clk_adc4 -group clk_adc5 -group clk_adc6 -group clk_adc7

# Crossings
# The request, acknowledge and held data of the hclk to clk_half handshake are bounded to
# one clk_half cycle, which keeps the data settled before the synchronized request. The
# same bound covers scan_en and the chains where they enter a lane's ADC side.
set_max_delay 1538 -ignore_clock_latency -from [get_clocks {clk_smp clk_half}] -to [get_clocks {hclk clk_adc*}]
# Asynchronous clocks, so hold is not defined across this crossing.
set_false_path -hold -from [get_clocks {clk_smp clk_half}] -to [get_clocks {hclk clk_adc*}]
# The same bound the other way, for the acknowledge, the read data and chains that leave a
# lane from its ADC side.
set_max_delay 1538 -ignore_clock_latency -from [get_clocks {hclk clk_adc*}] -to [get_clocks {clk_smp clk_half}]
# Asynchronous clocks, so hold is not defined across this crossing.
set_false_path -hold -from [get_clocks {hclk clk_adc*}] -to [get_clocks {clk_smp clk_half}]
# hresetn reaches the handshake's clk_half reset synchronizer after its 2.25 ns input delay,
# and only its release timing matters, so one hclk cycle bounds it.
set_max_delay 5000 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_half]

# Sample reset
# rst_smp_n is asserted asynchronously and reaches only the reset synchronizers.
set_max_delay 769 -ignore_clock_latency -from [get_ports rst_smp_n]
# Asynchronous input, so no hold or removal check applies at the port.
set_false_path -hold -from [get_ports rst_smp_n]
