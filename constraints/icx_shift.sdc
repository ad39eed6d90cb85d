# Exchange unit, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives clk and aclk at the same 100 MHz with aligned edges, so
# the two are timed as synchronous clocks of one origin.
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

set_clock_uncertainty -setup 24 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% in place of 5%.
foreach sram {fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Test controls
# Shift mode holds scan enable and test mode high, so every scan flop takes
# its scan input and every clock gate is open. The constant goes on the scan
# flops' SE pins and not on the port, because a constant 1 on a clock gate's
# test enable disables the gate's clock arc in the timer and leaves every
# register behind the gate without a clock. The port's paths into the gates'
# test enables are timed at the shift clock instead. The tile views have no
# check at their scan_en pin, so the tiles' own budget for it is not held
# here.
# A netlist from before scan insertion has no SE pin to hold.
set scan_flop_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables] > 0} {
  set_case_analysis 1 $scan_flop_enables
}
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]
set half_period [expr {$shift_period / 2}]

# Ports on the core clock
set core_inputs [get_ports {clu_* srf_* rst_n scan_*} -filter "direction == input"]
set core_outputs [get_ports {clu_* srf_* scan_*} -filter "direction == output"]
set_input_delay {*}$core_clock -max $half_period $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $half_period $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports on the register port clock
set axi_inputs [get_ports {s_axi_* aresetn} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$axi_clock -max $half_period $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max $half_period $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
