# Tile floorplan and scan check

# Run from the project root with CONFIG, FLOORPLAN_ODB and PLACED_ODB set:
#   openroad -exit -no_init scripts/check_floorplan.tcl
set failures 0

proc check {name condition detail} {
  global failures
  set ok [uplevel 1 [list expr $condition]]
  if {$ok} {
    puts "check_floorplan: pass  $name ($detail)"
  } else {
    puts "check_floorplan: FAIL  $name ($detail)"
    incr failures
  }
}

foreach variable {CONFIG FLOORPLAN_ODB PLACED_ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "check_floorplan: FAIL  input $variable missing"
    exit 1
  }
}

# Read the flow settings
set settings [dict create]
set config [open $::env(CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : "(unset)"}]
}

check "top routing layer" {[setting MAX_ROUTING_LAYER] eq "M6"} "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target M6"
check "bottom routing layer" {[setting MIN_ROUTING_LAYER] in {M1 M2}} "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]"
set width [setting TILE_WIDTH]
set height [setting TILE_HEIGHT]
set margin [setting TILE_MARGIN]
check "outline setting" {[string is double -strict $width] && [string is double -strict $height] && abs($width - 2 * $height) < 0.01} \
  "TILE_WIDTH $width, TILE_HEIGHT $height"

# Measure the starting utilization at the floorplan
proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}
proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[$core dx] * double([$core dy])}]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set start_utilization [expr {100 * [cell_area $floorplan_block] / [core_area $floorplan_block]}]
check "starting utilization" {abs($start_utilization - 52) <= 1.0} [format "%.1f%%, target 52%%" $start_utilization]

# Load the placed design
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Hold the outline and its keep-outs
check "outline" {abs($die_width - 2 * $die_height) < 0.01 && $die_width > $die_height} \
  "die $die_width x $die_height um, 2:1 with long edges north and south"
check "outline matches the settings" {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001} \
  "die $die_width x $die_height, settings $width x $height"
set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set even 1
foreach inset $insets {
  if {abs($inset - $margin) > 0.001} {
    set even 0
  }
}
check "pin keep-out" $even "core inset $insets um, setting $margin"
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
}
# Global placement leaves cells off the rows, so their centres are held to
# the core here and legal placement to the rows is left to the placer.
check "cells inside the core" {$outside == 0 && $unplaced == 0} "$outside centres outside, $unplaced unplaced"
set placed_utilization [expr {100 * [cell_area $block] / [core_area $block]}]
check "placed utilization" {$placed_utilization <= 70} [format "%.1f%% of the core, limit 70%%" $placed_utilization]

# Hold every pin to its edge and layer
proc side_of {name} {
  foreach {side patterns} {
    north {spine_* srf_rd_in_* srf_wr_out_*}
    south {clu_* srf_rd_out_* srf_wr_in_*}
    west {spill_* ctl_* tile_id* clk rst_n scan_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}
proc slice_of {name} {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    return -1
  }
  switch -glob $bus {
    spine_in_data { return [expr {$bit % $::word_bits}] }
    spine_out_data - clu_send_data - clu_recv_data { return $bit }
    srf_*_data { return [expr {$bit / $::srf_per_slice}] }
  }
  return -1
}
set ::word_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {spine_out_data\[*}]]
set ::srf_per_slice [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {srf_rd_in_data\[*}]] / max(1, $::word_bits)}]

set wrong_side {}
set wrong_layer {}
set signal_pins 0
array set edge_pins {north {} south {} west {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          lappend wrong_layer "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr signal_pins
  if {[llength $pins] != 1} {
    lappend wrong_side "$name has [llength $pins] pins"
    continue
  }
  set pin [lindex $pins 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {$side ne [side_of $name]} {
    lappend wrong_side "$name on $side, belongs [side_of $name]"
    continue
  }
  set allowed [expr {$side eq "west" ? {M4} : {M3 M5}}]
  if {$layer ni $allowed} {
    lappend wrong_layer "$name on $layer"
  }
  lappend edge_pins($side) [list [expr {$side eq "west" ? $y : $x}] $name $layer]
}
check "pin sides" {[llength $wrong_side] == 0} "$signal_pins signal pins[expr {[llength $wrong_side] ? ", first miss: [lindex $wrong_side 0]" : ""}]"
check "pin layers" {[llength $wrong_layer] == 0} "north and south M3 and M5, west M4, supply M6[expr {[llength $wrong_layer] ? ", first miss: [lindex $wrong_layer 0]" : ""}]"

# Hold the north and south edges to alternating layers in bit slices
foreach side {north south} {
  set previous_layer ""
  set repeats 0
  set previous_slice -1
  set out_of_order 0
  foreach item [lsort -integer -index 0 $edge_pins($side)] {
    lassign $item position name layer
    if {$layer eq $previous_layer} {
      incr repeats
    }
    set previous_layer $layer
    set slice [slice_of $name]
    if {$slice < 0} continue
    if {$slice < $previous_slice} {
      incr out_of_order
    }
    set previous_slice $slice
  }
  check "$side layers alternate" {$repeats == 0} "$repeats neighbours on one layer"
  check "$side bit slices in order" {$out_of_order == 0 && [llength $edge_pins($side)] > 0} \
    "[llength $edge_pins($side)] pins, $out_of_order out of slice order"
}

# Hold any macro to an upright orientation
set macros 0
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MY}} {
      incr turned
    }
  }
}
check "macro orientation" {$turned == 0} "$macros macros, $turned turned"

# Hold every flop to a scan flop, enabled from scan_en
proc traces_to_scan_enable {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set flops 0
set plain {}
set loose {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    incr gates
  } elseif {[$master isSequential]} {
    incr flops
    if {![string match SDFH* $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
      continue
    }
  } else {
    continue
  }
  if {![traces_to_scan_enable [[$inst findITerm SE] getNet]]} {
    lappend loose [$inst getName]
  }
}
check "scan flops" {[llength $plain] == 0 && $flops > 0} "$flops flops, [llength $plain] without scan[expr {[llength $plain] ? ", first: [lindex $plain 0]" : ""}]"
check "scan enables" {[llength $loose] == 0 && $gates > 0} "$flops flops and $gates clock gates on scan_en[expr {[llength $loose] ? ", first miss: [lindex $loose 0]" : ""}]"

# Walk each chain from its scan input to its scan output
# From a net, the next link is a scan input or the chain's scan output,
# reached directly or through buffers (hold or port buffers).
proc next_link {net out_name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set buffered {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return [list out {}]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [[$inst findITerm QN] getNet]]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend buffered $output
          }
        }
      }
    }
    set frontier $buffered
  }
  return [list none {}]
}
set chain_count 0
set chained 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set seen [dict create]
  while {$net ne "NULL"} {
    lassign [next_link $net "scan_out\[$bit\]"] kind next
    if {$kind eq "out"} break
    if {$kind eq "none" || [dict exists $seen $next]} {
      lappend broken "scan_in\[$bit\] after $length flops"
      set length 0
      break
    }
    dict set seen $next 1
    incr length
    set net $next
  }
  incr chained $length
}
check "scan chains" {$chain_count > 0 && [llength $broken] == 0 && $chained == $flops} "$chain_count chains hold $chained of $flops flops[expr {[llength $broken] ? ", broken: [lindex $broken 0]" : ""}]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
