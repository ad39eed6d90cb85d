# Reset distribution

# The reset entry register and the sequencer's reset register stand on the
# tiles' north edge at the centre (post_global_place.tcl). Each drives loads
# in every tile's channel (the tile rst_n pins, the collection and hold
# reset registers) and in the sequencer at the centre of the SRAM band, in
# one cycle. Design repair built their fanout trees from the whole load
# set: both nets first ran up to the sequencer and back (about 300 um), then
# along the die's south edge in stages of about 55 um, twelve buffers and
# 800 ps to the west end channel.
#
# Each net is rebuilt here from the floorplan, as the clock trunk is: a
# repeater in every channel that has loads, one tile pitch apart, from the
# register's own channel out to both ends; a tap in each channel for its
# loads; and a run of repeaters from the channel up to each group of loads
# in the SRAM band. Buffers and inverters that synthesis or placement put
# on the net are taken out first, and the tap of a load that took the
# inverted reset is an inverter. The repeaters and the nets that they drive
# are do-not-touch: design repair splits every wire over 100 um, and each
# pitch of 107.6 um then took two buffers and about 100 ps where one
# repeater takes about 50. The taps are free for repair, and the nets
# behind them for hold repair. Timing repair clones no gates
# (SKIP_GATE_CLONING), because a clone of a tap would join the
# do-not-touch net ahead of it (ODB-0373).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {var cell} {trunk BUFx12f_ASAP7_75t_L buffer BUFx4_ASAP7_75t_L \
                    inverter INVx4_ASAP7_75t_L strong_inverter INVx8_ASAP7_75t_L} {
  set ::reset_master($var) [[ord::get_db] findMaster $cell]
  if {$::reset_master($var) eq "NULL"} {
    utl::error FLW 901 "reset tree: cell $cell not found"
  }
}
set ::reset_count 0

# Channel columns: west of each tile, and east of the last
array set reset_tile_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icx_tile"} continue
  if {![regexp {u_tile(\d+)$} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  set reset_tile_left($index) [$box xMin]
  set reset_tile_right($index) [$box xMax]
  set reset_tile_bottom [$box yMin]
  set reset_tile_top [$box yMax]
}
if {[array size reset_tile_left] != 8} {
  utl::error FLW 902 "reset tree: expected 8 tiles, found [array size reset_tile_left]"
}
set reset_channel [expr {$reset_tile_left(1) - $reset_tile_right(0)}]
for {set index 0} {$index < 8} {incr index} {
  set ::reset_column_x($index) [expr {$reset_tile_left($index) - $reset_channel / 2}]
}
set ::reset_column_x(8) [expr {$reset_tile_right(7) + $reset_channel / 2}]
# Channel repeaters stand below the tile pins at mid-height; loads more
# than 40 um above the tiles belong to the SRAM band.
set ::reset_trunk_y [expr {($reset_tile_bottom + $reset_tile_top) / 2 - 4 * $dbu}]
set ::reset_band_y [expr {$reset_tile_top + 40 * $dbu}]
set ::reset_step [expr {108 * $dbu}]

proc reset_site_x {x} {
  set width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  return [expr {(int($x) / $width) * $width}]
}

proc reset_cell {kind name input x y {keep 0}} {
  set block [ord::get_db_block]
  set master $::reset_master($kind)
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_y]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [reset_site_x [expr {$x - [$master getWidth] / 2}]] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  if {$keep} {
    lappend ::reset_keep $inst $output
  }
  incr ::reset_count
  return $output
}

# A run of trunk repeaters, one at each step
source $::env(COMMON_FLOW_DIR)/run_points.tcl
proc reset_run {name net x0 y0 x1 y1} {
  set i 0
  foreach point [run_points $x0 $y0 $x1 $y1 $::reset_step] {
    incr i
    set net [reset_cell trunk ${name}_run$i $net {*}$point 1]
  }
  return $net
}

# Walk a net through buffers and inverters to its loads
# Returns {iterm polarity} pairs; polarity 1 is a load behind an odd number
# of inverters. The cells passed are listed for removal.
proc reset_leaves {net polarity} {
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 903 "reset tree: net [$net getName] reaches a port"
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      set inverts [regexp {^(INV|CKINV)} [$master getName]]
      set out ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set out [$candidate getNet]
        }
      }
      lappend ::reset_removed $inst
      if {$out ne ""} {
        lappend ::reset_dead_nets $out
        set leaves [concat $leaves [reset_leaves $out [expr {$polarity ^ $inverts}]]]
      }
    } else {
      lappend leaves [list $iterm $polarity]
    }
  }
  return $leaves
}

