# Floorplan and structural targets

# Run from the project root with LEVEL (tile or top), ODB and CONFIG set, and
# BENCH_LOG or FLOORPLAN_ODB if wanted:
#   openroad -threads 1 -exit -no_init scripts/check_targets.tcl
set rows {}

proc say {message} {
  puts "check_targets: $message"
  flush stdout
}

proc stop {message} {
  say "FAIL $message"
  exit 1
}

# Add a row to the table: PASS, FAIL, INFO (reported only) or SKIP (not
# measurable on this database, which fails the run)
proc row {name wanted measured status} {
  global rows
  lappend rows [list $status $name $wanted $measured]
}

proc judge {condition} {
  return [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc first_of {items} {
  return [expr {[llength $items] ? ", first: [lindex $items 0]" : ""}]
}

# Check the inputs
foreach variable {LEVEL ODB CONFIG} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable not set"
  }
}
set level $::env(LEVEL)
if {$level ni {tile top}} {
  stop "LEVEL is '$level', not tile or top"
}
foreach file [list $::env(ODB) $::env(CONFIG)] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}
set bench_log [expr {[info exists ::env(BENCH_LOG)] ? $::env(BENCH_LOG) : ""}]
if {$bench_log ne "" && (![file readable $bench_log] || [file size $bench_log] == 0)} {
  stop "bench log $bench_log is missing or empty"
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

# Load the database
say "$level: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(ODB) holds no block"
}
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
say "$level: block [$block getName], [llength [$block getInsts]] instances, die [um [$die dx]] x [um [$die dy]] um"

proc layer_number {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    return -1
  }
  return [$layer getRoutingLevel]
}

proc edge_of {box die} {
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

# Check the routing layer settings against the signal layers
proc check_layer_settings {lowest highest} {
  global settings
  set found {}
  set good 1
  foreach {name wanted} [list MIN_ROUTING_LAYER $lowest MAX_ROUTING_LAYER $highest] {
    if {![dict exists $settings $name]} {
      lappend found "$name unset"
      set good 0
      continue
    }
    set value [dict get $settings $name]
    lappend found "$name $value"
    if {$value ne $wanted} {
      set good 0
    }
  }
  row "routing layer settings" "$lowest to $highest in [file tail $::env(CONFIG)]" [join $found ", "] \
    [expr {$good ? "PASS" : "FAIL"}]
}

# Measure the signal layers of the pins and the routed wires
# Only the lower end is judged here. Sign-off's routing check holds every
# signal wire and port to the top layer, so the upper end is only reported.
proc check_signal_layers {lowest} {
  set block [ord::get_db_block]
  set floor [layer_number $lowest]
  set pin_layers {}
  set low_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        dict set pin_layers $name 1
        if {[layer_number $name] < $floor} {
          lappend low_pins "[$bterm getName] on $name"
        }
      }
    }
  }
  set pin_span [lsort -command {apply {{a b} {expr {[layer_number $a] - [layer_number $b]}}}} [dict keys $pin_layers]]
  row "signal pin layers" "$lowest and above" "[join $pin_span " "], [llength $low_pins] below $lowest[first_of $low_pins]" \
    [judge {[llength $pin_span] > 0 && [llength $low_pins] == 0}]

  # Sum the routed length of every signal net by layer
  set routed 0
  set connecting 0
  set length [dict create]
  set patches [dict create]
  # One decoder serves every net; deleting decoders by hand double-freed them.
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr connecting
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set previous ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                          $::odb::dbWireDecoder_VWIRE]} {
        set previous ""
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        set layer [[$decoder getLayer] getName]
        if {$previous ne ""} {
          lassign $previous x y previous_layer
          set step [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$step > 0 && $previous_layer eq $layer} {
            dict incr length $layer $step
          }
        }
        set previous [list {*}[lrange $point 0 1] $layer]
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        if {$previous ne ""} {
          lset previous 2 [[$decoder getLayer] getName]
        }
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        dict incr patches [[$decoder getLayer] getName]
      }
    }
  }
  if {$routed == 0} {
    row "signal wire layers" "$lowest and above" "no routed signal net in this database" SKIP
    return
  }
  set low {}
  set span {}
  foreach layer [lsort -command {apply {{a b} {expr {[layer_number $a] - [layer_number $b]}}}} [dict keys $length]] {
    lappend span [format "%s %.0f" $layer [um [dict get $length $layer]]]
    if {[layer_number $layer] < $floor} {
      lappend low $layer
    }
  }
  foreach layer [dict keys $patches] {
    if {[layer_number $layer] < $floor && $layer ni $low} {
      lappend low "$layer patches"
    }
  }
  row "signal wire layers" "$lowest and above" \
    "$routed of $connecting nets routed, um by layer: [join $span ", "][expr {[llength $low] ? ", below $lowest: [join $low " "]" : ""}]" \
    [judge {[llength $span] > 0 && [llength $low] == 0}]
}

