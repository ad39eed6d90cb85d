# Power of one workload window on the routed netlists

# Check the inputs
foreach variable {SAIF WINDOW_NS WORKLOAD TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "power_ratio: FAIL $variable not set"
    exit 1
  }
  if {$variable ni {WINDOW_NS WORKLOAD} && ![file readable $::env($variable)]} {
    puts "power_ratio: FAIL $variable $::env($variable) is not readable"
    exit 1
  }
}
set workload $::env(WORKLOAD)
set window_ps [expr {$::env(WINDOW_NS) * 1000.0}]
set tiles 8

# Read the typical cells and the SRAMs' single view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_TT_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      puts "power_ratio: FAIL expected one $family $flavour TT library, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Read the window's toggle counts
source [file join [file dirname [info script]] saif_activity.tcl]
puts "power_ratio: $workload reading $::env(SAIF)"
if {[catch {read_saif_activity $::env(SAIF) $window_ps} saif_nets]} {
  puts "power_ratio: FAIL $saif_nets"
  exit 1
}
puts "power_ratio: $workload $saif_nets SAIF nets over [format %.1f [expr {$window_ps / 1000.0}]] ns"

# Link the top with its eight tile copies
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design icx
read_sdc $::env(SDC)
for {set tile 0} {$tile < $tiles} {incr tile} {
  if {[llength [get_cells -quiet u_tile$tile]] != 1} {
    puts "power_ratio: FAIL the top netlist has no u_tile$tile"
    exit 1
  }
}

# Read the parasitics of the top and of every tile copy
puts "power_ratio: $workload reading parasitics"
read_spef $::env(TOP_SPEF)
for {set tile 0} {$tile < $tiles} {incr tile} {
  read_spef -path u_tile$tile $::env(TILE_SPEF)
}

# Annotate the unit, each tile copy from its own scope in the bench
puts "power_ratio: $workload annotating icx and its eight tiles"
set counts [annotate_activity icx_tb/dut]
set all_pins [llength [get_pins -hierarchical * -filter "direction==output && is_hierarchical==0"]]
incr all_pins [llength [get_ports * -filter "direction==input"]]
set flop_hits [dict get $counts flop_hits]
set flops [dict get $counts flops]
set annotated [expr {[dict get $counts port_hits] + $flop_hits + [dict get $counts pin_hits]}]
puts [format "power_ratio: %s flops matched %d of %d" $workload $flop_hits $flops]
foreach name [lrange [dict get $counts flop_misses] 0 9] {
  puts "power_ratio: $workload flop without activity: $name"
}
puts [format "power_ratio: %s input ports matched %d of %d" $workload [dict get $counts port_hits] [dict get $counts ports]]
puts [format "power_ratio: %s clock-gate and SRAM outputs matched %d of %d" $workload [dict get $counts pin_hits] [dict get $counts pins]]
puts [format "power_ratio: %s annotated %d of %d cell outputs and input ports (%.1f%%)" $workload $annotated $all_pins \
  [expr {100.0 * $annotated / max($all_pins, 1)}]]

# A flop without activity takes the tool's default, so more than a few mean
# that the netlist and the bench no longer agree.
if {$flop_hits == 0 || $flops - $flop_hits > 0.001 * $flops} {
  puts "power_ratio: FAIL $workload matched $flop_hits of $flops flops"
  exit 1
}
if {[dict get $counts port_hits] != [dict get $counts ports] || [dict get $counts pin_hits] != [dict get $counts pins]} {
  puts "power_ratio: FAIL $workload left input ports or clock-gate and SRAM outputs without activity"
  exit 1
}