proc reset_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_column {x} {
  set best 0
  for {set column 1} {$column <= 8} {incr column} {
    if {abs($x - $::reset_column_x($column)) < abs($x - $::reset_column_x($best))} {
      set best $column
    }
  }
  return $best
}

# Rebuild one register's output net
proc reset_tree {register_pattern label} {
  set block [ord::get_db_block]
  set found [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] $register_pattern]
  if {[llength $found] != 1} {
    utl::error FLW 904 "reset tree: expected one register $register_pattern, found [llength $found]"
  }
  set register [$block findInst [lindex $found 0]]
  set root ""
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set root [$iterm getNet]
    }
  }
  if {$root eq ""} {
    utl::error FLW 905 "reset tree: register [$register getName] drives nothing"
  }
  set ::reset_removed {}
  set ::reset_dead_nets {}
  set ::reset_keep {}
  set leaves [reset_leaves $root 0]
  foreach pair $leaves {
    [lindex $pair 0] disconnect
  }
  foreach inst $::reset_removed {
    odb::dbInst_destroy $inst
  }
  foreach net $::reset_dead_nets {
    odb::dbNet_destroy $net
  }

  # Sort the loads by channel column, band and polarity
  set groups [dict create]
  foreach pair $leaves {
    lassign $pair iterm polarity
    lassign [reset_xy $iterm] x y
    set band [expr {$y > $::reset_band_y ? "band" : "row"}]
    dict lappend groups [list [reset_column $x] $band $polarity] $iterm
  }
  set box [$register getBBox]
  set register_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set register_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set home [reset_column $register_x]
  set columns [lsort -integer -unique [lmap key [dict keys $groups] {lindex $key 0}]]
  set west [tcl::mathfunc::min $home {*}$columns]
  set east [tcl::mathfunc::max $home {*}$columns]

  # Drive the tree from a repeater beside the register
  # The register's own output drove the home channel's repeater and the run
  # up to the band over about 120 um: 232 ps of slew and 163 ps at SS.
  set root_net [reset_cell trunk ${label}_root $root $register_x $register_y 1]

  # Channel repeaters from the home channel out to both ends
  set channel_net($home) [reset_cell trunk ${label}_channel$home $root_net \
    $::reset_column_x($home) $::reset_trunk_y 1]
  for {set column [expr {$home - 1}]} {$column >= $west} {incr column -1} {
    set channel_net($column) [reset_cell trunk ${label}_channel$column $channel_net([expr {$column + 1}]) \
      $::reset_column_x($column) $::reset_trunk_y 1]
  }
  for {set column [expr {$home + 1}]} {$column <= $east} {incr column} {
    set channel_net($column) [reset_cell trunk ${label}_channel$column $channel_net([expr {$column - 1}]) \
      $::reset_column_x($column) $::reset_trunk_y 1]
  }

  # A tap for each group at its centre; band groups get a run up to it,
  # from the register itself in its own column
  set taps 0
  dict for {key iterms} $groups {
    lassign $key column band polarity
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [reset_xy $iterm] load_x load_y
      set x [expr {$x + double($load_x) / [llength $iterms]}]
      set y [expr {$y + double($load_y) / [llength $iterms]}]
    }
    set source $channel_net($column)
    if {$band eq "band"} {
      # One run a column, to the centre of its first group
      if {![info exists band_net($column)]} {
        set from_x $::reset_column_x($column)
        set from_y $::reset_trunk_y
        if {$column == $home} {
          set source $root_net
          set from_x $register_x
          set from_y $register_y
        }
        set band_net($column) [reset_run ${label}_up$column $source $from_x $from_y $x $y]
      }
      set source $band_net($column)
    }
    if {$polarity} {
      set kind [expr {[llength $iterms] > 8 ? "strong_inverter" : "inverter"}]
    } else {
      set kind [expr {[llength $iterms] > 8 ? "trunk" : "buffer"}]
    }
    set net [reset_cell $kind ${label}_tap${column}_${band}_$polarity $source $x $y]
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr taps
  }

  # Keep the repeaters and their nets from repair, once all is connected
  foreach object [concat $::reset_keep [list $root]] {
    $object setDoNotTouch 1
  }
  utl::info FLW 906 [format "reset tree %s: %d loads, %d cells removed, channels %d to %d from %d, %d taps" \
    $label [llength $leaves] [llength $::reset_removed] $west $east $home $taps]
}

set ::reset_count 0
reset_tree {u_reset.entry_q*} reset_entry
reset_tree {u_reset.sequencer_rst_n*} reset_sequencer
utl::info FLW 907 "reset tree: $::reset_count cells"
