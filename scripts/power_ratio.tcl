# Standard-cell power of one workload window

# Run by scripts/power_ratio.sh, with SAIF, WINDOW_NS, WORKLOAD, TILE_NETLIST
# and SDC, and optionally TILE_SPEF, TOP_NETLIST and TOP_SPEF, in the
# environment.

# Check the inputs
foreach variable {SAIF WINDOW_NS WORKLOAD TILE_NETLIST SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "power_ratio: FAIL $variable not set"
    exit 1
  }
}
proc input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  if {![file readable $::env($variable)]} {
    puts "power_ratio: FAIL $variable $::env($variable) is not readable"
    exit 1
  }
  return $::env($variable)
}
set saif [input SAIF]
set tile_netlist [input TILE_NETLIST]
set tile_spef [input TILE_SPEF]
set top_netlist [input TOP_NETLIST]
set top_spef [input TOP_SPEF]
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
puts "power_ratio: $workload reading $saif"
if {[catch {read_saif_activity $saif $window_ps} saif_nets]} {
  puts "power_ratio: FAIL $saif_nets"
  exit 1
}
puts "power_ratio: $workload $saif_nets SAIF nets over [format %.1f [expr {$window_ps / 1000.0}]] ns"

# Load the netlists and parasitics
read_verilog $tile_netlist
if {$top_netlist ne ""} {
  read_verilog $top_netlist
  link_design icx
  set design icx
} else {
  link_design icx_tile
  set design icx_tile
}
read_sdc $::env(SDC)
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$tile_spef ne ""} {
  if {$top_netlist ne ""} {
    for {set tile 0} {$tile < $tiles} {incr tile} {
      read_spef -path u_tile$tile $tile_spef
    }
  } else {
    read_spef $tile_spef
  }
}

# Annotate each scope and sum the standard cells
set all_pins [llength [get_pins -hierarchical * -filter "direction==output && is_hierarchical==0"]]
incr all_pins [llength [get_ports * -filter "direction==input"]]
if {$design eq "icx"} {
  puts "power_ratio: $workload annotating icx and its eight tiles"
  set counts [annotate_activity icx_tb/dut]
  lassign [standard_power] standard macro total
  set label "top and 8 tiles"
} else {
  set standard 0.0
  set macro 0.0
  set total 0.0
  set sum [dict create]
  for {set tile 0} {$tile < $tiles} {incr tile} {
    puts "power_ratio: $workload annotating the tile as u_tile$tile"
    set counts [annotate_activity icx_tb/dut/u_tile$tile]
    dict for {key value} $counts {
      dict incr sum $key $value
    }
    lassign [standard_power] copy_standard copy_macro copy_total
    puts [format "power_ratio: %s u_tile%d %.4f mW" $workload $tile [expr {$copy_standard * 1e3}]]
    set standard [expr {$standard + $copy_standard}]
    set macro [expr {$macro + $copy_macro}]
    set total [expr {$total + $copy_total}]
  }
  set counts $sum
  set all_pins [expr {$all_pins * $tiles}]
  set label "8 tiles, no top"
}

# Report
set flop_hits [dict get $counts flop_hits]
set annotated [expr {[dict get $counts port_hits] + $flop_hits + [dict get $counts pin_hits]}]
puts [format "power_ratio: %s flops matched %d of %d" $workload $flop_hits [dict get $counts flops]]
puts [format "power_ratio: %s input ports matched %d of %d" $workload [dict get $counts port_hits] [dict get $counts ports]]
puts [format "power_ratio: %s clock-gate and SRAM outputs matched %d of %d" $workload [dict get $counts pin_hits] [dict get $counts pins]]
puts [format "power_ratio: %s annotated %d of %d cell outputs and input ports (%.1f%%)" $workload $annotated $all_pins \
  [expr {100.0 * $annotated / max($all_pins, 1)}]]
if {$flop_hits == 0 || $standard <= 0.0} {
  puts "power_ratio: FAIL $workload matched $flop_hits flops, standard-cell power $standard W"
  exit 1
}
puts [format "RESULT %s standard_mw %.5f macro_mw %.5f total_mw %.5f flops %d/%d annotated %d/%d scope {%s} parasitics %s" \
  $workload [expr {$standard * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}] \
  $flop_hits [dict get $counts flops] $annotated $all_pins $label \
  [expr {$tile_spef ne "" && ($top_netlist eq "" || $top_spef ne "") ? "read" : "none"}]]
