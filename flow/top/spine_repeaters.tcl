# Spine repeaters

# Every spine net is rebuilt as a trunk in the spine strip with a buffer at
# each tile pitch. The pitch is within about 1% of the best spacing for a
# BUFx12f on either trunk layer, so the chain is not resized later.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_cell BUFx12f_ASAP7_75t_L
set ::spine_master [[ord::get_db] findMaster $buffer_cell]
if {$::spine_master eq "NULL"} {
  utl::error FLW 401 "repeater cell $buffer_cell not found"
}

# Find the tiles and the strip between their north edge and the SRAM band
array set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icx_tile"} continue
  if {![regexp {u_tile(\d+)$} [$inst getName] -> index]} continue
  set tile_x($index) [[$inst getBBox] xMin]
  set tile_top [[$inst getBBox] yMax]
}
if {[array size tile_x] != 8} {
  utl::error FLW 402 "expected 8 tiles, found [array size tile_x]"
}
set spacing [expr {$tile_x(1) - $tile_x(0)}]
set strip_bottom $tile_top
set strip_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set bottom [[$inst getBBox] yMin]
  if {$strip_top eq "" || $bottom < $strip_top} {
    set strip_top $bottom
  }
}
if {$strip_top eq "" || $strip_top <= $strip_bottom} {
  utl::error FLW 403 "no spine strip above the tile row"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the spine nets
# Outbound nets join a tile's spine_out pin to the centre register; inbound
# nets join the centre register to the same spine_in pin of all eight tiles.
set inbound {}
foreach iterm [[$block findInst u_tile0] getITerms] {
  if {![string match spine_in* [[$iterm getMTerm] getName]]} continue
  if {[$iterm getNet] eq "NULL"} continue
  lappend inbound $iterm
}
set outbound {}
foreach index {0 7 1 6 2 5 3 4} {
  foreach iterm [[$block findInst u_tile$index] getITerms] {
    if {![string match spine_out* [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend outbound $iterm
  }
}
if {[llength $inbound] != 1040 || [llength $outbound] != 1040} {
  utl::error FLW 404 "expected 1040 inbound and 1040 outbound spine nets, found [llength $inbound] and [llength $outbound]"
}
utl::info FLW 405 "spine: 2080 nets, repeater $buffer_cell every [expr {double($spacing) / $dbu}] um"

proc spine_centre {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Strip the placer's buffers from a spine net and return its sinks
# Buffers added before this step are removed, so that each net is back to
# one driver and its sinks before the chain is built.
proc spine_sinks {net} {
  set sinks {}
  set pending [list $net]
  set first 1
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
      lappend ::spine_removed $inst
    }
    if {!$first} {
      lappend ::spine_dead_nets $current
    }
    set first 0
  }
  return $sinks
}

# The first driver of a net that is not a buffer, and its net
proc spine_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 409 "spine net [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      return [list $driver $net]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc spine_buffer {name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::spine_master $name]
  [$inst findITerm A] connect $net
  set out_net [odb::dbNet_create [ord::get_db_block] ${name}_y]
  [$inst findITerm Y] connect $out_net
  set width [$::spine_master getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend ::spine_buffers $inst
  return $out_net
}

# Clear a net back to its driver and return the sinks
proc spine_clear {net} {
  set ::spine_removed {}
  set ::spine_dead_nets {}
  set sinks [spine_sinks $net]
  foreach inst $::spine_removed {
    odb::dbInst_destroy $inst
  }
  foreach dead $::spine_dead_nets {
    odb::dbNet_destroy $dead
  }
  foreach sink $sinks {
    if {[$sink getNet] ne "NULL"} {
      $sink disconnect
    }
  }
  return $sinks
}

proc spine_name {iterm} {
  set inst [regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] "_"]
  set bit [regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] "_"]
  return [string trimright ${inst}_${bit} _]
}

# Walk from a spine net through buffers and inverters to the register bit
# Returns the register and the cells passed on the way.
proc spine_chain_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc spine_register_back {iterm} {
  set cells {}
  set inst [$iterm getInst]
  while {[spine_chain_cell $inst]} {
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
    set inst ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
      }
    }
    if {$inst eq ""} {
      return {}
    }
  }
  return [list $inst $cells]
}

