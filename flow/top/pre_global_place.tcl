# Before global placement

# Hold the sequencer's split hold registers at the decision
# hold_high_q and hold_low_q load every cycle from the collection registers
# beside the tiles, and feed the step decision in the same cycle as the
# fetch and the microcode SRAM's address. Left to the placer, they sat with
# the collection registers in the tile row, about 170 um below the decision,
# and in one placement in the channels of tiles 3 and 5: the path from
# hold_high_q through the decision to step_q then took 848 ps of data in an
# 814 ps cycle. They are fixed here beside the microcode SRAM's pins, so
# that the placer builds the decision around them and the long wire falls
# on the collection-to-split path, which has the whole cycle for it. They
# are released for legalization after global placement. The not-ready
# window (not_ready_q), which the decision shifts and reads back in the
# same cycle, stands with them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::icx_split_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_sequencer\.(hold_(high|low)_q|not_ready_q)} [$inst getName]]} {
    lappend ::icx_split_registers $inst
  }
}
set split_count [llength $::icx_split_registers]
if {$split_count < 16} {
  utl::error FLW 430 "split hold registers: found $split_count, expected at least 16"
}
set ucode [$block findInst u_sequencer.u_sram.u_sram]
if {$ucode eq "NULL"} {
  utl::error FLW 431 "split hold registers: microcode SRAM u_sequencer.u_sram.u_sram not found"
}
set ucode_box [$ucode getBBox]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_origin_y [lindex [$row getOrigin] 1]
# Eight to a row, on every second row, west of the SRAM's pin edge and
# level with its bottom
set columns 8
set pitch_x [expr {2 * $dbu}]
set x0 [expr {[$ucode_box xMin] - 4 * $dbu - $columns * $pitch_x}]
set y0 [expr {[$ucode_box yMin] - (($split_count + $columns - 1) / $columns) * 2 * $row_height}]
set y0 [expr {$row_origin_y + (($y0 - $row_origin_y) / $row_height) * $row_height}]
# Fix cells by name on a grid from (x0, y0): columns to a row, pitch_x
# apart in x (towards the west for a negative pitch), on every second row
# upwards. Returns the cells.
proc icx_hold_grid {insts x0 y0 columns pitch_x} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set held {}
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set x [expr {$x0 + ($index % $columns) * $pitch_x}]
    if {$pitch_x < 0} {
      set x [expr {$x - [[$inst getMaster] getWidth]}]
    }
    set x [expr {($x / $site_width) * $site_width}]
    set y [expr {$y0 + ($index / $columns) * 2 * $row_height}]
    foreach candidate [$block getRows] {
      if {[lindex [$candidate getOrigin] 1] == $y} {
        $inst setOrient [$candidate getOrient]
        break
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
  }
  return $held
}
icx_hold_grid $::icx_split_registers $x0 $y0 $columns $pitch_x
utl::info FLW 432 [format "split hold registers: %d held at x %.1f to %.1f um, y %.1f um" \
  $split_count [expr {double($x0) / $dbu}] [expr {double($x0 + $columns * $pitch_x) / $dbu}] \
  [expr {double($y0) / $dbu}]]

# Hold each split register's reset gate beside it
# The gate that clears a split register in reset also reads that tile's
# collection register, and the placer put it in the tile's channel: the
# sequencer's reset then ran out to the channel and back to the decision
# (516 ps out and 295 ps back for tile 1, -190.9 ps after the tree in
# icx_c5). Held on the free row above its register, the gate takes the
# reset at the decision, and the long wire falls on the collection path.
set ::icx_held_drivers {}
foreach inst $::icx_split_registers {
  if {![regexp {^u_sequencer\.hold_(high|low)_q} [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} continue
  if {[regexp {^(BUF|HB|INV|CKINV|SDF|DFF)} [[$driver getMaster] getName]]} continue
  set location [$inst getLocation]
  set y [expr {[lindex $location 1] + $row_height}]
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $y} {
      $driver setOrient [$candidate getOrient]
      break
    }
  }
  $driver setLocation [lindex $location 0] $y
  $driver setPlacementStatus FIRM
  lappend ::icx_held_drivers $driver
}
if {[llength $::icx_held_drivers] < 16} {
  utl::error FLW 434 "split register reset gates: held [llength $::icx_held_drivers], expected at least 16"
}
utl::info FLW 435 "split register reset gates: [llength $::icx_held_drivers] held above their registers"

