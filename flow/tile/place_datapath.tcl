# Datapath placement

# The port registers and the FIFO are placed by bit slice before global
# placement and held there while the placer spreads the rest of the logic
# around them. Each register goes to the free site nearest its target in
# the rows of its band, so the bands keep the order of the pins above them.
# ORFS sources this file inside a procedure, so the state that the
# procedures below share is declared global.
global rows blocked site_width row_order

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Read the rows, bottom up, with what already stands in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box dy]]
}
set rows [lsort -integer -index 0 $rows]
set row_count [llength $rows]
set row_height [lindex $rows 0 4]

proc datapath_block_existing {} {
  global blocked rows
  array unset blocked
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row $rows {
      set y [lindex $row 0]
      if {[$box yMin] < $y + [lindex $row 4] && [$box yMax] > $y} {
        lappend blocked($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach y [array names blocked] {
    set blocked($y) [lsort -integer -index 0 $blocked($y)]
  }
}

proc datapath_port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "port $name not found"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc datapath_port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the instances of a group: name pattern, then a script that gives the
# target x and y from the pattern's captures. Names are matched without the
# escapes that the netlist puts before brackets.
proc datapath_targets {pattern target} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set captures [regexp -inline -- $pattern $name]
    if {![llength $captures]} continue
    lassign [apply [list captures $target] [lrange $captures 1 end]] x y
    lappend found [list $inst $x $y]
  }
  return $found
}

# Legal left edge nearest want in one row, not left of floor, or -1
proc datapath_fit {y x_min x_max floor want width} {
  global blocked site_width
  set intervals [expr {[info exists blocked($y)] ? $blocked($y) : {}}]
  lappend intervals [list $x_max $x_max]
  set best -1
  set from [expr {max($x_min, $floor)}]
  foreach interval $intervals {
    lassign $interval busy_from busy_to
    if {$busy_to <= $from} continue
    set low [expr {$x_min + (($from - $x_min + $site_width - 1) / $site_width) * $site_width}]
    set high [expr {$busy_from - $width}]
    if {$high >= $low} {
      set snapped [expr {$x_min + (($want - $x_min) / $site_width) * $site_width}]
      set left [expr {min(max($snapped, $low), $x_min + (($high - $x_min) / $site_width) * $site_width)}]
      if {$left >= $low && ($best < 0 || abs($left - $want) < abs($best - $want))} {
        set best $left
      }
    }
    set from [expr {max($from, $busy_to)}]
  }
  return $best
}

# Rows of a band, nearest to a height first
proc datapath_row_order {first last y} {
  global rows row_order
  if {![info exists row_order($first,$last,$y)]} {
    set ranked {}
    for {set index $first} {$index <= $last} {incr index} {
      lappend ranked [list [expr {abs([lindex $rows $index 0] - $y)}] $index]
    }
    set row_order($first,$last,$y) [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
  }
  return $row_order($first,$last,$y)
}

# Place one group in rows first to last, leaving room beside each register
# so that its neighbours in the netlist fit in the band too
proc datapath_place {label targets first last fill} {
  global rows blocked site_width
  array set cursor {}
  set placed 0
  set displacement 0
  foreach item [lsort -real -index 1 $targets] {
    lassign $item inst x y
    set width [[$inst getMaster] getWidth]
    set want [expr {$x - $width / 2}]
    set best {}
    foreach index [datapath_row_order $first $last $y] {
      lassign [lindex $rows $index] row_y x_min x_max orient
      if {$best ne "" && abs($row_y - $y) >= [lindex $best 0]} break
      set floor [expr {[info exists cursor($index)] ? $cursor($index) : $x_min}]
      set left [datapath_fit $row_y $x_min $x_max $floor $want $width]
      if {$left < 0} continue
      set cost [expr {$::datapath_x_weight * abs($left - $want) + abs($row_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $left $row_y $orient]
      }
    }
    if {$best eq ""} {
      return 0
    }
    lassign $best cost index left row_y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    set gap [expr {int($width * (1.0 / $fill - 1) / $site_width) * $site_width}]
    set cursor($index) [expr {$left + $width + $gap}]
    lappend blocked($row_y) [list $left [expr {$left + $width}]]
    set blocked($row_y) [lsort -integer -index 0 $blocked($row_y)]
    incr placed
    set displacement [expr {$displacement + abs($left - $want) + abs($row_y - $y)}]
  }
  utl::info FLW 922 [format "%s: %d registers in rows %d to %d, mean distance to target %.2f um" \
    $label $placed $first $last [expr {$placed ? [ord::dbu_to_microns $displacement] / $placed : 0}]]
  return 1
}

# Place a group in a band of rows that grows away from its edge until the
# group fits. The wave of registers that runs ahead of its targets in the
# rows nearest the pins leaves gaps, so the band needs more rows than the
# area alone.
proc datapath_band {label targets first last fill grow} {
  global blocked rows
  if {![llength $targets]} {
    utl::error FLW 923 "$label: no instance matches its name pattern"
  }
  set saved [array get blocked]
  for {set attempt 0} {$attempt < 12} {incr attempt} {
    if {[datapath_place $label $targets $first $last $fill]} {
      return [list $first $last]
    }
    array unset blocked
    array set blocked $saved
    set extra [expr {max(1, ($last - $first + 1) / 8)}]
    switch $grow {
      down { set first [expr {max(0, $first - $extra)}] }
      up { set last [expr {min([llength $rows] - 1, $last + $extra)}] }
      both {
        set first [expr {max(0, $first - $extra / 2 - 1)}]
        set last [expr {min([llength $rows] - 1, $last + $extra / 2 + 1)}]
      }
    }
  }
  utl::error FLW 921 "$label: no room in rows $first to $last"
}

# Rows needed for a group at a fill, with a tenth spare for the taps and
# for the rows that fill early
proc datapath_rows {targets fill} {
  global rows
  set total 0
  foreach item $targets {
    incr total [[[lindex $item 0] getMaster] getWidth]
  }
  set length [expr {[lindex $rows 0 2] - [lindex $rows 0 1]}]
  return [expr {int(ceil(double($total) / ($length * $fill * 0.9))) + 1}]
}

datapath_block_existing
set top [expr {$row_count - 1}]
set ::datapath_top_y [lindex $rows end 0]
set ::datapath_bottom_y [lindex $rows 0 0]
set ::datapath_middle_y [expr {($::datapath_top_y + $::datapath_bottom_y) / 2}]
set ::datapath_word_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {spine_out_data\[*}]]
# Fill of the register bands. The spine band is denser, because little
# besides the port buffers sits between its registers and the pins.
set north_fill 0.7
set row_fill 0.6

# Weigh sideways distance above depth, so that the registers stack under
# their pins rather than run ahead of them along the rows
set ::datapath_x_weight 4

# Place the root clock gate and the control registers by the clock pin,
# the gate and its enable register first
set ::datapath_clock_y [datapath_port_y clk]
set clock_row [expr {int(($::datapath_clock_y - [lindex $rows 0 0]) / $row_height)}]
set first [expr {max(0, $clock_row - 15)}]
set last [expr {min($top, $clock_row + 15)}]
set root [datapath_targets {^u_ctrl\.(u_root_gate\.|root_enable_q)} {list 0 $::datapath_clock_y}]
datapath_band "root clock gate" $root $first $last 0.6 both
set control {}
foreach item [datapath_targets {^u_ctrl\.} {list 0 $::datapath_clock_y}] {
  set inst [lindex $item 0]
  if {[$inst isPlaced] || ![[$inst getMaster] isSequential]} continue
  lappend control $item
}
datapath_band "control registers" $control $first $last 0.6 both

# Place spine capture and the send register under the north pins
set capture [datapath_targets {^u_capture\.slice\[(\d+)\]\.slice_data\[(\d+)\]} {
  lassign $captures source bit
  list [datapath_port_x "spine_in_data\[[expr {$source * $::datapath_word_bits + $bit}]\]"] $::datapath_top_y
}]
set send [datapath_targets {^u_send\.spine_out_data\[(\d+)\]} {
  list [datapath_port_x "spine_out_data\[[lindex $captures 0]\]"] $::datapath_top_y
}]
set north [concat $capture $send]
set north_rows [datapath_rows $north $north_fill]
lassign [datapath_band "spine capture and send" $north \
  [expr {$top - $north_rows + 1}] $top $north_fill down] north_first

# Place the receive register below them, over its slice
set ::datapath_receive_y [lindex $rows [expr {$north_first - 1}] 0]
set receive [datapath_targets {^u_select\.recv_data\[(\d+)\]} {
  list [datapath_port_x "spine_out_data\[[lindex $captures 0]\]"] $::datapath_receive_y
}]
set receive_rows [datapath_rows $receive $row_fill]
datapath_band "receive register" $receive \
  [expr {$north_first - $receive_rows}] [expr {$north_first - 1}] $row_fill down

# Place the receive port register over the south pins
set port [datapath_targets {^u_recv\.clu_recv_data\[(\d+)\]} {
  list [datapath_port_x "clu_recv_data\[[lindex $captures 0]\]"] $::datapath_bottom_y
}]
set port_rows [datapath_rows $port $row_fill]
datapath_band "receive port register" $port 0 [expr {$port_rows - 1}] $row_fill up

# Place the FIFO entries in the middle, each bit over its slice
set fifo [datapath_targets {^u_recv\.u_fifo\.entry\[(\d+)\]\.fifo_data\[(\d+)\]} {
  list [datapath_port_x "clu_recv_data\[[lindex $captures 1]\]"] $::datapath_middle_y
}]
set fifo_rows [datapath_rows $fifo $row_fill]
set middle_row [expr {$row_count / 2}]
datapath_band "receive FIFO" $fifo \
  [expr {$middle_row - $fifo_rows / 2}] [expr {$middle_row + $fifo_rows / 2}] $row_fill both
