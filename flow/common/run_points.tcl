# Repeater points along a run

# Points at most one step apart along a path from (x0, y0) to (x1, y1),
# horizontal first, then vertical; the last is the path's end.
proc run_points {x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {double($length) * $i / $count}]
    if {$along <= abs($x1 - $x0)} {
      lappend points [list [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}] $y0]
    } else {
      lappend points [list $x1 [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]]
    }
  }
  return $points
}
