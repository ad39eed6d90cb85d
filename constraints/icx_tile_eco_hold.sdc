# Exchange tile, hold budget of the control inputs for the ECO

source /opt/signoff/sdc.tcl

# Cluster and SRF control inputs
# The top cannot add hold delay at these pins, because it would also delay
# the gate enables behind them. The tile ECO reads this file on top of
# icx_tile_func.sdc and places the delay in front of the hold registers
# instead. The maximum delays of the func SDC stand.
set outside [at_mean_arrival clk]

# Receive ready
# The top's hold repair stops about 31 ps short at this pin. At -50 ps three
# of the receive registers behind it would fall under the ECO's setup margin.
set_input_delay {*}$outside -min -40 [get_ports clu_recv_ready]

# Send and SRF write valids
# Their hold registers keep 40 ps or more of setup at SS under the full budget.
set_input_delay {*}$outside -min -50 [get_ports {clu_send_valid clu_send_cond srf_wr_in_valid}]

# SRF read valid
# The only hold register, u_srf_rd.out_valid, has about 40 ps of setup at SS
# in the ECO session, which covers the delay for -25 ps but not much more.
set_input_delay {*}$outside -min -25 [get_ports srf_rd_in_valid]
