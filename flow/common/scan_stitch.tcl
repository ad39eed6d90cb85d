# Scan chain stitching by location

# SCAN_CHAINS lists, for each clock port, the scan port bits of its chains
# (for example "clk:0,1,2,3" or "clk:32,33,34 aclk:35"). The flops of one
# clock are cut into equal runs along the axis that their scan pins spread
# on, and each run is walked in an even number of lanes so that it starts and
# ends on the side of its pins. SCAN_AVOID_TAIL lists name patterns of
# synchronizer first stages, which must not end a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc scan_clock_root {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [scan_clock_root [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [scan_clock_root [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

proc scan_port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 931 "scan port [$bterm getName] is not placed"
}

proc scan_inside {block x y} {
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {int(min(max($x, [$core xMin] + $margin), [$core xMax] - $margin))}]
  set y [expr {int(min(max($y, [$core yMin] + $margin), [$core yMax] - $margin))}]
  return [list $x $y]
}

proc scan_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 932 "cannot create net $name"
  }
  return $net
}

# Remove the tie cell, and a port buffer behind it, that held a scan output low
proc scan_remove_tie {net bit} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input_net ne "NULL"} {
        scan_remove_tie $input_net $bit
      }
    } else {
      utl::error FLW 935 "scan_out\[$bit\] has a driver other than a tie cell: [$inst getName]"
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Sort the scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet] 0]
  if {$root eq ""} {
    utl::error FLW 933 "[$inst getName] has no clock port behind it"
  }
  set location [$inst getLocation]
  dict lappend flops_by_clock $root [list $inst [lindex $location 0] [lindex $location 1]]
}

set avoid_tail [expr {[info exists ::env(SCAN_AVOID_TAIL)] ? $::env(SCAN_AVOID_TAIL) : {}}]
set chained 0
foreach group $::env(SCAN_CHAINS) {
  lassign [split $group :] clock bits
  set bits [split $bits ,]
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 934 "no scan flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock
  set chain_count [llength $bits]

  # Choose the axis along which the scan pins spread
  set pin_xs {}
  set pin_ys {}
  foreach bit $bits {
    lassign [scan_port_location [$block findBTerm "scan_in\[$bit\]"]] x y
    lappend pin_xs $x
    lappend pin_ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$pin_xs] - [tcl::mathfunc::min {*}$pin_xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$pin_ys] - [tcl::mathfunc::min {*}$pin_ys]}]
  set dbu [$block getDbUnitsPerMicron]
  if {$spread_x < 2 * $dbu && $spread_y < 2 * $dbu} {
    set xs {}
    set ys {}
    foreach flop $flops {
      lappend xs [lindex $flop 1]
      lappend ys [lindex $flop 2]
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  if {$spread_x >= $spread_y} {
    set cut_index 1
    set lane_index 2
  } else {
    set cut_index 2
    set lane_index 1
  }

  # Pair the runs with the pins in the same order
  set pin_order [lsort -integer -indices [expr {$cut_index == 1 ? $pin_xs : $pin_ys}]]
  set flops [lsort -integer -index $cut_index $flops]
  set total [llength $flops]
  for {set run 0} {$run < $chain_count} {incr run} {
    set first [expr {$run * $total / $chain_count}]
    set last [expr {($run + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set bit [lindex $bits [lindex $pin_order $run]]

    # Walk the run in lanes of about 3 um, alternating direction
    set lows {}
    foreach flop $members {
      lappend lows [lindex $flop $lane_index]
    }
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$lows]
    set lane_count [expr {max(2, 2 * int(($high - $low) / (6.0 * $dbu)))}]
    set lane_width [expr {($high - $low + 1.0) / $lane_count}]
    set lanes [dict create]
    foreach flop $members {
      set lane [expr {int(([lindex $flop $lane_index] - $low) / $lane_width)}]
      dict lappend lanes $lane $flop
    }
    # Lanes turn at the far end, so both chain ends lie on the pins' side
    set bterm_in [$block findBTerm "scan_in\[$bit\]"]
    lassign [scan_port_location $bterm_in] pin_x pin_y
    set pin_cut [expr {$cut_index == 1 ? $pin_x : $pin_y}]
    set run_low [lindex $members 0 $cut_index]
    set run_high [lindex $members end $cut_index]
    set from_high [expr {$pin_cut > ($run_low + $run_high) / 2}]
    set filled {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
      if {[dict exists $lanes $lane]} {
        lappend filled [dict get $lanes $lane]
      }
    }
    if {[llength $filled] % 2} {
      set filled [lreplace $filled end-1 end [concat [lindex $filled end-1] [lindex $filled end]]]
    }
    set order {}
    set lane_number 0
    foreach members_of_lane $filled {
      set sorted [lsort -integer -index $cut_index $members_of_lane]
      if {($lane_number % 2) != $from_high} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}$sorted
      incr lane_number
    }

    # Start at the end nearer the scan input
    set bterm_out [$block findBTerm "scan_out\[$bit\]"]
    set head [lindex $order 0]
    set tail [lindex $order end]
    set head_distance [expr {abs([lindex $head 1] - $pin_x) + abs([lindex $head 2] - $pin_y)}]
    set tail_distance [expr {abs([lindex $tail 1] - $pin_x) + abs([lindex $tail 2] - $pin_y)}]
    if {$tail_distance < $head_distance} {
      set order [lreverse $order]
    }

    # Keep a synchronizer's first stage off the tail
    set chain {}
    foreach flop $order {
      lappend chain [lindex $flop 0]
    }
    for {set position [expr {[llength $chain] - 1}]} {$position > 0} {incr position -1} {
      set name [[lindex $chain $position] getName]
      set avoid 0
      foreach pattern $avoid_tail {
        if {[string match $pattern $name]} {
          set avoid 1
        }
      }
      if {!$avoid} {
        break
      }
    }
    if {$position != [llength $chain] - 1} {
      set keep [lindex $chain $position]
      set chain [lreplace $chain $position $position]
      lappend chain $keep
    }

    # Buffer the scan input into the first flop
    set input_net [$bterm_in getNet]
    if {$input_net eq "NULL"} {
      set input_net [scan_new_net $block "scan_in\[$bit\]"]
      $bterm_in connect $input_net
    }
    foreach iterm [$input_net getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[[$inst getMaster] getType] eq "CORE" && $output ne "NULL" && [$output getNet] ne "NULL" &&
          [llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0} {
        set dead_net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $dead_net
      }
    }
    set head_net [scan_new_net $block "scan_chain${bit}_head"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_chain${bit}_in_buffer"]
    $buffer setLocation {*}[scan_inside $block $pin_x $pin_y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $head_net

    # Link each flop's scan input to the output before it
    set previous $head_net
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Drive the scan output from the last flop through a buffer
    set old_net [$bterm_out getNet]
    if {$old_net ne "NULL"} {
      $bterm_out disconnect
      scan_remove_tie $old_net $bit
    }
    set output_net [scan_new_net $block "scan_out\[$bit\]"]
    $bterm_out connect $output_net
    lassign [scan_port_location $bterm_out] out_x out_y
    set buffer [odb::dbInst_create $block $buffer_master "scan_chain${bit}_out_buffer"]
    $buffer setLocation {*}[scan_inside $block $out_x $out_y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net

    set chained [expr {$chained + [llength $chain]}]
    utl::info FLW 936 "scan chain $bit on $clock: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}

# Every scan flop must be on a chain
dict for {clock flops} $flops_by_clock {
  utl::error FLW 937 "[llength $flops] scan flops on clock $clock have no chain"
}
utl::info FLW 938 "Scan stitch: $chained flops on chains"
global_connect
