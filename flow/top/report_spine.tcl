# Spine and placed timing report

package require json

# The top's shares of the two spine cycles
# Outbound: a tile's spine_out pin to the centre register, inside the tile's
# 600 ps output delay. Inbound: the centre register to every spine_in pin,
# inside the tile's 640 ps input delay. Both are measured as path slack
# from the tile views, so the tile shares and OCV are counted.
set report_file $::env(REPORTS_DIR)/3_spine.rpt
set json_file $::env(OBJECTS_DIR)/spine_path.json

# Worst path through each tile's pins: {wire ps, slack ps, from, to, stages}
proc spine_measure {json_file direction} {
  set results {}
  foreach index {0 1 2 3 4 5 6 7} {
    set pins [get_pins u_tile$index/spine_${direction}*]
    report_checks -through $pins -scenes slow -format json > $json_file
    set channel [open $json_file]
    set checks [dict get [json::json2dict [read $channel]] checks]
    close $channel
    if {![llength $checks]} {
      utl::error FLW 301 "no timed path through u_tile$index spine_$direction"
    }
    set check [lindex $checks 0]
    set points [dict get $check source_path]
    set first 0
    if {$direction eq "out"} {
      # from the tile pin
      for {set i 0} {$i < [llength $points]} {incr i} {
        if {[string match u_tile$index/spine_out* [dict get [lindex $points $i] pin]]} {
          set first $i
        }
      }
    }
    set launch [dict get [lindex $points $first] arrival]
    set capture [dict get [lindex $points end] arrival]
    set stages [expr {([llength $points] - $first) / 2 - 1}]
    lappend results [list [expr {($capture - $launch) * 1e12}] [expr {[dict get $check slack] * 1e12}] \
      [dict get [lindex $points $first] pin] [dict get [lindex $points end] pin] $stages]
  }
  return [lsort -real -index 1 $results]
}

estimate_parasitics -placement
set out_results [spine_measure $json_file out]
set in_results [spine_measure $json_file in]

# Write the report
set out [open $report_file w]
puts $out "Spine, slow corner, placed with estimated wires; worst path through each tile's pins"
foreach label {outbound inbound} results [list $out_results $in_results] {
  puts $out "\n$label (wire from the tile pin or the centre clock pin, slack from the tile views)"
  foreach result $results {
    lassign $result wire slack from to stages
    puts $out [format "  %8.1f ps wire  %8.1f ps slack  %2d stages  %s -> %s" $wire $slack $stages $from $to]
  }
}
puts $out ""
close $out
report_checks -through [get_pins u_tile*/spine_out*] -scenes slow \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report_file
report_checks -through [get_pins u_tile*/spine_in*] -scenes slow \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report_file

# Placed timing at the slow corner
set out [open $report_file a]
puts $out "\nPlaced timing, every endpoint"
close $out
report_checks -scenes slow -path_delay max -format end -group_path_count 20 >> $report_file
report_worst_slack -max >> $report_file
report_tns -max >> $report_file

utl::info FLW 302 [format "spine: outbound least slack %.1f ps, inbound least slack %.1f ps" \
  [lindex $out_results 0 1] [lindex $in_results 0 1]]