# Find what drives a net through buffers and inverters
# Returns {port NAME inversions}, {flop INST PIN inversions},
# {logic INST inversions} or {none "" inversions}.
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      return [list flop $inst $pin $inversions]
    }
    if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
      return [list logic $inst $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return [list none "" $inversions]
}

# Collect the ports and flops in the combinational fan-in of a net
proc fan_in {net} {
  set ports {}
  set flops {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] && [dict size $seen] < 2000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [list [lsort -unique $ports] [lsort -unique $flops]]
}

# Follow a lane output back to its input, counting the registers
proc lane_path {output_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $output_name]
  if {$bterm eq "NULL"} {
    return [list 0 "" 0 "no port"]
  }
  set registers 0
  set inversions 0
  set net [$bterm getNet]
  while {1} {
    set found [trace_back $net]
    set kind [lindex $found 0]
    if {$kind eq "flop"} {
      lassign $found kind inst pin steps
      incr registers
      incr inversions [expr {$steps + ([string match QN* $pin] ? 1 : 0)}]
      if {$registers > 4} {
        return [list $registers "" $inversions "more than four registers"]
      }
      set data [$inst findITerm D]
      if {$data eq "NULL"} {
        return [list $registers "" $inversions "[$inst getName] has no D pin"]
      }
      set net [$data getNet]
      continue
    }
    incr inversions [lindex $found end]
    if {$kind eq "port"} {
      return [list $registers [lindex $found 1] $inversions ""]
    }
    if {$kind eq "logic"} {
      return [list $registers "" $inversions "logic at [[lindex $found 1] getName] ([[[lindex $found 1] getMaster] getName])"]
    }
    return [list $registers "" $inversions "undriven net"]
  }
}

# Check one SRF lane: every data bit and the valid through exactly one register
proc check_lane {lane} {
  set block [ord::get_db_block]
  set input [expr {$lane eq "srf_rd" ? "srf_rd_in" : "srf_wr_in"}]
  set output [expr {$lane eq "srf_rd" ? "srf_rd_out" : "srf_wr_out"}]
  set bits 0
  set good 0
  set misses {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${output}_data\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} continue
    incr bits
    lassign [lane_path [$bterm getName]] registers source inversions problem
    set wanted "${input}_data\[$bit\]"
    if {$registers == 1 && $source eq $wanted && $inversions % 2 == 0} {
      incr good
    } elseif {$problem ne ""} {
      lappend misses "[$bterm getName]: $registers registers, then $problem"
    } elseif {$source ne $wanted} {
      lappend misses "[$bterm getName] from $source"
    } else {
      lappend misses "[$bterm getName]: $registers registers, [expr {$inversions % 2 ? "inverted" : "not inverted"}]"
    }
  }
  set inputs [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] "^${input}_data\\\["]]

  # Follow the valid, whose register takes the lane reset through logic
  set valid_ok 0
  set valid_note "no ${output}_valid port"
  set valid [$block findBTerm ${output}_valid]
  if {$valid ne "NULL"} {
    set found [trace_back [$valid getNet]]
    if {[lindex $found 0] ne "flop"} {
      set valid_note "${output}_valid not driven by a register"
    } else {
      set register [lindex $found 1]
      lassign [fan_in [[$register findITerm D] getNet]] ports flops
      set twice {}
      foreach flop $flops {
        if {"${input}_valid" in [lindex [fan_in [[$flop findITerm D] getNet]] 0]} {
          lappend twice [$flop getName]
        }
      }
      if {"${input}_valid" ni $ports} {
        set valid_note "${input}_valid does not reach [$register getName] without a register"
      } elseif {[llength $twice]} {
        set valid_note "${input}_valid also passes [lindex $twice 0]"
      } else {
        set valid_ok 1
        set valid_note "valid through [$register getName]"
      }
    }
  }
  row "SRF [expr {$lane eq "srf_rd" ? "read" : "write"}] lane stage" "each bit and the valid through one register" \
    "$good of $bits data bits ($inputs inputs), $valid_note[first_of $misses]" \
    [judge {$bits > 0 && $good == $bits && $inputs == $bits && $valid_ok}]
}

