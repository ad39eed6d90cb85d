# Top floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
dict with ::icx_plan {}

proc icx_place {inst x y} {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Place the tiles in one row, tile k at the k-th slot from the west
array set tile_x {}
foreach inst $tiles {
  if {![regexp {u_tile(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 111 "tile [$inst getName] has no index in its name"
  }
  set x [expr {$tile_x0 + $index * $tile_pitch}]
  icx_place $inst $x $tile_y
  set tile_x($index) $x
  set tile_of($inst) $index
}
if {[array size tile_x] != 8} {
  utl::error FLW 112 "tile indices are not 0 to 7"
}

# Place each spill SRAM over the west end of its tile
# The SRAM pins are on its west edge, so they face the channel that carries
# the tile's spill wires up, and that channel leaves room for hold buffers.
array set sram_slot {}
foreach inst $spill_srams {
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index] || ![info exists tile_x($index)]} {
    utl::error FLW 113 "spill SRAM [$inst getName] has no tile index in its name"
  }
  if {[info exists sram_slot($index)]} {
    utl::error FLW 114 "two spill SRAMs for tile $index"
  }
  set sram_slot($index) $inst
  icx_place $inst $tile_x($index) $sram_y
}

# Place the microcode SRAM at the centre, over the east end of tile 3
# Its east edge stops at the channel between tiles 3 and 4, which stays free
# for spill SRAM 4's hold buffers, and its pins face west into the control
# logic.
set site_width [[lindex [$block getRows] 0] getSpacing]
set ucode_x [expr {(($tile_x(3) + $tile_width - $ucode_width) / $site_width) * $site_width}]
set ucode_y [expr {(($band_top - $ucode_height) / $sram_y_grid) * $sram_y_grid}]
icx_place $ucode_sram $ucode_x $ucode_y

# Track arithmetic
proc icx_track_index {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set pitch [lindex [$grid getGridPatternX 0] 2]
  return [list [expr {int(round(double($x - $origin) / $pitch))}] $origin $pitch]
}

proc icx_pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        return [$box getTechLayer]
      }
    }
  }
  return NULL
}

# Sort the ports by the tile pin they feed
set south {}
set north {}
set west {}
set control {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set found ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[info exists tile_of([$iterm getInst])]} {
        set found $iterm
        break
      }
    }
  }
  if {$found eq ""} {
    lappend control $bterm
    continue
  }
  set box [$found getBBox]
  set inst_box [[$found getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$inst_box yMin]} {
    lappend south [list $bterm $x [icx_pin_layer $found]]
  } elseif {[$box yMax] == [$inst_box yMax]} {
    lappend north [list $bterm $x [icx_pin_layer $found]]
  } elseif {[$box xMin] == [$inst_box xMin] && [regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lappend west [list $bterm [$inst_box xMin]]
  } else {
    lappend control $bterm
  }
}

set pin_depth 0.25
set die_top_um [expr {double($die_top) / $dbu}]
array unset ::icx_used

proc icx_place_port {bterm edge layer index y_um depth} {
  lassign [icx_track_index $layer 0] unused origin pitch
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_um [expr {double($origin + $index * $pitch) / $dbu}]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x_um $y_um] \
    -pin_size [list $width $depth] -force_to_die_boundary
  set ::icx_used($edge,$layer,$index) 1
}

# Place the south ports on the die edge under their tile pins, on the same layer
foreach item $south {
  lassign $item bterm x layer
  set name [$layer getName]
  set index [lindex [icx_track_index $name $x] 0]
  if {[info exists ::icx_used(south,$name,$index)]} {
    utl::error FLW 115 "[$bterm getName] shares track $index of $name"
  }
  icx_place_port $bterm south $name $index 0 $pin_depth
}

