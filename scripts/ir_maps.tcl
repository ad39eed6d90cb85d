# Static IR-drop maps at 1.25 times full load

# Run in openroad with LEVEL (tile or top), ODB and POWER (the cell list of
# the full-load window from scripts/power_ratio.sh) in the environment, and
# optionally OUT_DIR. The tile runs first and writes each copy's drops to
# OUT_DIR/tile_results.txt, which the top reads.
set scale 1.25
set supply 0.7
set limits {tile 0.5 top 2.5 sum 3.0}
set spill_sram_mw 9.0
set ucode_sram_mw 3.0
set tiles 8

set failures 0
proc fail {message} {
  global failures
  puts "ir_maps: FAIL $message"
  incr failures
}
proc input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ir_maps: FAIL $variable not set"
    exit 1
  }
  if {![file readable $::env($variable)]} {
    puts "ir_maps: FAIL $variable $::env($variable) is not readable"
    exit 1
  }
  return $::env($variable)
}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {tile top}} {
  puts "ir_maps: FAIL LEVEL must be tile or top, not '$level'"
  exit 1
}
set odb [input ODB]
set power_file [input POWER]
set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$root/build/ir"}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
file mkdir $out_dir
set tile_results $out_dir/tile_results.txt
if {$level eq "tile"} {
  file delete $tile_results
} elseif {![file readable $tile_results]} {
  puts "ir_maps: FAIL $tile_results missing, run the tile first"
  exit 1
}

# Load the layout
# No Liberty is read. With the cell libraries loaded, the solver drove about
# fifty times the set power into the tile's grid (1.25 A against 25 mA through
# its M5 to M6 vias) while its report still showed the set total.
puts "ir_maps: $level reading $odb"
read_db $odb
set block [ord::get_db_block]
set design [dict get {tile icx_tile top icx} $level]
if {[$block getName] ne $design} {
  puts "ir_maps: FAIL $odb holds [$block getName], not $design"
  exit 1
}

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the drop analysis (PSM-0021),
# so they take the extraction rules' 8.4 and 8.9 ohm/um at the 40 nm width.
foreach {layer ohms} {M8 0.336 M9 0.356} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {[$tech_layer getResistance] == 0.0} {
    $tech_layer setResistance $ohms
  }
}

# Read each cell's full-load power
# Tile cells are listed once for every copy, under the copy's name.
puts "ir_maps: $level reading $power_file"
set stream [open $power_file]
gets $stream header
if {![regexp {^# workload window } $header]} {
  puts "ir_maps: FAIL $power_file is not the full-load cell list ($header)"
  exit 1
}
for {set tile 0} {$tile < $tiles} {incr tile} {
  set tile_power($tile) 0.0
}
set listed 0
while {[gets $stream line] >= 0} {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
    puts "ir_maps: FAIL unparsed line in $power_file: $line"
    exit 1
  }
  lassign $line owner group master name watts
  if {[regexp {^u_tile(\d)$} $owner -> tile]} {
    set tile_power($tile) [expr {$tile_power($tile) + $watts}]
    if {$level eq "tile"} {
      regsub {^u_tile\d/} $name {} name
      set cell_power($tile,$name) $watts
      incr listed
    }
  } elseif {$level eq "top"} {
    set cell_power($name) $watts
    incr listed
  }
}
close $stream
puts "ir_maps: $level $listed cells listed"

# Match the list to the layout's instances
# Fill, tap and decap cells are not in the netlist and draw no current, and
# the blocks take their power below.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST CORE_DECAP}
set matched 0
set unlisted {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set key [expr {$level eq "tile" ? "0,$name" : $name}]
  if {[info exists cell_power($key)]} {
    incr matched
  } elseif {![$master isBlock] && [$master getType] ni $physical_types} {
    lappend unlisted "$name ([$master getName])"
  }
}
set expected [expr {$level eq "tile" ? $listed / $tiles : $listed}]
puts "ir_maps: $level matched $matched of $expected listed cells to the layout"
if {$matched != $expected || [llength $unlisted] > 0} {
  puts "ir_maps: FAIL the layout and the power list differ: [expr {$expected - $matched}] listed cells not placed,\
    [llength $unlisted] placed cells not listed ([lrange $unlisted 0 4])"
  exit 1
}

# Solve one rail and find its worst node
# Returns the worst drop in V, its place, the drop of every block node, and
# the tool's total power, which must agree with the power that was set.
proc solve {net voltage map arguments} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  file delete $map
  if {[catch {tee -variable report -quiet [list analyze_power_grid -net $net -voltage_file $map {*}$arguments]} message]} {
    error "$net analysis stopped: $message"
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> total]} {
    error "$net analysis gave no total power"
  }
  set worst 0.0
  set where ""
  set blocks [dict create]
  set nodes 0
  set stream [open $map]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $stream
      error "unparsed line in $map: $line"
    }
    lassign $fields instance terminal layer x y volts
    set instance [string map {\\ {}} $instance]
    set drop [expr {abs($volts - $voltage)}]
    incr nodes
    if {[regexp {^u_tile\d$} $instance]} {
      dict set blocks $instance $drop
    }
    if {$drop > $worst} {
      set worst $drop
      set where [list $instance $x $y]
    }
  }
  close $stream
  if {$nodes == 0} {
    error "$map holds no node"
  }
  return [list $worst $where $blocks $total]
}

