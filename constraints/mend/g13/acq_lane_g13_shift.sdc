# acq_lane_g13, shift mode (ps, fF): release 1.0's constraints, since scan_clk stays at 10 ns in G13

# scan_clk
# The top switches the lane's clk_smp to scan_clk in this mode, so one clock enters at both
# ports. The setup uncertainty stands for the tester's clock jitter.
create_clock -name scan_clk -period 10000 [get_ports {clk_smp scan_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test mode on
# scan_mode puts scan_clk on the ADC side through u_adc_mux.
set_case_analysis 1 [get_ports scan_mode]
# scan_en holds every scan flop in shift for the whole mode.
set_case_analysis 1 [get_ports scan_en]
# The reset stays released while the chains shift, and its synchronizers are off the chains.
set_case_analysis 1 [get_ports rst_smp_n]

# Drivers and loads
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl

# Chains
# scan_in comes from the previous lane's lockup latch or the top's port, and scan_out goes
# to the next lane or the top. Each side takes 3 ns of the 10 ns shift cycle.
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# Functional ports
# While shifting they are driven from the top's scan flops or held by the tester, and get
# the same share of the shift cycle as the chains.
set functional_inputs [get_ports {adc_data* half_phase ctl_*}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $functional_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {half_phase ctl_*}]
# The top times its ports against its own registers, whose clock leads the lanes' leaves
# by about 40 ps, so ADC data from the top's pins may change up to 60 ps before our mean
# edge (flat timing, run r06).
set_input_delay {*}[at_mean_arrival scan_clk] -min -60 [get_ports adc_data*]
set functional_outputs [get_ports {str_* trk_* sts_*}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 $functional_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $functional_outputs
