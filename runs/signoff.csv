name,figure,value
icx,bench_spill_stall_cost_cycles,103
icx,bench_spill_write_duty,0.492
icx,bench_stall_cost_cycles,1
icx,bench_window_end_ns,790.394
icx,bench_window_start_ns,627.594
icx,bench_words_per_cycle,8
icx,cell_area_um2,9494.03
icx,core_area_um2,220130
icx,die_area_um2,222565
icx,excepted_endpoints,0
icx,exceptions,4
icx,hold_slack_ns,-0.012044
icx,period_ns,0.8138
icx,power_mw,334.963
icx,setup_slack_ns,-0.017945
icx,synth_cells,11768
icx,timed_endpoints,58029
icx,wire_length_um,3.09917e+06
icx_tile,bench_spill_stall_cost_cycles,103
icx_tile,bench_spill_write_duty,0.492
icx_tile,bench_stall_cost_cycles,1
icx_tile,bench_window_end_ns,790.394
icx_tile,bench_window_start_ns,627.594
icx_tile,bench_words_per_cycle,8
icx_tile,cell_area_um2,3259.67
icx_tile,core_area_um2,4414.1
icx_tile,die_area_um2,4567.77
icx_tile,die_aspect,2
icx_tile,excepted_endpoints,0
icx_tile,exceptions,4
icx_tile,hold_slack_ns,0.002116
icx_tile,period_ns,0.8138
icx_tile,power_mw,14.322
icx_tile,setup_slack_ns,0.004566
icx_tile,synth_cells,12763
icx_tile,timed_endpoints,18123
icx_tile,wire_length_um,138959
