# Exchange tile, functional mode

source /opt/signoff/sdc.tcl

# Core clock
set period 813.8
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift is off in this mode. The flow leaves both free so that the scan
# enable tree and the shift paths are repaired along with the functional ones.
if {![info exists ::icx_tile_scan_free] || !$::icx_tile_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Boundary
set data_inputs [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# The timing views are written without a driver on the clock port, because
# the top's own tree drives it.
if {![info exists ::icx_tile_abstract] || !$::icx_tile_abstract} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

set outside [at_mean_arrival clk]
set half_period [expr {$period / 2}]

# Spine
# The spine takes two cycles: send register to the top's centre register,
# and centre register to the capture registers.
set_input_delay {*}$outside -max 640 [get_ports {spine_in_valid* spine_in_cond* spine_in_data*}]
# Every spine_in bit comes from the centre register, which the top holds for
# at least 60 ps after the mean arrival at each tile pin.
set_input_delay {*}$outside -min 60 [get_ports {spine_in_valid* spine_in_cond* spine_in_data*}]
set_output_delay {*}$outside -max 600 [get_ports {spine_out_valid spine_out_cond spine_out_data*}]
# The centre register's hold is met by the top's wire to it.
set_output_delay {*}$outside -min 0 [get_ports {spine_out_valid spine_out_cond spine_out_data*}]

# Cluster send and receive
set_input_delay {*}$outside -max 400 [get_ports {clu_send_valid clu_send_cond clu_send_data* clu_recv_ready}]
set_input_delay {*}$outside -min 0 [get_ports {clu_send_valid clu_send_cond clu_send_data* clu_recv_ready}]
set_output_delay {*}$outside -max 400 [get_ports {clu_send_ready clu_recv_valid clu_recv_data*}]
set_output_delay {*}$outside -min 0 [get_ports {clu_send_ready clu_recv_valid clu_recv_data*}]

# SRF lane, north side
set_input_delay {*}$outside -max 520 [get_ports {srf_rd_in_valid srf_rd_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {srf_rd_in_valid srf_rd_in_data*}]
set_output_delay {*}$outside -max 520 [get_ports {srf_wr_out_valid srf_wr_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {srf_wr_out_valid srf_wr_out_data*}]

# SRF lane, south side
set_input_delay {*}$outside -max 440 [get_ports {srf_wr_in_valid srf_wr_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {srf_wr_in_valid srf_wr_in_data*}]
set_output_delay {*}$outside -max 440 [get_ports {srf_rd_out_valid srf_rd_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {srf_rd_out_valid srf_rd_out_data*}]

# Spill port
set_input_delay {*}$outside -max $half_period [get_ports {spill_rsp_valid spill_rsp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {spill_rsp_valid spill_rsp_data*}]
set_output_delay {*}$outside -max $half_period [get_ports {spill_req_valid spill_req_write spill_req_addr* spill_req_data*}]
set_output_delay {*}$outside -min 0 [get_ports {spill_req_valid spill_req_write spill_req_addr* spill_req_data*}]

# Control port, reset and tile index
set control_inputs [get_ports {ctl_* tile_id* rst_n} -filter "direction == input"]
set control_outputs [get_ports {ctl_*} -filter "direction == output"]
set_input_delay {*}$outside -max $half_period $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $half_period $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Scan ports
set_input_delay {*}$outside -max $half_period [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
