# G13 top place: release 1.0's top script with G13's settings, and with the
# lanes' ADC clock pins given their clock's arrival from the tree while the
# clocks are still ideal (pretree_adc_pin_arrival in setup.tcl).

source flow/h8/release_stage.tcl

# The ideal arrival of an ADC clock at a lane pin, as "early late"
proc g13_adc_pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\(clk_adc[0-9] \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "place: no rising arrival of an ADC clock at [get_full_name $pin]"
}

# The ideal clock network delay at a lane's ADC clock pin in a setup check
# into its ADC data
proc g13_adc_capture_latency {lane} {
  with_output_to_variable text [list report_checks -path_delay max -digits 3 \
    -to [lindex [get_pins $lane/adc_data[0]] 0]]
  set delays [regexp -all -inline -line {^ *(-?[0-9.]+) +-?[0-9.]+ +clock network delay \(ideal\)} $text]
  if {[llength $delays] != 4} {
    error "place: no capture clock network delay in the setup check into $lane/adc_data\[0\]"
  }
  lindex $delays 3
}

# After the constraints are read, each lane's clk_adc pin gets the latency
# that puts its ideal clock at the tree's arrival in its setup checks. The
# view's clock insertion otherwise sets it that far early. The first figure
# of the pin's arrival is the one that those checks take, and the one that a
# latency moves.
proc g13_pretree_adc_latency {} {
  global pretree_adc_pin_arrival
  set pins [get_pins -quiet u_lane*/clk_adc]
  if {[llength $pins] != 8} {
    error "place: [llength $pins] lane clk_adc pins found, not 8"
  }
  foreach pin $pins {
    set lane [file dirname [get_full_name $pin]]
    lassign [g13_adc_pin_arrival $pin] early late
    set before [g13_adc_capture_latency $lane]
    set latency [expr {$pretree_adc_pin_arrival - $early}]
    set_clock_latency $latency $pin
    set after [g13_adc_capture_latency $lane]
    puts [format "place: %s ideal arrival %.1f:%.1f ps, latency %.1f ps, capture clock in setup %.1f ps before and %.1f ps after" \
      [get_full_name $pin] $early $late $latency $before $after]
    if {abs($after - $pretree_adc_pin_arrival) > 0.05} {
      error "place: [get_full_name $pin] is captured at $after ps in setup, not at $pretree_adc_pin_arrival ps"
    }
  }
}

rename read_sdc g13_read_sdc
proc read_sdc {args} {
  uplevel 1 [list g13_read_sdc {*}$args]
  g13_pretree_adc_latency
}

release_stage flow/acq_top/place.tcl {acq_top acq_top_g13}