proc spine_register_forward {net} {
  set cells {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set inst [lindex $loads 0]
    if {![spine_chain_cell $inst]} {
      return [list $inst $cells]
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
}

# Pair each inbound trunk with the outbound trunk of the same register bit
# Both trunks of one bit take neighbouring rows, and the bit, with the
# inverters between it and its trunks, is placed on them near the row's
# centre, so that neither trunk needs a long stub. With all inbound trunks
# in the lower half of the strip and the bank gathered in name order, the
# stubs crossed the strip at the centre.
set outbound_of {}
foreach pin $outbound {
  set found [spine_register_forward [$pin getNet]]
  if {[llength $found]} {
    lassign $found register cells
    set buffers {}
    foreach cell $cells {
      if {[string match INV* [[$cell getMaster] getName]]} {
        lappend buffers $cell
      }
    }
    dict set outbound_of $register [list $pin $buffers]
  }
}
set trunk_order {}
set paired {}
foreach pin $inbound {
  lassign [spine_root [$pin getNet]] driver net
  set found [spine_register_back $driver]
  set register ""
  set cells {}
  if {[llength $found]} {
    lassign $found register cells
  }
  if {$register ne "" && [dict exists $outbound_of $register] && [[$register getMaster] isSequential]} {
    lassign [dict get $outbound_of $register] partner partner_cells
    lappend trunk_order [list in $pin [concat [list $register] $cells $partner_cells]]
    lappend trunk_order [list out $partner {}]
    dict set paired $partner 1
  } else {
    lappend trunk_order [list in $pin {}]
  }
}
foreach pin $outbound {
  if {![dict exists $paired $pin]} {
    lappend trunk_order [list out $pin {}]
  }
}
utl::info FLW 411 "spine: [dict size $paired] of [llength $outbound] outbound trunks paired with their inbound trunk"

# Place each register bit on its trunk rows
# The bits stand on 16 columns 6 um apart about the centre between tiles 3
# and 4, each with its inverters beside it, and the column steps with the
# row so that a column holds a bit in about every fourth row. Bits in the
# same few columns on every row (8 um and 24 um apart) took the horizontal
# tracks that the trunks cross those columns on, and global routing
# overflowed exactly there and detoured 886 spine nets.
set rows_in_strip [expr {($strip_top - $strip_bottom) / $row_height}]
set trunks [llength $trunk_order]
set row_centre [expr {($tile_x(3) + [[[$block findInst u_tile3] getMaster] getWidth] + $tile_x(4)) / 2}]
set column_pitch [expr {6 * $dbu}]
array set row_bits {}
set trunk 0
foreach item $trunk_order {
  lassign $item kind pin cells
  set row [expr {$trunk * $rows_in_strip / $trunks}]
  dict set trunk_row $pin $row
  if {[llength $cells]} {
    set slot [expr {[info exists row_bits($row)] ? $row_bits($row) : 0}]
    set row_bits($row) [expr {$slot + 1}]
    set column [expr {($row * 5 + $slot * 13) % 16}]
    set x [expr {$row_centre + int(($column - 7.5) * $column_pitch)}]
    foreach cell $cells {
      $cell setLocation $x [expr {$strip_bottom + $row * $row_height}]
      $cell setPlacementStatus PLACED
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
  }
  incr trunk
}

# Rebuild each inbound net as an east and a west chain from its driver
set ::spine_buffers {}
foreach pin $inbound {
  lassign [spine_root [$pin getNet]] driver net
  # A scan input on the driver's net stays at the driver.
  set sinks {}
  foreach sink [spine_clear $net] {
    if {[[$sink getInst] getMaster] eq [[$pin getInst] getMaster]} {
      lappend sinks $sink
    } else {
      $sink connect $net
    }
  }
  if {[llength $sinks] != 8} {
    utl::error FLW 407 "spine net [$net getName] reaches [llength $sinks] tile inputs, not 8"
  }

  set source [spine_centre $driver]
  set y [expr {$strip_bottom + [dict get $trunk_row $pin] * $row_height}]
  set name spine_in_[regsub -all {[^A-Za-z0-9]} [[$pin getMTerm] getName] "_"]
  set name [string trimright $name _]

  # Sort the sinks into segments of one spacing each
  array unset segment
  set east_last -1
  set west_last -1
  foreach sink $sinks {
    set offset [expr {[spine_centre $sink] - $source}]
    if {$offset >= 0} {
      set step [expr {$offset / $spacing}]
      lappend segment(east,$step) $sink
      if {$step > $east_last} { set east_last $step }
    } else {
      set step [expr {(-$offset) / $spacing}]
      lappend segment(west,$step) $sink
      if {$step > $west_last} { set west_last $step }
    }
  }

  # Place a buffer at the driver and at each spacing along the trunk
  foreach side {east west} sign {1 -1} {
    set last [set ${side}_last]
    set feed $net
    for {set step 0} {$step <= $last} {incr step} {
      set x [expr {$source + $sign * $step * $spacing}]
      set feed [spine_buffer ${name}_${side}$step $feed $x $y]
      if {[info exists segment($side,$step)]} {
        foreach sink $segment($side,$step) {
          $sink connect $feed
        }
      }
    }
  }
  $net setDoNotTouch 1
  incr trunk
}

# Rebuild each outbound net as one chain from the tile pin to the centre
set ::spine_open_nets {}
foreach pin $outbound {
  set net [$pin getNet]
  set sinks [spine_clear $net]
  if {[llength $sinks] != 1} {
    utl::error FLW 410 "spine net [$net getName] reaches [llength $sinks] inputs, not 1"
  }
  set sink [lindex $sinks 0]
  set source [spine_centre $pin]
  set offset [expr {[spine_centre $sink] - $source}]
  set sign [expr {$offset >= 0 ? 1 : -1}]
  set last [expr {abs($offset) / $spacing}]
  set y [expr {$strip_bottom + [dict get $trunk_row $pin] * $row_height}]
  set name [spine_name $pin]
  set feed $net
  for {set step 0} {$step <= $last} {incr step} {
    set x [expr {$source + $sign * $step * $spacing}]
    set feed [spine_buffer ${name}_$step $feed $x $y]
  }
  $sink connect $feed
  lappend ::spine_open_nets $feed
  $net setDoNotTouch 1
  incr trunk
}

# Keep repair off the chains
# The last net of each outbound chain stays open, so that repair can reach
# the centre register's input, whose hold the top keeps.
foreach inst $::spine_buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
foreach net $::spine_open_nets {
  $net setDoNotTouch 0
}
utl::info FLW 408 "spine: [llength $::spine_buffers] repeaters in rows [expr {double($strip_bottom) / $dbu}] to [expr {double($strip_top) / $dbu}] um"
