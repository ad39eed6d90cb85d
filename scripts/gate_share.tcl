# Clock-gate and SLVT shares of one level

# Run with ODB set: openroad -exit -no_init scripts/gate_share.tcl
set gate_target 92.0
set slvt_target 28.0

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "gate_share: FAIL no readable database in ODB ([expr {[info exists ::env(ODB)] ? $::env(ODB) : {unset}}])"
  exit 1
}
puts "gate_share: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "gate_share: FAIL $::env(ODB) holds no block"
  exit 1
}
set level [$block getName]

# Find what drives a clock net, through buffers and inverters
# The trace stops at the first cell that is not a buffer or an inverter, so
# a flop behind a clock mux or other logic counts as ungated.
proc clock_source {net} {
  global source_of
  set seen {}
  while {1} {
    if {[info exists source_of($net)]} {
      set found $source_of($net)
      break
    }
    lappend seen $net
    set found ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set found port
      }
    }
    if {$found ne ""} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set found undriven
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set found gate
      break
    }
    if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
      set found "logic [regsub {_ASAP7.*} $master {}]"
      break
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      set found undriven
      break
    }
    set net $next
  }
  foreach visited $seen {
    set source_of($visited) $found
  }
  return $found
}

# Classify every flop by its clock source
# SRAMs and tiles are sequential too, but they are macros and left out.
puts "gate_share: tracing flop clocks in $level"
set flops 0
set sources [dict create]
set families [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ![string match CORE* [$master getType]] || [string match ICG* [$master getName]]} {
    continue
  }
  incr flops
  dict incr families [regsub {x[0-9p]+f?_ASAP7.*} [$master getName] {}]
  set clock_net NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_net [$iterm getNet]
    }
  }
  if {$clock_net eq "NULL"} {
    dict incr sources "no clock pin or net"
  } else {
    dict incr sources [clock_source $clock_net]
  }
}
set gated [expr {[dict exists $sources gate] ? [dict get $sources gate] : 0}]

# Count standard cells by threshold voltage
# Fill, decap (CORE SPACER), tap (CORE WELLTAP), end caps and antenna cells are
# left out. Tie cells, clock-tree, hold and repair buffers are counted.
puts "gate_share: counting cells by threshold voltage"
set cells 0
set flavours [dict create L 0 R 0 SL 0 SRAM 0]
set physical [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {![string match CORE* $type]} {
    dict incr physical $type
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    dict incr physical $type
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  incr cells
  dict incr flavours $flavour
}

# Report
puts ""
puts "Level $level"
puts [format "  %-34s %8s" "Flop family" count]
dict for {family count} $families {
  puts [format "  %-34s %8d" $family $count]
}
puts [format "  %-34s %8s" "Flop clock source" count]
dict for {source count} $sources {
  puts [format "  %-34s %8d" $source $count]
}
puts [format "  %-34s %8s" "Cells left out" count]
dict for {type count} $physical {
  puts [format "  %-34s %8d" $type $count]
}
puts [format "  %-34s %8s" "Standard cells by Vt" count]
dict for {flavour count} $flavours {
  puts [format "  %-34s %8d" $flavour $count]
}
puts ""

set failures 0
if {[llength $unknown] > 0} {
  puts "gate_share: FAIL [llength $unknown] cells of no known Vt, first [lindex $unknown 0]"
  incr failures
}
if {$flops == 0 || $cells == 0} {
  puts "gate_share: FAIL $level has $flops flops and $cells standard cells"
  exit 1
}
set gate_share [expr {100.0 * $gated / $flops}]
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
set gate_result [expr {$gate_share >= $gate_target ? "PASS" : "FAIL"}]
set slvt_result [expr {$slvt_share <= $slvt_target ? "PASS" : "FAIL"}]
puts [format "  %-30s %8s %8s %8s %8s %6s" Figure part whole share target result]
puts [format "  %-30s %8d %8d %7.2f%% %7s %6s" "flops behind a clock gate" $gated $flops $gate_share ">=$gate_target%" $gate_result]
puts [format "  %-30s %8d %8d %7.2f%% %7s %6s" "SLVT standard cells" [dict get $flavours SL] $cells $slvt_share "<=$slvt_target%" $slvt_result]

# Add the eight tiles to the top's own figures
# The tile run keeps its counts in UNIT_COUNTS, and the top run reads them
# back. The unit's row is for information, each level is judged alone.
if {[info exists ::env(UNIT_COUNTS)] && $::env(UNIT_COUNTS) ne ""} {
  if {$level eq "icx_tile"} {
    set stream [open $::env(UNIT_COUNTS) w]
    puts $stream "$gated $flops [dict get $flavours SL] $cells"
    close $stream
  } elseif {[file readable $::env(UNIT_COUNTS)]} {
    set stream [open $::env(UNIT_COUNTS)]
    lassign [gets $stream] tile_gated tile_flops tile_slvt tile_cells
    close $stream
    set unit_gated [expr {$gated + 8 * $tile_gated}]
    set unit_flops [expr {$flops + 8 * $tile_flops}]
    set unit_slvt [expr {[dict get $flavours SL] + 8 * $tile_slvt}]
    set unit_cells [expr {$cells + 8 * $tile_cells}]
    puts [format "  %-30s %8d %8d %7.2f%%" "unit flops behind a gate" $unit_gated $unit_flops \
      [expr {100.0 * $unit_gated / $unit_flops}]]
    puts [format "  %-30s %8d %8d %7.2f%%" "unit SLVT standard cells" $unit_slvt $unit_cells \
      [expr {100.0 * $unit_slvt / $unit_cells}]]
  } else {
    puts "gate_share: no tile counts in $::env(UNIT_COUNTS), unit figures not given"
  }
}
puts ""
if {$gate_result eq "FAIL" || $slvt_result eq "FAIL"} {
  incr failures
}
if {$failures > 0} {
  puts "gate_share: FAIL $level"
  exit 1
}
puts "gate_share: PASS $level"
