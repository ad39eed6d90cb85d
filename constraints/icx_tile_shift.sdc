# Exchange tile, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds scan enable and test mode high for the whole mode. The constant
# goes on the scan flops' SE pins and not on the port, because a constant 1
# on a clock gate's test enable disables the gate's clock arc in the timer and
# leaves every register behind the gate without a clock. The port's paths
# into the gates' test enables are timed at the shift clock instead.
# A netlist from before scan insertion has no SE pin to hold.
set scan_flop_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables] > 0} {
  set_case_analysis 1 $scan_flop_enables
}
set_case_analysis 1 [get_ports scan_mode]

# Boundary
set data_inputs [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# Every port, half the shift period
set outside [at_mean_arrival clk]
set half_period [expr {$period / 2}]
set_input_delay {*}$outside -max $half_period $data_inputs
set spine_inputs [get_ports {spine_in_valid* spine_in_cond* spine_in_data*}]
set spine_outputs [get_ports {spine_out_valid spine_out_cond spine_out_data*}]
set other_inputs {}
foreach port $data_inputs {
  if {![string match spine_in_* [get_name $port]]} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![string match spine_out_* [get_name $port]]} {
    lappend other_outputs $port
  }
}
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 $other_outputs

# Spine hold, as in the functional mode
# Every spine_in bit comes from the top's centre register, which holds its
# old value for at least 60 ps after the mean arrival; the centre register's
# own hold is the top's.
set_input_delay {*}$outside -min 60 $spine_inputs
set_output_delay {*}$outside -min 0 $spine_outputs
