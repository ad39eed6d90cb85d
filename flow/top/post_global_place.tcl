# After global placement

# Release the registers held during global placement
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_sequencer\.(hold_(high|low)_q|not_ready_q)} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {![info exists ::icx_held_drivers]} {
  utl::error FLW 436 "held registers: the split registers' reset gates were not held before global placement"
}
if {![info exists ::icx_held_controls]} {
  utl::error FLW 440 "held registers: the tiles' control copies were not held before global placement"
}
foreach inst [concat $::icx_held_drivers $::icx_held_controls] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 433 "held registers: $released released for legalization"

# Gather the spine centre register at the middle of the spine strip
# The placer pulls each centre flop towards the one tile that drives it, so
# the bank is spread along the row. It goes back to the centre, between tiles
# 3 and 4 in the strip under the SRAMs, before the chains are stitched and
# the spine repeaters are built, and detailed placement legalizes it.
set block [ord::get_db_block]
set centre_cells {}
set centre_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_spine_centre.* [$inst getName]]} continue
  set master [$inst getMaster]
  lappend centre_cells $inst
  set centre_area [expr {$centre_area + double([$master getWidth]) * [$master getHeight]}]
}
# The cells that synthesis left between the bank and the spine nets, such
# as output inverters and buffers, belong to it too: walk back from each
# spine_in net and forward from each spine_out net through single-input
# cells to the bank.
proc centre_chain_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}
proc centre_add {inst} {
  if {[string match u_spine_centre.* [$inst getName]]} return
  if {[dict exists $::centre_extra $inst]} return
  dict set ::centre_extra $inst 1
}
set ::centre_extra [dict create]
foreach iterm [[$block findInst u_tile0] getITerms] {
  if {![string match spine_in* [[$iterm getMTerm] getName]]} continue
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    centre_add $driver
    if {![centre_chain_cell $driver]} break
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
}
foreach index {0 1 2 3 4 5 6 7} {
  foreach iterm [[$block findInst u_tile$index] getITerms] {
    if {![string match spine_out* [[$iterm getMTerm] getName]]} continue
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} continue
        centre_add $inst
        if {[centre_chain_cell $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend pending [$out getNet] }
          }
        }
      }
    }
  }
}
foreach inst [dict keys $::centre_extra] {
  set master [$inst getMaster]
  lappend centre_cells $inst
  set centre_area [expr {$centre_area + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $centre_cells] < 1040} {
  utl::error FLW 420 "spine centre register: [llength $centre_cells] cells, expected at least 1040"
}
set tile3 [$block findInst u_tile3]
set tile4 [$block findInst u_tile4]
set strip_bottom [[$tile3 getBBox] yMax]
set strip_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set bottom [[$inst getBBox] yMin]
  if {$strip_top eq "" || $bottom < $strip_top} {
    set strip_top $bottom
  }
}
set centre_x [expr {([[$tile3 getBBox] xMax] + [[$tile4 getBBox] xMin]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {($strip_top - $strip_bottom) / $row_height}]
# At 15% of the strip: at 40%, global routing overflowed around the bank,
# where its own nets meet the trunks and the tiles' north pins.
set density 0.15
set width [expr {int($centre_area / ($density * $rows * $row_height))}]
set x0 [expr {$centre_x - $width / 2}]
set x $x0
set row 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $centre_cells] {
  set w [[$inst getMaster] getWidth]
  if {$x + $w > $x0 + $width} {
    set x $x0
    incr row
  }
  set y [expr {$strip_bottom + ($row % $rows) * $row_height}]
  $inst setLocation [expr {$x + ($row / $rows) * $row_height}] $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + int($w / $density)}]
}
utl::info FLW 421 [format "spine centre register: %d cells within %.1f um of x %.1f um" \
  [llength $centre_cells] [expr {$width / 2000.0}] [expr {$centre_x / 1000.0}]]

# Move the reset entry register to the middle of the tile row
# It feeds every tile's rst_n pin, on the tiles' north edges, within the
# tiles' half-period budget, and its own input from the rst_n port at the
# north centre has most of a cycle. Placed beside that port it drove the
# end tiles over about 570 um of wire (-138 ps at the tree, estimate); on
# the tiles' edge between tiles 3 and 4 the farthest pin is 3.5 pitches
# (376 um) away. The inverter on its output goes with it.
set entry [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] u_reset.entry_q*]
if {[llength $entry] != 1} {
  utl::error FLW 422 "reset entry register: expected one u_reset.entry_q cell, found [llength $entry]"
}
set entry [$block findInst [lindex $entry 0]]
set entry_cells [list $entry]
foreach iterm [$entry getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal] && [centre_chain_cell [$other getInst]]} {
      lappend entry_cells [$other getInst]
    }
  }
}
set x [expr {$centre_x - 4 * $row_height}]
foreach inst $entry_cells {
  $inst setLocation $x [expr {$strip_bottom + $row_height}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $row_height}]
}
utl::info FLW 423 [format "reset entry register: %d cells at x %.1f um, y %.1f um" \
  [llength $entry_cells] [expr {$centre_x / 1000.0}] [expr {($strip_bottom + $row_height) / 1000.0}]]

# Move the sequencer's reset register beside the entry register
# It resets the sequencer at the centre of the SRAM band and, in the same
# cycle, the collection, hold reset and control output registers in every
# tile's channel. The placer put it with the sequencer (x 432 um, y 199 um),
# 590 um of wire from the west end channel (-151.2 ps on the collection
# registers in top-route-a1b4cd3). On the tiles' north edge at the centre,
# the farthest channel is about 450 um away and the sequencer 180 um; its
# input comes from the reset stages behind the entry register.
set sequencer_reset [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] u_reset.sequencer_rst_n*]
if {[llength $sequencer_reset] != 1} {
  utl::error FLW 424 "sequencer reset register: expected one u_reset.sequencer_rst_n cell, found [llength $sequencer_reset]"
}
set sequencer_reset [$block findInst [lindex $sequencer_reset 0]]
$sequencer_reset setLocation [expr {$centre_x - 4 * $row_height}] [expr {$strip_bottom + 3 * $row_height}]
$sequencer_reset setPlacementStatus PLACED
utl::info FLW 425 [format "sequencer reset register at x %.1f um, y %.1f um" \
  [expr {($centre_x - 4 * $row_height) / 1000.0}] [expr {($strip_bottom + 3 * $row_height) / 1000.0}]]

# Stitch the top's own scan chains
source $::env(SCAN_STITCH_TCL)
