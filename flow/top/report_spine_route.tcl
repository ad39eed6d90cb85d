# Spine routed length against placement

# Each net of the spine (a repeater's output, or a tile or centre register
# pin into its first repeater) is measured twice: its placed estimate, the
# trunk's span along the row plus a straight stub to each pin off the trunk,
# and its global route, summed from the route guides. A net whose route is
# more than 10% longer than its estimate was detoured. Writes
# REPORTS_DIR/5_spine_route.rpt and exits with an error if any net was.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/5_spine_route.rpt
set limit 1.10

proc spine_route_pin {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the spine nets
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spine_in_* $name] && ![regexp {^u_tile\d_spine_out} $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getNet] getId] [$iterm getNet]
  }
}
if {[dict size $nets] < 2080} {
  utl::error FLW 801 "spine route: only [dict size $nets] spine nets found"
}

# Measure each net
set rows {}
set detoured 0
set detours {}
set unrouted 0
set layer_length [dict create]
dict for {id net} $nets {
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [spine_route_pin $iterm] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    }
    lappend pins [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq "" || [llength $pins] < 2} continue
  set xs {}
  foreach pin $pins {
    lappend xs [lindex $pin 0]
  }
  set estimate [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  foreach pin $pins {
    set estimate [expr {$estimate + abs([lindex $pin 1] - [lindex $driver 1])}]
  }

  # A guide spans whole cells of the routing grid, so a straight run of n
  # cells is n - 1 cells long and a guide of one cell is a via.
  set routed 0
  set guides [$net getGuides]
  if {![llength $guides]} {
    incr unrouted
    continue
  }
  foreach guide $guides {
    set box [$guide getBox]
    set long [expr {max([$box dx], [$box dy])}]
    set short [expr {min([$box dx], [$box dy])}]
    set routed [expr {$routed + $long - $short}]
    dict incr layer_length [[$guide getLayer] getName] [expr {$long - $short}]
  }
  set ratio [expr {$estimate > 0 ? double($routed) / $estimate : 1.0}]
  set slack_um [expr {double($routed - $estimate) / $dbu}]
  lappend rows [list $ratio [$net getName] [expr {double($estimate) / $dbu}] [expr {double($routed) / $dbu}]]
  if {$ratio > $limit && $slack_um > 5.0} {
    incr detoured
    lappend detours [list $slack_um [$net getName] [expr {double($estimate) / $dbu}] [expr {double($routed) / $dbu}] $ratio]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
set detours [lsort -real -decreasing -index 0 $detours]

# Write the report
set out [open $report_file w]
puts $out "Spine nets, global route against the placed estimate (trunk span plus pin stubs)"
puts $out [format "nets %d, unrouted %d, over %.0f%% and 5 um longer %d" [llength $rows] $unrouted [expr {($limit - 1) * 100}] $detoured]
puts $out [format "%-60s %10s %10s %7s" net "placed um" "routed um" ratio]
foreach row [lrange $rows 0 39] {
  lassign $row ratio name estimate routed
  puts $out [format "%-60s %10.1f %10.1f %7.3f" $name $estimate $routed $ratio]
}
puts $out ""
puts $out "Guide length by layer"
set total_length 0
dict for {layer length} $layer_length {
  incr total_length $length
}
set low_length 0
foreach layer [lsort [dict keys $layer_length]] {
  set length [dict get $layer_length $layer]
  puts $out [format "%-6s %12.1f um %6.1f%%" $layer [expr {double($length) / $dbu}] \
    [expr {100.0 * $length / max($total_length, 1)}]]
  if {$layer in {M1 M2 M3}} {
    incr low_length $length
  }
}
puts $out ""
puts $out "Detoured nets, longest detour first"
puts $out [format "%-60s %10s %10s %7s %20s" net "placed um" "routed um" ratio "driver at (um)"]
foreach row [lrange $detours 0 199] {
  lassign $row extra name estimate routed ratio
  set net [$block findNet $name]
  set where ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [spine_route_pin $iterm] x y
      set where [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts $out [format "%-60s %10.1f %10.1f %7.3f %20s" $name $estimate $routed $ratio $where]
}
close $out
utl::info FLW 802 [format "spine route: %d nets, %d unrouted, %d over %.0f%% of their placed length, worst ratio %.3f" \
  [llength $rows] $unrouted $detoured [expr {($limit - 1) * 100}] [lindex $rows 0 0]]
utl::info FLW 805 [format "spine route: %.1f%% of the guide length on M1 to M3" \
  [expr {100.0 * $low_length / max($total_length, 1)}]]
if {$unrouted || $detoured} {
  utl::error FLW 803 "spine route: $detoured detoured and $unrouted unrouted spine nets (see $report_file)"
}
