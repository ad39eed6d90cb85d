# Exchange unit, functional mode

source /opt/signoff/sdc.tcl

# Core clock
set core_period 813.8
create_clock -name clk -period $core_period [get_ports clk]

# Register port clock
# aclk is clk divided by two outside the unit, and its rising edges coincide
# with every other rising edge of clk. It is declared as a second clock of the
# same origin, so every path between the two is timed as synchronous.
set axi_period [expr {2 * $core_period}]
create_clock -name aclk -period $axi_period -waveform [list 0 $core_period] [get_ports aclk]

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
# Scan shift and test mode are off in functional use. The flow's own
# constraints leave both free, so that the shift paths are repaired too.
if {![info exists ::icx_scan_free] || !$::icx_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {s_axi_* irq} -filter "direction == output"]

set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]
set core_half [expr {$core_period / 2}]
set axi_half [expr {$axi_period / 2}]

# Cluster ports
set cluster_inputs [get_ports {clu_*} -filter "direction == input"]
set cluster_outputs [get_ports {clu_*} -filter "direction == output"]
set_input_delay {*}$core_clock -max 330 $cluster_inputs
set_input_delay {*}$core_clock -min 0 $cluster_inputs
set_output_delay {*}$core_clock -max 330 $cluster_outputs
set_output_delay {*}$core_clock -min 0 $cluster_outputs

# SRF lanes
set srf_inputs [get_ports {srf_*} -filter "direction == input"]
set srf_outputs [get_ports {srf_*} -filter "direction == output"]
set_input_delay {*}$core_clock -max 370 $srf_inputs
set_input_delay {*}$core_clock -min 0 $srf_inputs
set_output_delay {*}$core_clock -max 370 $srf_outputs
set_output_delay {*}$core_clock -min 0 $srf_outputs

# Register port
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$axi_clock -max 810 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 810 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Resets
set_input_delay {*}$core_clock -max $core_half [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max $axi_half [get_ports aresetn]
set_input_delay {*}$axi_clock -min 0 [get_ports aresetn]

# Scan ports
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_clock -max $core_half $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $core_half [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
