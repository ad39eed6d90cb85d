# Static IR-drop maps at 1.25 times full load

# Run in openroad with LEVEL (tile or top), ODB, SAIF and WINDOW_NS in the
# environment, and optionally SPEF and OUT_DIR:
#   openroad -exit -no_init scripts/ir_maps.tcl
# The tile runs first. It writes each copy's full-load power and its own
# drops to OUT_DIR/tile_results.txt, which the top reads.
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
proc input {variable {required 1}} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    if {$required} {
      puts "ir_maps: FAIL $variable not set"
      exit 1
    }
    return ""
  }
  if {[string match *_NS $variable]} {
    return $::env($variable)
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
set saif [input SAIF]
set window_ns [input WINDOW_NS]
set spef [input SPEF 0]
set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$root/build/ir"}]
file mkdir $out_dir
set tile_results $out_dir/tile_results.txt
if {$level eq "top" && ![file readable $tile_results]} {
  puts "ir_maps: FAIL $tile_results missing, run the tile first"
  exit 1
}

# Read the typical cells and the SRAMs' single view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_TT_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      puts "ir_maps: FAIL expected one $family $flavour TT library, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Load the layout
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
# so they take the extraction rules' figures.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the parasitics and the functional constraints
if {$spef ne ""} {
  read_spef $spef
} else {
  puts "ir_maps: no SPEF given, wire loads estimated from placement"
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $root/constraints/[dict get {tile icx_tile_func.sdc top icx_func.sdc} $level]

# Annotate the full-load window
source $root/scripts/saif_activity.tcl
set window_ps [expr {$window_ns * 1000.0}]
if {[catch {read_saif_activity $saif $window_ps} saif_nets]} {
  puts "ir_maps: FAIL $saif_nets"
  exit 1
}
puts "ir_maps: $saif_nets SAIF nets over $window_ns ns"
if {$level eq "tile"} {
  # Take the busiest copy for the tile's own map
  set copy_power {}
  for {set tile 0} {$tile < $tiles} {incr tile} {
    annotate_activity icx_tb/dut/u_tile$tile
    lappend copy_power [lindex [standard_power] 0]
    puts [format "ir_maps: u_tile%d full load %.3f mW" $tile [expr {[lindex $copy_power end] * 1e3}]]
  }
  set busiest [lsearch -exact $copy_power [tcl::mathfunc::max {*}$copy_power]]
  set counts [annotate_activity icx_tb/dut/u_tile$busiest]
  set scope "u_tile$busiest"
} else {
  set counts [annotate_activity icx_tb/dut]
  set scope "icx_tb/dut"
  set stream [open $tile_results]
  while {[gets $stream line] >= 0} {
    if {[regexp {^power (\d) (\S+)$} $line -> tile watts]} {
      set tile_power($tile) $watts
    } elseif {[regexp {^drop (VDD|VSS) (\S+)$} $line -> net percent]} {
      set tile_drop($net) $percent
    }
  }
  close $stream
  if {[array size tile_power] != $tiles || [array size tile_drop] != 2} {
    puts "ir_maps: FAIL $tile_results holds [array size tile_power] tile powers and [array size tile_drop] drops"
    exit 1
  }
}
puts "ir_maps: flops matched [dict get $counts flop_hits] of [dict get $counts flops] under $scope"
if {[dict get $counts flop_hits] == 0} {
  puts "ir_maps: FAIL no flop matched the SAIF"
  exit 1
}

# Set every instance's power to 1.25 times its full-load figure
# Each standard cell takes its own power from the annotated window. The SRAMs
# take the specification's figures and each tile copy its own full-load power.
set groups [dict create cells 0.0 srams 0.0 tiles 0.0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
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
  } else {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} {
      continue
    }
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    set group cells
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
    dict set groups $group [expr {[dict get $groups $group] + $scale * $watts}]
  }
}
set total [expr {[dict get $groups cells] + [dict get $groups srams] + [dict get $groups tiles]}]
puts [format "ir_maps: %s at %.2f x full load: cells %.2f mW, SRAMs %.2f mW, tiles %.2f mW, total %.2f mW" \
  $level $scale [expr {[dict get $groups cells] * 1e3}] [expr {[dict get $groups srams] * 1e3}] \
  [expr {[dict get $groups tiles] * 1e3}] [expr {$total * 1e3}]]

