# acq_lane_g13, functional mode (ps, fF): release 1.0's constraints at G13's periods (clk_smp and clk_adc 769 ps, clk_half 1538 ps)

# clk_smp
# The top drives scan_clk from the same clock branch as clk_smp, so it carries clk_smp in
# functional use too. scan_mode at 0 keeps it off the ADC side.
create_clock -name clk_smp -period 769 [get_ports {clk_smp scan_clk}]
set_clock_uncertainty -setup 25 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

# clk_adc
create_clock -name clk_adc -period 769 [get_ports clk_adc]
set_clock_uncertainty -setup 25 [get_clocks clk_adc]
set_clock_uncertainty -hold 10 [get_clocks clk_adc]

# Test mode off
# scan_mode is 0 in functional use, so u_adc_mux passes clk_adc.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
# Left out when the block's timing views are written (set ::timing_views 1 first), because
# a view counts the clock driver into every arc and the top adds its own driver again.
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

# Control from the top
# Launched by the top's clk_half and clk_smp registers and registered at the pins. The top
# takes 500 ps of the cycle. Its clocks lead ours by up to 60 ps, less about 37 ps of
# clock-to-output at FF, so data may change 25 ps before our mean clock edge.
set from_top [get_ports {rst_smp_n half_phase ctl_*}]
set_input_delay {*}[at_mean_arrival clk_smp] -max 500 $from_top
set_input_delay {*}[at_mean_arrival clk_smp] -min -25 $from_top

# Stream, tracking and status to the top
# Captured by the top's clk_half registers right above the lane, whose clock leads ours.
set to_top [get_ports {str_* trk_* sts_*}]
set_output_delay {*}[at_mean_arrival clk_smp] -max 500 $to_top
set_output_delay {*}[at_mean_arrival clk_smp] -min 0 $to_top

# ADC data
# Timed from the clk_adc edge at the pin. The top's matched buffers may skew data against
# clock by 15 ps, which widens its 40 to 375 ps window to 25 to 390 ps here.
set_input_delay -clock clk_adc -max 390 [get_ports adc_data*]
set_input_delay -clock clk_adc -min 25 [get_ports adc_data*]

# Scan ports
# scan_en stays free rather than held at 0, so that the shift paths are timed and repaired
# on the functional clocks too. Only rising-edge flops are on the chains, so scan_en and
# scan_in may take 450 ps of the cycle outside the lane, which leaves the enable's repeater
# tree about 300 ps. A chain leaves the lane through a lockup latch that opens at the
# falling edge, so scan_out is late in the cycle.
set_input_delay {*}[at_mean_arrival clk_smp] -max 450 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_smp] -max 450 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_smp] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk_smp] -max 250 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_smp] -min 0 [get_ports scan_out*]

# Asynchronous clocks
# clk_adc comes from the same PLL as clk_smp, but with unknown phase. The group keeps its
# paths (-allow_paths), so that the bounds below still time every crossing.
set_clock_groups -asynchronous -allow_paths -group clk_smp -group clk_adc

# Elastic buffer crossing
# The Gray write pointer, the write side's reset and the entries must reach clk_smp within
# one sample, so that the pointer's bits stay within one code step of each other.
set_max_delay 769 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_smp]
# The read register takes an entry at the second clk_smp edge after the rising-edge
# synchronizer's first stage has taken its pointer. Bounding the pointer to 400 ps keeps that
# stage from missing an ADC edge more than 400 ps before a clk_smp edge, so every read comes
# at least 369 ps, less the clock skew inside the lane, before the entry is written again,
# and two periods after its write. The bound leaves room for the hold buffers that the
# path needs in shift mode, where both ends run on scan_clk through trees of different
# insertion: after G13's hold round the path took 283 ps at SS.
set_max_delay 400 -ignore_clock_latency -from [get_cells u_ebuf/write_gray*] \
  -to [get_cells {u_ebuf/u_pointer_sync/stage1* u_ebuf/u_pointer_sync_fall/stage1*}]
# Asynchronous clocks, so hold is not defined across this crossing.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_smp]

# Into the ADC side
# The registered sample reset enters the clk_adc reset synchronizer, and scan_en and scan_in
# reach the ADC side's scan flops. None of them changes with the samples, so two samples
# bound them.
set_max_delay 1538 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_adc]
# Asynchronous clocks, so hold is not defined across this crossing.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_adc]
