# acq_top_g13, shift mode (ps, fF): release 1.0's constraints, since scan_clk stays at 10 ns in G13

# scan_clk
# With scan_mode at 1 it becomes the clk_smp root, which then clocks everything: the lanes
# (their ADC sides through their scan_clk pins), clk_half through the clock gate held open
# by its test enable, and hclk through its multiplexer. The setup uncertainty stands for
# the tester's clock jitter.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test mode on
# scan_mode selects scan_clk at the clk_smp root and the clk_smp root for hclk.
set_case_analysis 1 [get_ports scan_mode]
# scan_en holds every scan flop in shift for the whole mode.
set_case_analysis 1 [get_ports scan_en]
# Both resets stay released while the chains shift, and their synchronizers are off the chains.
set_case_analysis 1 [get_ports {rst_smp_n hresetn}]
# The ADCs' clocks are stopped while shifting, since every lane takes scan_clk instead.
set_case_analysis 0 [get_ports clk_adc*]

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

# Chains
# Each side of the tester takes 3 ns of the 10 ns shift cycle.
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# Functional ports
# Held by the tester while shifting, and given the same share of the shift cycle.
set functional_inputs [get_ports {adc*_data* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_inputs
set functional_outputs [get_ports {hrdata* hreadyout hresp toa_* irq}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_outputs
