# Timing report for one corner

source [file join [file dirname [info script]] timing_session.tcl]

# Summarize
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