# Draw one map
proc draw {map boxes level net voltage limit title worst where} {
  global python root supply
  lassign $where instance x y
  set png [file rootname $map].png
  set text [format "worst %.2f mV (%.3f%% of %.1f V) at %s (%.2f, %.2f)" [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}] $supply $instance $x $y]
  if {[catch {exec $python $root/scripts/ir_map_png.py --map $map --blocks $boxes --supply $voltage --limit $limit \
      --title $title --worst $text --worst-x $x --worst-y $y --bin [expr {$level eq "tile" ? 1.08 : 2.16}] \
      --width [expr {$level eq "tile" ? 900 : 1400}] --png $png 2>@1} message]} {
    fail "picture of $map: $message"
    return
  }
  puts $message
}

# Write the die and the blocks for the pictures
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set boxes $out_dir/${level}_blocks.txt
set stream [open $boxes w]
puts $stream [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "block %s %.3f %.3f %.3f %.3f" [string map {\\ {}} [$inst getName]] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $stream

set table {}
if {$level eq "tile"} {
  # Solve every copy with its own cells' power
  # The tile is fed at its supply pins, which the top's grid holds.
  set worst_copy [dict create VDD {-1 0.0} VSS {-1 0.0}]
  for {set tile 0} {$tile < $tiles} {incr tile} {
    set set_power 0.0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[info exists cell_power($tile,$name)]} {
        set watts [expr {$scale * $cell_power($tile,$name)}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set set_power [expr {$set_power + $watts}]
      }
    }
    puts [format "ir_maps: u_tile%d at %.2f x full load: %.3f mW" $tile $scale [expr {$set_power * 1e3}]]
    foreach {net voltage} [list VDD $supply VSS 0.0] {
      set map $out_dir/tile_u_tile${tile}_$net.csv
      if {[catch {solve $net $voltage $map {}} result]} {
        fail "u_tile$tile $result"
        continue
      }
      lassign $result worst where blocks total
      if {abs($total - $set_power) > 0.01 * $set_power} {
        fail "u_tile$tile $net solved at $total W, not the [format %.6f $set_power] W that was set"
      }
      set drop($tile,$net) [expr {100.0 * $worst / $supply}]
      set place($tile,$net) $where
      puts [format "ir_maps: u_tile%d %s worst %.3f mV (%.3f%%) at %s" $tile $net [expr {$worst * 1e3}] $drop($tile,$net) $where]
      if {$drop($tile,$net) > [lindex [dict get $worst_copy $net] 1]} {
        dict set worst_copy $net [list $tile $drop($tile,$net)]
      }
    }
  }

  # Judge the worst copy of each rail and draw it
  foreach {net voltage} [list VDD $supply VSS 0.0] {
    lassign [dict get $worst_copy $net] tile percent
    if {$tile < 0} {
      fail "no copy solved on $net"
      continue
    }
    set limit [dict get $limits tile]
    lappend table [list "tile $net" [format %.2f [expr {$percent / 100.0 * $supply * 1e3}]] [format %.3f $percent] $limit \
      [expr {$percent <= $limit ? "PASS" : "FAIL"}] "u_tile$tile, [join $place($tile,$net)]"]
    set map $out_dir/tile_$net.csv
    file copy -force $out_dir/tile_u_tile${tile}_$net.csv $map
    draw $map $boxes tile $net $voltage $limit "icx_tile $net at 1.25 x full load, copy u_tile$tile, the worst of eight" \
      [expr {$percent / 100.0 * $supply}] $place($tile,$net)
  }

  # Keep every copy's drops for the top
  if {[array size drop] == 2 * $tiles} {
    set stream [open $tile_results w]
    puts $stream "power_file $power_file [file mtime $power_file]"
    for {set tile 0} {$tile < $tiles} {incr tile} {
      puts $stream "drop $tile VDD $drop($tile,VDD)"
      puts $stream "drop $tile VSS $drop($tile,VSS)"
    }
    close $stream
  }
} else {
  # Read the tile copies' own drops
  set stream [open $tile_results]
  set tile_drop [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^power_file (\S+) (\d+)$} $line -> file mtime]} {
      if {$file ne $power_file || $mtime != [file mtime $power_file]} {
        puts "ir_maps: FAIL $tile_results was made from another power list ($file)"
        exit 1
      }
      set same_list 1
    } elseif {[regexp {^drop (\d) (VDD|VSS) (\S+)$} $line -> tile net percent]} {
      dict set tile_drop $tile,$net $percent
    } else {
      puts "ir_maps: FAIL unparsed line in $tile_results: $line"
      exit 1
    }
  }
  close $stream
  if {![info exists same_list] || [dict size $tile_drop] != 2 * $tiles} {
    puts "ir_maps: FAIL $tile_results holds [dict size $tile_drop] of [expr {2 * $tiles}] drops"
    exit 1
  }

  # Set every instance's power to 1.25 times its full-load figure
  # Each tile copy takes the sum of its own cells, and the SRAMs take the
  # specification's figures, every spill SRAM as enabled.
  set groups [dict create cells 0.0 srams 0.0 tiles 0.0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x128"} {
      set watts [expr {$spill_sram_mw * 1e-3}]
      set group srams
    } elseif {$master eq "fakeram7_256x32"} {
      set watts [expr {$ucode_sram_mw * 1e-3}]
      set group srams
    } elseif {$master eq "icx_tile"} {
      if {![regexp {^u_tile(\d)$} $name -> tile]} {
        puts "ir_maps: FAIL tile instance $name has no copy number"
        exit 1
      }
      set watts $tile_power($tile)
      set group tiles
    } elseif {[info exists cell_power($name)]} {
      set watts $cell_power($name)
      set group cells
    } else {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $watts}]
    dict set groups $group [expr {[dict get $groups $group] + $scale * $watts}]
  }
  set total [expr {[dict get $groups cells] + [dict get $groups srams] + [dict get $groups tiles]}]
  puts [format "ir_maps: top at %.2f x full load: cells %.2f mW, SRAMs %.2f mW, tiles %.2f mW, total %.2f mW" \
    $scale [expr {[dict get $groups cells] * 1e3}] [expr {[dict get $groups srams] * 1e3}] \
    [expr {[dict get $groups tiles] * 1e3}] [expr {$total * 1e3}]]

  # Write the bump feed points of one rail
  # The bumps lie on a 50 um grid from 25 um inside the die corner, VDD where
  # the row and column numbers add up even, and a bump whose 16 um pad would
  # cross the die edge is not placed (scripts/bump_sources.tcl).
  proc write_bumps {net voltage file} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set stream [open $file w]
    set count 0
    for {set column 0} {25.0 + 50.0 * $column + 8.0 <= $width} {incr column} {
      for {set row 0} {25.0 + 50.0 * $row + 8.0 <= $height} {incr row} {
        if {(($column + $row) % 2 == 0) == ($net eq "VDD")} {
          puts $stream [format "%.3f,%.3f,16.0,%.3f" [expr {25.0 + 50.0 * $column}] [expr {25.0 + 50.0 * $row}] $voltage]
          incr count
        }
      }
    }
    close $stream
    return $count
  }

  # Solve each rail, then add each copy's own drop to the top's at that copy
  # The tool spreads a tile's current over the tile's supply pins and reports
  # one node for them, which is the top's drop at that copy.
  foreach {net voltage} [list VDD $supply VSS 0.0] {
    set bumps [write_bumps $net $voltage $out_dir/top_${net}_bumps.csv]
    puts "ir_maps: $net fed at $bumps bumps"
    set map $out_dir/top_$net.csv
    if {[catch {solve $net $voltage $map [list -vsrc $out_dir/top_${net}_bumps.csv]} result]} {
      fail "top $result"
      continue
    }
    lassign $result worst where blocks total_solved
    if {abs($total_solved - $total) > 0.01 * $total} {
      fail "top $net solved at $total_solved W, not the [format %.6f $total] W that was set"
    }
    if {[dict size $blocks] != $tiles} {
      fail "top $net map holds [dict size $blocks] tile nodes, not $tiles"
      continue
    }
    set percent [expr {100.0 * $worst / $supply}]
    set limit [dict get $limits top]
    lappend table [list "top $net" [format %.2f [expr {$worst * 1e3}]] [format %.3f $percent] $limit \
      [expr {$percent <= $limit ? "PASS" : "FAIL"}] [join $where]]
    set sum_worst -1.0
    dict for {instance top_drop} $blocks {
      regexp {(\d)$} $instance -> tile
      set top_percent [expr {100.0 * $top_drop / $supply}]
      set sum [expr {$top_percent + [dict get $tile_drop $tile,$net]}]
      puts [format "ir_maps: %s %s top %.3f%% + tile %.3f%% = %.3f%%" $instance $net $top_percent \
        [dict get $tile_drop $tile,$net] $sum]
      if {$sum > $sum_worst} {
        set sum_worst $sum
        set sum_where [format "%s (top %.3f%%, tile %.3f%%)" $instance $top_percent [dict get $tile_drop $tile,$net]]
      }
    }
    set limit [dict get $limits sum]
    lappend table [list "top and tile $net" [format %.2f [expr {$sum_worst / 100.0 * $supply * 1e3}]] [format %.3f $sum_worst] \
      $limit [expr {$sum_worst <= $limit ? "PASS" : "FAIL"}] $sum_where]
    draw $map $boxes top $net $voltage [dict get $limits top] "icx $net at 1.25 x full load, tiles and SRAMs at their supply node" \
      $worst $where
  }
}

# Report
puts ""
puts [format "Static drop at %.2f x full load, %.2f V supply, typical corner" $scale $supply]
puts [format "  %-18s %9s %9s %9s %6s  %s" Rail "drop mV" "drop %" "limit %" result "worst node"]
foreach row $table {
  lassign $row label millivolts percent limit result where
  puts [format "  %-18s %9s %9s %9s %6s  %s" $label $millivolts $percent $limit $result $where]
  if {$result eq "FAIL"} {
    incr failures
  }
}
puts ""
puts "ir_maps: maps and pictures in $out_dir/${level}_VDD and ${level}_VSS (.csv, .png)"
if {[llength $table] < ($level eq "tile" ? 2 : 4)} {
  fail "a rail was not solved"
}
if {$failures > 0} {
  puts "ir_maps: FAIL $level"
  exit 1
}
puts "ir_maps: PASS $level"