# Place the north SRF ports over their tile pins on M5 or M7
# The SRAMs block M1 to M4, so ports over them can only come down on M5 or
# above. A tile pin on M5 keeps its track, and one on M3 takes the nearest
# free M7 track.
foreach item [lsort -integer -index 1 $north] {
  lassign $item bterm x layer
  set name [expr {[$layer getName] eq "M5" ? "M5" : "M7"}]
  set index [lindex [icx_track_index $name $x] 0]
  if {$name eq "M7"} {
    for {set step 0} {$step < 40} {incr step} {
      set candidate [expr {$index + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
      if {![info exists ::icx_used(north,M7,$candidate)] && ![info exists ::icx_used(north,M7,[expr {$candidate - 1}])]
          && ![info exists ::icx_used(north,M7,[expr {$candidate + 1}])]} {
        set index $candidate
        break
      }
    }
  }
  if {[info exists ::icx_used(north,$name,$index)]} {
    utl::error FLW 116 "[$bterm getName] finds no free track on $name"
  }
  icx_place_port $bterm north $name $index $die_top_um $pin_depth
}

# Place each tile's scan ports on the south edge under the channel west of it
# The tile's scan pins are on its west edge, so these ports sit within the
# tile height of them instead of across the die at the control ports.
foreach item [lsort -dictionary -index 0 [lmap item $west {list [[lindex $item 0] getName] {*}$item}]] {
  lassign $item name bterm tile_left
  set target [expr {$tile_left - $channel / 2}]
  lassign [icx_track_index M5 $target] index
  for {set step 0} {$step < 200} {incr step} {
    set candidate [expr {$index + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if {![info exists ::icx_used(south,M5,$candidate)] && ![info exists ::icx_used(south,M5,[expr {$candidate - 1}])]
        && ![info exists ::icx_used(south,M5,[expr {$candidate + 1}])]} {
      break
    }
  }
  icx_place_port $bterm south M5 $candidate 0 $pin_depth
}

# Place the control ports at the north centre, over the channel between
# tiles 3 and 4, on every other free track of M5 and M7
set centre [expr {$tile_x(4) - $channel / 2}]
set order {clk aclk rst_n aresetn s_axi_* irq scan_en scan_mode scan_in* scan_out*}
set ranked {}
foreach bterm $control {
  set name [$bterm getName]
  set rank [llength $order]
  for {set i 0} {$i < [llength $order]} {incr i} {
    if {[string match [lindex $order $i] $name]} {
      set rank $i
      break
    }
  }
  set bit [expr {[regexp {\[(\d+)\]$} $name -> b] ? $b : 0}]
  lappend ranked [list $rank [regsub {\[\d+\]$} $name ""] $bit $bterm]
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -dictionary -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]

set slots {}
foreach layer {M5 M7} {
  lassign [icx_track_index $layer $centre] middle
  for {set offset -1200} {$offset <= 1200} {incr offset} {
    set index [expr {$middle + $offset}]
    if {[info exists ::icx_used(north,$layer,$index)] || [info exists ::icx_used(north,$layer,[expr {$index - 1}])]
        || [info exists ::icx_used(north,$layer,[expr {$index + 1}])]} continue
    lassign [icx_track_index $layer 0] unused origin pitch
    lappend slots [list [expr {abs($origin + $index * $pitch - $centre)}] $layer $index]
  }
}
set slots [lsort -integer -index 0 $slots]
foreach item $ranked {
  set bterm [lindex $item 3]
  while {1} {
    if {![llength $slots]} {
      utl::error FLW 117 "no track left for [$bterm getName]"
    }
    lassign [lindex $slots 0] distance layer index
    set slots [lrange $slots 1 end]
    if {![info exists ::icx_used(north,$layer,[expr {$index - 1}])] && ![info exists ::icx_used(north,$layer,[expr {$index + 1}])]
        && ![info exists ::icx_used(north,$layer,$index)]} break
  }
  icx_place_port $bterm north $layer $index $die_top_um $pin_depth
}

utl::info FLW 118 "ports: [llength $south] south, [llength $north] north over the tiles, [llength $west] scan ports by their tiles, [llength $control] at the north centre"