# Write the bump feed points of one rail
# The bumps lie on a 50 um grid from 25 um inside the die corner, VDD where
# the row and column numbers add up even, under a 16 um pad.
proc write_bumps {net voltage file} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set stream [open $file w]
  set count 0
  for {set column 0} {25.0 + 50.0 * $column < $width} {incr column} {
    for {set row 0} {25.0 + 50.0 * $row < $height} {incr row} {
      if {(($column + $row) % 2 == 0) == ($net eq "VDD")} {
        puts $stream [format "%.3f,%.3f,16.0,%.3f" [expr {25.0 + 50.0 * $column}] [expr {25.0 + 50.0 * $row}] $voltage]
        incr count
      }
    }
  }
  close $stream
  return $count
}

# Solve each rail and write its map
set table {}
set dropped [dict create]
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set map $out_dir/${level}_$net.csv
  file delete $map
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set arguments [list -net $net -voltage_file $map -error_file $out_dir/${level}_$net.rpt]
  if {$level eq "top"} {
    set bumps [write_bumps $net $voltage $out_dir/top_${net}_bumps.csv]
    puts "ir_maps: $net fed at $bumps bumps"
    lappend arguments -vsrc $out_dir/top_${net}_bumps.csv
  } else {
    puts "ir_maps: $net fed at the tile's supply pins"
  }
  if {[catch {analyze_power_grid {*}$arguments} message]} {
    fail "$net analysis stopped: $message"
    continue
  }

  # Find the worst drop in the map
  # The tool ties each tile's whole current to one node at the tile's centre,
  # which overstates the drop there, so those nodes are reported apart and the
  # top is judged at its own cells and SRAMs.
  set worst 0.0
  set where ""
  set lumped 0.0
  set lumped_where ""
  set nodes 0
  set stream [open $map]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      fail "unparsed line in $map: $line"
      break
    }
    lassign $fields instance terminal layer x y volts
    set drop [expr {abs($volts - $voltage)}]
    incr nodes
    if {$level eq "top" && [regexp {^u_tile\d$} $instance]} {
      if {$drop > $lumped} {
        set lumped $drop
        set lumped_where "$instance at $x $y"
      }
      continue
    }
    if {$drop > $worst} {
      set worst $drop
      set where "$instance at $x $y"
    }
  }
  close $stream
  if {$nodes == 0} {
    fail "$map holds no node"
    continue
  }
  set percent [expr {100.0 * $worst / $supply}]
  dict set dropped $net $percent
  set limit [dict get $limits $level]
  lappend table [list "$level $net" [format %.2f [expr {$worst * 1e3}]] [format %.3f $percent] $limit \
    [expr {$percent <= $limit ? "PASS" : "FAIL"}] $where]
  if {$level eq "top"} {
    lappend table [list "tile centre $net" [format %.2f [expr {$lumped * 1e3}]] \
      [format %.3f [expr {100.0 * $lumped / $supply}]] - "-" "$lumped_where, lumped, not judged"]
    set sum [expr {$percent + $tile_drop($net)}]
    lappend table [list "top and tile $net" [format %.2f [expr {$sum / 100.0 * $supply * 1e3}]] [format %.3f $sum] \
      [dict get $limits sum] [expr {$sum <= [dict get $limits sum] ? "PASS" : "FAIL"}] "tile's worst added"]
  }
}

# Keep the tile's figures for the top
if {$level eq "tile" && [dict size $dropped] == 2} {
  set stream [open $tile_results w]
  for {set tile 0} {$tile < $tiles} {incr tile} {
    puts $stream "power $tile [lindex $copy_power $tile]"
  }
  dict for {net percent} $dropped {
    puts $stream "drop $net $percent"
  }
  close $stream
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
puts "ir_maps: maps in $out_dir/${level}_VDD.csv and ${level}_VSS.csv"
if {[llength $table] == 0} {
  fail "no rail was solved"
}
if {$spef eq ""} {
  fail "no parasitics given"
}
if {$failures > 0} {
  puts "ir_maps: FAIL $level"
  exit 1
}
puts "ir_maps: PASS $level"