# Read a constant from an RTL file
proc rtl_constant {file pattern} {
  if {![file readable $file]} {
    return ""
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp $pattern $text -> value]} {
    return $value
  }
  return ""
}

# Check the exchange latency constants and the bench log
proc check_latency {bench_log} {
  # Four edges and the spine centre register (specification, Exchange
  # pipeline); the requirement allows at most six
  set wanted 5
  set found {}
  set good 1
  set package [rtl_constant rtl/icx_pkg.sv {localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*;}]
  if {$package ne ""} {
    lappend found "icx_pkg $package"
    if {$package != $wanted} {
      set good 0
    }
  } elseif {![file readable rtl/icx_pkg.sv]} {
    lappend found "rtl/icx_pkg.sv missing"
    set good 0
  }
  foreach {label file pattern} {
    icx_sequencer rtl/top/icx_sequencer.sv {localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*;}
    reference_model model/icx_ref_pkg.sv {localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*;}
  } {
    set value [rtl_constant $file $pattern]
    if {$value eq ""} {
      lappend found "$label unread"
      set good 0
      continue
    }
    lappend found "$label $value"
    if {$value != $wanted} {
      set good 0
    }
  }

  # The tile adds its spine stages to a base of four
  set base [rtl_constant rtl/tile/icx_tile.sv {localparam\s+int\s+LATENCY\s*=\s*(\d+)\s*\+\s*SPINE_STAGES\s*;}]
  set stages [rtl_constant rtl/tile/icx_tile.sv {parameter\s+int\s+SPINE_STAGES\s*=\s*(\d+)}]
  if {$base eq "" || $stages eq ""} {
    lappend found "icx_tile unread"
    set good 0
  } else {
    lappend found "icx_tile $base+$stages"
    if {$base + $stages != $wanted} {
      set good 0
    }
  }
  # The receive side takes the tile's figure, not its own default
  set bound [rtl_constant rtl/tile/icx_tile.sv {icx_tile_recv\s*#\s*\([^;]*\.LATENCY\s*\(\s*(\w+)\s*\)}]
  if {$bound eq "LATENCY"} {
    lappend found "icx_tile_recv bound to icx_tile"
  } else {
    lappend found "icx_tile_recv [expr {$bound eq "" ? "not bound" : "bound to $bound"}]"
    set good 0
  }
  if {$package eq ""} {
    lappend found "none in icx_pkg"
  }
  row "exchange latency L" "$wanted cycles in the RTL" [join $found ", "] [expr {$good ? "PASS" : "FAIL"}]
  if {$bench_log eq ""} {
    row "bench figures" "reported when a log is given" "no bench log given" INFO
    return
  }

  # Report the bench's figures, which its latency assertions stand behind
  set handle [open $bench_log]
  set figures {}
  set passed 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^FIGURE\s+(\S+)\s+(\S+)} $line -> name value]} {
      lappend figures "$name $value"
    } elseif {[regexp {^BENCH PASS} $line]} {
      set passed 1
    }
  }
  close $handle
  row "bench figures" "BENCH PASS and its figures" \
    "[expr {$passed ? "BENCH PASS" : "no BENCH PASS line"}], [expr {[llength $figures] ? [join $figures ", "] : "no FIGURE line"}] ([file tail $bench_log])" \
    [judge {$passed && [llength $figures] > 0}]
}

# Utilization of standard cells, without fill, decap and taps, over the core
proc cell_utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100 * $area / ([$core dx] * double([$core dy]))}]
}