# Sum every cell by level and group
# A cell whose outputs all carry a clock belongs to the clock network, as in
# the tool's own grouping, which the sums are checked against below.
set scene [sta::cmd_scene]
set levels [list top]
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend levels u_tile$tile
}
foreach level $levels {
  foreach group {sequential combinational clock macro leakage} {
    set power($level,$group) 0.0
  }
}
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
  set instances [open $::env(INSTANCES).new w]
  puts $instances "# $workload window [format %.3f [expr {$window_ps / 1000.0}]] ns, $::env(TOP_NETLIST), $::env(TILE_NETLIST)"
}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical==0"] {
  set name [string map {\\ {}} [get_full_name $cell]]
  set level top
  regexp {^(u_tile\d)/} $name -> level
  if {[is_memory $cell]} {
    set group macro
  } else {
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    set group clock
    foreach pin $outputs {
      if {[get_property $pin clocks] eq ""} {
        set group ""
        break
      }
    }
    if {$group eq "" || [llength $outputs] == 0} {
      set group [expr {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)} [get_property $cell ref_name]] ? "sequential" : "combinational"}]
    }
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set power($level,$group) [expr {$power($level,$group) + $total}]
  if {$group ne "macro"} {
    set power($level,leakage) [expr {$power($level,leakage) + $leakage}]
  }
  if {[info exists instances]} {
    puts $instances "$level $group [get_property $cell ref_name] $name $total"
  }
}
if {[info exists instances]} {
  close $instances
}

# Check the sums against the tool's groups
# The tool adds in single precision, so its groups and its total already
# differ by about 1e-4 of the total.
set figures [sta::design_power $scene]
if {[llength $figures] != 24} {
  puts "power_ratio: FAIL design_power gave [llength $figures] figures"
  exit 1
}
set mismatch 0
foreach {group index} {sequential 1 combinational 2 clock 3 macro 4} {
  set sum 0.0
  foreach level $levels {
    set sum [expr {$sum + $power($level,$group)}]
  }
  set tool [lindex $figures [expr {$index * 4 + 3}]]
  if {abs($sum - $tool) > 2e-4 * [lindex $figures 3]} {
    puts "power_ratio: $workload $group cells sum to $sum W, the tool's group to $tool W"
    incr mismatch
  }
}
if {$mismatch} {
  puts "power_ratio: FAIL $workload the cells do not sum to the tool's groups"
  exit 1
}
if {[info exists instances]} {
  file rename -force $::env(INSTANCES).new $::env(INSTANCES)
}

# Report each level in mW
# Standard cells are the logic and the clock network, leakage is their share
# of it, and the total adds the SRAMs.
set unit_standard 0.0
set unit_macro 0.0
set unit_leakage 0.0
foreach level $levels {
  set logic [expr {$power($level,sequential) + $power($level,combinational)}]
  set clock $power($level,clock)
  set standard [expr {$logic + $clock}]
  set macro $power($level,macro)
  set unit_standard [expr {$unit_standard + $standard}]
  set unit_macro [expr {$unit_macro + $macro}]
  set unit_leakage [expr {$unit_leakage + $power($level,leakage)}]
  puts [format "LEVEL %s %s logic_mw %.5f clock_mw %.5f standard_mw %.5f leakage_mw %.5f macro_mw %.5f total_mw %.5f" \
    $workload $level [expr {$logic * 1e3}] [expr {$clock * 1e3}] [expr {$standard * 1e3}] \
    [expr {$power($level,leakage) * 1e3}] [expr {$macro * 1e3}] [expr {($standard + $macro) * 1e3}]]
}
if {$unit_standard <= 0.0} {
  puts "power_ratio: FAIL $workload standard-cell power $unit_standard W"
  exit 1
}
puts [format "RESULT %s standard_mw %.5f macro_mw %.5f leakage_mw %.5f total_mw %.5f flops %d/%d annotated %d/%d" \
  $workload [expr {$unit_standard * 1e3}] [expr {$unit_macro * 1e3}] [expr {$unit_leakage * 1e3}] \
  [expr {($unit_standard + $unit_macro) * 1e3}] $flop_hits $flops $annotated $all_pins]
