# Spine and placed timing report

package require json

# The top's share of the spine cycle
# The tile budgets leave this much between the tile 0 spine_out pin and the
# tile 7 spine_in pin, after uncertainty and both tiles' shares, with OCV.
set spine_budget 560.0
set report_file $::env(REPORTS_DIR)/3_spine.rpt
set json_file $::env(OBJECTS_DIR)/spine_path.json

# Measure every bit from tile 0 to tile 7 at the slow corner
proc spine_measure {json_file} {
  set results {}
  foreach pin [get_pins u_tile0/spine_out*] {
    report_checks -through $pin -to [get_pins u_tile7/spine_in*] -scenes slow \
      -format json > $json_file
    set channel [open $json_file]
    set checks [dict get [json::json2dict [read $channel]] checks]
    close $channel
    if {![llength $checks]} {
      utl::error FLW 301 "no timed path from [get_full_name $pin] to tile 7"
    }
    set check [lindex $checks 0]
    set points [dict get $check source_path]
    set launch [dict get [lindex $points 0] arrival]
    set capture [dict get [lindex $points end] arrival]
    set stages [expr {[llength $points] / 2 - 1}]
    lappend results [list [expr {($capture - $launch) * 1e12}] [expr {[dict get $check slack] * 1e12}] \
      [get_full_name $pin] [dict get [lindex $points end] pin] $stages]
  }
  return [lsort -real -decreasing -index 0 $results]
}

estimate_parasitics -placement
set results [spine_measure $json_file]
lassign [lindex $results 0] worst_wire worst_slack worst_from worst_to worst_stages
set median_wire [lindex $results [expr {[llength $results] / 2}] 0]
set slacks [lsort -real -index 1 $results]
set least_slack [lindex $slacks 0 1]

# Measure again with the wire of each trunk layer
# The placement estimate uses the platform's mean signal wire, which is
# slower than either trunk layer, so both layers are reported as well.
array set layer_wire {}
foreach layer {M4 M6} {
  set_wire_rc -signal -layer $layer
  estimate_parasitics -placement
  set layer_results [spine_measure $json_file]
  set layer_wire($layer) [list [lindex $layer_results 0 0] \
    [lindex $layer_results [expr {[llength $layer_results] / 2}] 0]]
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Write the report
set out [open $report_file w]
puts $out "Spine, tile 0 to tile 7, slow corner, placed with estimated wires"
puts $out [format "bits measured        %d" [llength $results]]
puts $out [format "worst wire delay     %.1f ps (%s to %s, %d repeaters)" $worst_wire $worst_from $worst_to $worst_stages]
puts $out [format "median wire delay    %.1f ps" $median_wire]
puts $out [format "budget               %.1f ps, margin %.1f ps" $spine_budget [expr {$spine_budget - $worst_wire}]]
foreach layer {M4 M6} {
  puts $out [format "on %s only          worst %.1f ps, median %.1f ps" $layer {*}$layer_wire($layer)]
}
puts $out [format "least path slack     %.1f ps (tile 0 launch to tile 7 capture, from the abstract)" $least_slack]
puts $out ""
close $out
report_checks -through [get_pins u_tile0/spine_out*] -to [get_pins u_tile7/spine_in*] -scenes slow \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report_file
report_checks -through [get_pins u_tile*/spine_out*] -to [get_pins u_tile*/spine_in*] -scenes slow \
  -format end -group_path_count 10 >> $report_file

# Placed timing at the slow corner
set out [open $report_file a]
puts $out "\nPlaced timing, every endpoint"
close $out
report_checks -scenes slow -path_delay max -format end -group_path_count 20 >> $report_file
report_worst_slack -max >> $report_file
report_tns -max >> $report_file

utl::info FLW 302 [format "spine tile 0 to 7: worst wire %.1f ps against %.1f ps, least slack %.1f ps" \
  $worst_wire $spine_budget $least_slack]