if {$level eq "tile"} {

  # Check the outline
  say "tile: outline and utilization"
  set width [um [$die dx]]
  set height [um [$die dy]]
  row "outline" "2:1, long edges north and south" [format "%.3f x %.3f um, %.3f:1" $width $height [expr {$width / $height}]] \
    [judge {abs($width - 2 * $height) < 0.01 && $width > $height}]

  # Measure the starting utilization on the floorplan beside the database
  set floorplan_odb [file join [file dirname $::env(ODB)] 2_1_floorplan.odb]
  if {[info exists ::env(FLOORPLAN_ODB)] && $::env(FLOORPLAN_ODB) ne ""} {
    set floorplan_odb $::env(FLOORPLAN_ODB)
  }
  if {![file readable $floorplan_odb]} {
    row "starting utilization" "52%" "no floorplan database $floorplan_odb" FAIL
  } else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_odb
    set start [cell_utilization [[$floorplan_db getChip] getBlock]]
    row "starting utilization" "52%, within 1 point" [format "%.1f%% (%s)" $start [file tail $floorplan_odb]] \
      [judge {abs($start - 52) <= 1.0}]
  }
  row "placed utilization" "reported" [format "%.1f%% of the core (%s)" [cell_utilization $block] [file tail $::env(ODB)]] INFO

  # Sort every signal pin by the edge that it is on
  say "tile: pin sides"
  set groups {
    north {spine_* srf_rd_in_* srf_wr_out_*}
    south {clu_* srf_rd_out_* srf_wr_in_*}
    west {spill_* ctl_* tile_id* clk rst_n scan_*}
  }
  array set total {north 0 south 0 west 0}
  array set placed {north 0 south 0 west 0}
  array set misses {north {} south {} west {}}
  set ungrouped {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {edge patterns} $groups {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $edge
        }
      }
    }
    if {$side eq ""} {
      lappend ungrouped $name
      continue
    }
    incr total($side)
    set edges {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend edges [edge_of $box $die]
      }
    }
    if {[llength $edges] && [llength [lsort -unique $edges]] == 1 && [lindex $edges 0] eq $side} {
      incr placed($side)
    } else {
      lappend misses($side) "$name on [expr {[llength $edges] ? [join [lsort -unique $edges] ","] : "no pin"}]"
    }
  }
  foreach {edge patterns} $groups {
    row "$edge pins" "[join $patterns ", "]" "$placed($edge) of $total($edge)[first_of $misses($edge)]" \
      [judge {$total($edge) > 0 && $placed($edge) == $total($edge)}]
  }
  row "pins outside the groups" "none" "[llength $ungrouped][first_of $ungrouped]" [judge {[llength $ungrouped] == 0}]

  # Check the layers
  say "tile: layers"
  check_layer_settings M2 M6
  check_signal_layers M2

  # Trace the SRF lanes
  say "tile: SRF lane stages"
  check_lane srf_rd
  check_lane srf_wr

} else {

  # Find the tiles and the SRAMs
  say "top: tile row"
  set tiles {}
  set spill_srams {}
  set ucode_srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "icx_tile"} {
      lappend tiles $inst
    } elseif {[string match fakeram*_256x128 $master]} {
      lappend spill_srams $inst
    } elseif {[string match fakeram*_256x32 $master]} {
      lappend ucode_srams $inst
    }
  }

  # Check the tile row
  array set tile_at {}
  set bad_names {}
  foreach inst $tiles {
    if {[regexp {u_tile(\d+)$} [$inst getName] -> index]} {
      set tile_at($index) $inst
    } else {
      lappend bad_names [$inst getName]
    }
  }
  set ys {}
  set turned {}
  set unplaced {}
  foreach inst $tiles {
    lappend ys [[$inst getBBox] yMin]
    if {[$inst getOrient] ne "R0"} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {![$inst isPlaced]} {
      lappend unplaced "[$inst getName] unplaced"
    }
  }
  set ys [lsort -unique $ys]
  set ordered [lmap inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles] {$inst getName}]
  set named [lmap index [lsort -integer [array names tile_at]] {$tile_at($index) getName}]
  set complete [expr {[llength $tiles] == 8 && [array size tile_at] == 8 && [lsort -integer [array names tile_at]] eq {0 1 2 3 4 5 6 7}}]
  row "tile row" "8 in one row, R0, u_tile0 to 7 west to east" \
    "[llength $tiles] tiles, [llength $ys] row[expr {[llength $ys] == 1 ? [format " at y %.3f um" [um [lindex $ys 0]]] : "s"}], [llength $turned] not R0, [expr {$ordered eq $named ? "in order" : "out of order"}][first_of [concat $unplaced $turned $bad_names]]" \
    [judge {$complete && [llength $ys] == 1 && [llength $turned] == 0 && [llength $unplaced] == 0 && $ordered eq $named}]
  if {!$complete} {
    stop "the tile row is incomplete, so the channels and SRAMs cannot be measured"
  }

  # Measure the channels and the end margins
  # The row is snapped to the tile pins' track grid, so each space is held
  # to within 0.5 um of 12 um, and a channel to at most 12 um.
  for {set k 0} {$k < 7} {incr k} {
    set channel [um [expr {[[$tile_at([expr {$k + 1}]) getBBox] xMin] - [[$tile_at($k) getBBox] xMax]}]]
    row "channel tile $k to [expr {$k + 1}]" "11.5 to 12 um" [format "%.3f um" $channel] \
      [judge {$channel <= 12.0 && $channel >= 11.5}]
  }
  set west [um [expr {[[$tile_at(0) getBBox] xMin] - [$core xMin]}]]
  row "west margin" "12 um from the core" [format "%.3f um (%.3f from the die)" $west [um [expr {[[$tile_at(0) getBBox] xMin] - [$die xMin]}]]] \
    [judge {abs($west - 12.0) <= 0.5}]
  set east [um [expr {[$core xMax] - [[$tile_at(7) getBBox] xMax]}]]
  row "east margin" "reported" [format "%.3f um from the core" $east] INFO

  # Check each spill SRAM over the west end of its tile
  # The band ends under the 5 um north port strip, so an SRAM at the band's
  # north edge lies within 6 um of the core's north edge.
  say "top: SRAMs"
  set tile_top [[$tile_at(0) getBBox] yMax]
  set tile_width [[$tile_at(0) getBBox] getDX]
  array set sram_of {}
  foreach inst $spill_srams {
    if {[regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index] && ![info exists sram_of($index)]} {
      set sram_of($index) $inst
    } else {
      row "spill SRAM [$inst getName]" "one per tile" "no tile index, or a second SRAM for one tile" FAIL
    }
  }
  for {set k 0} {$k < 8} {incr k} {
    if {![info exists sram_of($k)]} {
      row "spill SRAM $k" "over the west end of tile $k" "missing" FAIL
      continue
    }
    set box [$sram_of($k) getBBox]
    set tile_box [$tile_at($k) getBBox]
    set offset [um [expr {[$box xMin] - [$tile_box xMin]}]]
    set reach [um [expr {[$box xMax] - [$tile_box xMin]}]]
    set below_top [um [expr {[$core yMax] - [$box yMax]}]]
    row "spill SRAM $k" "R0, band's north edge, west quarter of tile $k" \
      [format "%s, x %+.3f um from the tile's west edge, %.3f um under the core's north edge" [$sram_of($k) getOrient] $offset $below_top] \
      [judge {[$sram_of($k) getOrient] eq "R0" && [$sram_of($k) isPlaced] && $offset >= 0 && $reach <= [um $tile_width] / 4
              && $below_top >= 0 && $below_top <= 6.0 && [$box yMin] > $tile_top}]
  }

  # Check the microcode SRAM near the centre
  if {[llength $ucode_srams] != 1} {
    row "microcode SRAM" "one, at the centre" "[llength $ucode_srams] found" FAIL
  } else {
    set sram [lindex $ucode_srams 0]
    set box [$sram getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set channel_centre [expr {([[$tile_at(3) getBBox] xMax] + [[$tile_at(4) getBBox] xMin]) / 2.0}]
    set farthest [um [expr {max($centre - [[$tile_at(0) getBBox] xMin], [[$tile_at(7) getBBox] xMax] - $centre)}]]
    row "microcode SRAM" "over tiles 3 and 4, tile ends within 450 um" \
      [format "%s, centre %+.3f um from the channel between tiles 3 and 4, farthest tile end %.1f um" \
        [$sram getOrient] [um [expr {$centre - $channel_centre}]] $farthest] \
      [judge {[$sram getOrient] in {R0 MY} && [$sram isPlaced] && [$box yMin] > $tile_top && $farthest <= 450.0
              && [$box xMax] > [[$tile_at(3) getBBox] xMin] && [$box xMin] < [[$tile_at(4) getBBox] xMax]}]
  }

  # Match every south port to the tile pin that it serves
  # Tile k owns bits [w*k +: w] of each bus, where w is the bus width at the tile.
  say "top: south ports"
  set tile_master [$tile_at(0) getMaster]
  set south_patterns {clu_* srf_rd_out_* srf_wr_in_*}
  set width [dict create]
  set tile_pins 0
  foreach mterm [$tile_master getMTerms] {
    set name [$mterm getName]
    set south 0
    foreach pattern $south_patterns {
      if {[string match $pattern $name]} {
        set south 1
      }
    }
    if {!$south} continue
    incr tile_pins
    dict incr width [regsub {\[\d+\]$} $name ""]
  }
  set ports 0
  set matched 0
  set worst 0.0
  set worst_port ""
  set misses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set south 0
    foreach pattern $south_patterns {
      if {[string match $pattern $name]} {
        set south 1
      }
    }
    if {!$south} continue
    incr ports
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] || ![dict exists $width $bus]} {
      lappend misses "$name has no tile pin"
      continue
    }
    set bus_width [dict get $width $bus]
    set k [expr {$bit / $bus_width}]
    set pin_name [expr {$bus_width == 1 ? $bus : "$bus\[[expr {$bit % $bus_width}]\]"}]
    if {![info exists tile_at($k)] || [set iterm [$tile_at($k) findITerm $pin_name]] eq "NULL"} {
      lappend misses "$name has no tile pin"
      continue
    }
    set boxes [lmap bpin [$bterm getBPins] {lindex [$bpin getBoxes] 0}]
    if {[llength $boxes] != 1 || [edge_of [lindex $boxes 0] $die] ne "south"} {
      lappend misses "$name not on the south edge"
      continue
    }
    set box [lindex $boxes 0]
    set pin_box [$iterm getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$pin_box xMin] + [$pin_box xMax]) / 2.0)}]]
    set pitch [um [[$box getTechLayer] getPitch]]
    if {$offset > $worst} {
      set worst $offset
      set worst_port $name
    }
    if {$offset <= $pitch / 2} {
      incr matched
    } else {
      lappend misses [format "%s %.3f um off" $name $offset]
    }
  }
  row "south ports" "under the matching tile pins, nearest track" \
    [format "%d of %d ports (tiles have %d south pins), worst x offset %.3f um%s%s" $matched $ports [expr {8 * $tile_pins}] $worst \
      [expr {$worst_port ne "" ? " at $worst_port" : ""}] [first_of $misses]] \
    [judge {$ports > 0 && $matched == $ports && $ports == 8 * $tile_pins}]

  # Check the layers
  say "top: layers"
  check_layer_settings M2 M7
  check_signal_layers M2

  # Hold M8 and M9 to the supply mesh
  set layers_of [dict create]
  set strays {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [[$sbox getTechLayer] getName]
        dict set layers_of [$net getName] $layer 1
        if {$layer in {M8 M9} && [$net getSigType] ni {POWER GROUND}} {
          lappend strays "[$net getName] on $layer"
        }
      }
    }
  }
  set carried {}
  set meshes 0
  foreach net [dict keys $layers_of] {
    set upper {}
    foreach layer {M8 M9} {
      if {[dict exists $layers_of $net $layer]} {
        lappend upper $layer
      }
    }
    lappend carried "$net [expr {[llength $upper] ? [join $upper " "] : "none"}]"
    if {[llength $upper] == 2 && [[$block findNet $net] getSigType] in {POWER GROUND}} {
      incr meshes
    }
  }
  row "M8 and M9" "supply mesh only" "supply stripes: [join $carried ", "], [llength $strays] non-supply special wires[first_of $strays]" \
    [judge {$meshes >= 2 && [llength $strays] == 0}]

  # Check the exchange latency
  say "top: exchange latency"
  check_latency $bench_log
}

# Print the table
set counts [dict create PASS 0 FAIL 0 INFO 0 SKIP 0]
puts ""
puts [format "%-6s %-28s %-48s %s" Result Target Wanted Measured]
foreach item $rows {
  lassign $item status name wanted measured
  dict incr counts $status
  puts [format "%-6s %-28s %-48s %s" $status $name $wanted $measured]
}
puts ""
set summary "[dict get $counts PASS] passed, [dict get $counts FAIL] failed, [dict get $counts SKIP] not measurable, [dict get $counts INFO] reported"
if {[dict get $counts FAIL] > 0} {
  say "$level FAIL ($summary)"
  exit 1
}
if {[dict get $counts SKIP] > 0} {
  say "$level INCOMPLETE ($summary)"
  exit 1
}
say "$level PASS ($summary)"