# Hold each tile's control output copy beside the tile's control pins
# The output registers of a tile's ctl_step_mode, ctl_step_src,
# ctl_step_valid and ctl_en, the gate of its mode and source registers and
# the reset term of that gate are each connected to the sequencer by as
# much wire as to the tile, and the placer put all eight copies at the
# sequencer, up to 430 um from their tiles: -168.2 ps to tile 7 in
# signoff-top-a6801ce (design review 41). Held in the channel west of the
# tile's control pins, a copy takes its long wire from the stage copy,
# which has the whole cycle for it. They are released for legalization
# after global placement.
set ::icx_held_controls {}
for {set k 0} {$k < 8} {incr k} {
  set tile [$block findInst u_tile$k]
  if {$tile eq "NULL"} {
    utl::error FLW 437 "control copies: tile u_tile$k not found"
  }
  set pin [[$tile findITerm ctl_step_src\[0\]] getBBox]
  set names [list u_sequencer.ctl_step_valid\\\[$k\\\] u_sequencer.ctl_en\\\[$k\\\] \
    u_sequencer.g_control\\\[$k\\\].u_output_gate.u_cell u_sequencer.g_hold\\\[$k\\\].hold_reset_q]
  foreach bit [list [expr {2 * $k}] [expr {2 * $k + 1}]] {
    lappend names u_sequencer.ctl_step_mode\\\[$bit\\\]
  }
  foreach bit [list [expr {3 * $k}] [expr {3 * $k + 1}] [expr {3 * $k + 2}]] {
    lappend names u_sequencer.ctl_step_src\\\[$bit\\\]
  }
  set copy {}
  foreach inst [$block getInsts] {
    foreach name $names {
      if {[string first $name [$inst getName]] == 0} {
        lappend copy $inst
        break
      }
    }
  }
  if {[llength $copy] != [llength $names]} {
    utl::error FLW 438 "control copies: [llength $copy] cells for tile $k, expected [llength $names]"
  }
  # Two columns on every second row, centred on the pins' row, 4 um west
  # of the tile
  set copy_x0 [expr {[[$tile getBBox] xMin] - 4 * $dbu}]
  set copy_y0 [expr {[$pin yMin] - 5 * $row_height}]
  set copy_y0 [expr {$row_origin_y + (($copy_y0 - $row_origin_y) / $row_height) * $row_height}]
  set ::icx_held_controls [concat $::icx_held_controls [icx_hold_grid $copy $copy_x0 $copy_y0 2 [expr {-3 * $dbu}]]]
}
utl::info FLW 439 "control copies: [llength $::icx_held_controls] cells held west of the tiles' control pins"

# Hold the stage copies at the decision
# The stage copies of ctl_step_mode and ctl_step_src load from the decision
# word and share one gate. Left to the placer, the mode copies went to the
# tile row, up to 320 um from their gate, and the gated net spread over the
# row as in design review 41, and the stage valids went to the tile row
# too, 200 um from the register port that reads them. They stand with
# their gate below the split registers, and the long wire falls on the path
# from a stage copy to its output copy, which has the whole cycle for it.
set stage_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_sequencer\.(stage_mode_q|stage_src_q|stage_valid_q|stage_en_q|u_stage_gate\.)} [$inst getName]]} {
    lappend stage_cells $inst
  }
}
# 8 tiles of 2 mode and 3 source bits, a valid and an enable, and the gate
if {[llength $stage_cells] != 57} {
  utl::error FLW 441 "stage copies: found [llength $stage_cells] cells, expected 57"
}
set stage_y0 [expr {$y0 - (([llength $stage_cells] + $columns - 1) / $columns) * 2 * $row_height}]
set ::icx_held_controls [concat $::icx_held_controls [icx_hold_grid $stage_cells $x0 $stage_y0 $columns $pitch_x]]
utl::info FLW 442 [format "stage copies: %d cells held at x %.1f to %.1f um, y %.1f um" \
  [llength $stage_cells] [expr {double($x0) / $dbu}] [expr {double($x0 + $columns * $pitch_x) / $dbu}] \
  [expr {double($stage_y0) / $dbu}]]
