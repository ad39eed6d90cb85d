# Flat timing of the top and its eight tiles

# Run in sta with CORNER (slow or fast), TILE_NETLIST, TILE_SPEF, TOP_NETLIST
# and TOP_SPEF in the environment, one corner a session:
#   sta -no_init -exit scripts/flat_timing.tcl
# Without TOP_NETLIST the tile is timed alone with its own SDC, as a trial of
# the script. That leaves out the spine and the clock crossings, so it fails.
set failures 0
proc fail {message} {
  global failures
  puts "flat_timing: FAIL $message"
  incr failures
}
proc input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  if {![file readable $::env($variable)]} {
    puts "flat_timing: FAIL $variable $::env($variable) is not readable"
    exit 1
  }
  return $::env($variable)
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {![dict exists {slow SS fast FF} $corner]} {
  puts "flat_timing: FAIL CORNER must be slow or fast, not '$corner'"
  exit 1
}
set corner_tag [dict get {slow SS fast FF} $corner]
set tile_netlist [input TILE_NETLIST]
set tile_spef [input TILE_SPEF]
set top_netlist [input TOP_NETLIST]
set top_spef [input TOP_SPEF]
if {$tile_netlist eq ""} {
  puts "flat_timing: FAIL TILE_NETLIST not set"
  exit 1
}
set root [file normalize [file join [file dirname [info script]] ..]]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$root/build/flat_timing"}]
file mkdir $report_dir
set tiles 8

# Read the corner's cells and the SRAMs' single view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      puts "flat_timing: FAIL expected one $family $flavour $corner_tag library, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Link the levels
puts "flat_timing: $corner corner, reading the netlists"
read_verilog $tile_netlist
if {$top_netlist ne ""} {
  read_verilog $top_netlist
  link_design icx
  set flat 1
  set sdc $root/constraints/icx_func.sdc
} else {
  link_design icx_tile
  set flat 0
  set sdc $root/constraints/icx_tile_func.sdc
}

# Read the parasitics, each tile copy under its own instance
proc read_parasitics {} {
  global flat tiles tile_spef top_spef
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  if {$tile_spef ne ""} {
    if {$flat} {
      for {set tile 0} {$tile < $tiles} {incr tile} {
        read_spef -path u_tile$tile $tile_spef
      }
    } else {
      read_spef $tile_spef
    }
  }
}
puts "flat_timing: reading parasitics"
read_parasitics

# Read the functional constraints on the built tree
# The SDC places its port delays at the registers' mean clock arrival, so it
# comes after the parasitics. Its set_load calls are then timed correctly only
# once the parasitics are read again.
puts "flat_timing: reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics
set_propagated_clock [all_clocks]
with_output_to_variable annotation {
  report_parasitic_annotation
}
puts -nonewline $annotation

# Find the worst slack of a group of paths, and write its report
proc worst {name side args} {
  global report_dir corner
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack -fields {slew cap input_pin} \
    -digits 1 {*}$args > $report_dir/${corner}_${name}_$side.rpt
  return $slack
}

# Collect the path groups
# A tile port is a hierarchical pin of each copy in the flat design.
set rows {}
lappend rows all "All paths" {}
# The spine takes two cycles: a send register to the top's centre register,
# and the centre register to the capture registers.
if {$flat} {
  set spine_out [get_pins -quiet u_tile*/spine_out_*]
  set centre [get_cells -quiet u_spine_centre.*]
  set capture [get_pins -quiet u_tile*/u_capture.slice*/D]
  if {[llength $spine_out] == 0 || [llength $centre] == 0 || [llength $capture] == 0} {
    fail "no spine_out pins, centre register or capture registers"
  } else {
    lappend rows spine_out "Spine, send register to centre register" [list -through $spine_out -to $centre]
    lappend rows spine_in "Spine, centre register to capture" [list -from $centre -to $capture]
  }
}
foreach {name pattern} {
  port_spine_in spine_in_* port_spine_out spine_out_* port_clu_send clu_send_* port_clu_recv clu_recv_*
  port_srf_rd_in srf_rd_in_* port_srf_rd_out srf_rd_out_* port_srf_wr_in srf_wr_in_* port_srf_wr_out srf_wr_out_*
  port_spill_req spill_req_* port_spill_rsp spill_rsp_* port_ctl ctl_*
} {
  if {$flat} {
    set pins [get_pins -quiet u_tile*/$pattern]
  } else {
    set pins [get_ports -quiet $pattern]
  }
  if {[llength $pins] == 0} {
    fail "no tile pins match $pattern"
    continue
  }
  lappend rows $name "Tile port $pattern" [list -through $pins]
}
if {$flat} {
  lappend rows aclk_clk "aclk to clk" [list -from [get_clocks aclk] -to [get_clocks clk]]
  lappend rows clk_aclk "clk to aclk" [list -from [get_clocks clk] -to [get_clocks aclk]]
}

# Time each group
puts "flat_timing: timing [expr {[llength $rows] / 3}] path groups"
set table {}
foreach {name label arguments} $rows {
  set setup [worst $name max {*}$arguments]
  set hold [worst $name min {*}$arguments]
  set result PASS
  if {$setup eq "none" || $hold eq "none"} {
    set result FAIL
    fail "no $label paths"
  } elseif {$setup < 0 || $hold < 0} {
    set result FAIL
    incr failures
  }
  foreach side {setup hold} {
    if {[string is double -strict [set $side]]} {
      set $side [format %.1f [set $side]]
    }
  }
  lappend table [list $label $setup $hold $result]
}

# Report
puts ""
puts "Flat timing at the $corner corner ($corner_tag), slack in ps"
puts [format "  %-36s %10s %10s %6s" Paths setup hold result]
foreach row $table {
  lassign $row label setup hold result
  puts [format "  %-36s %10s %10s %6s" $label $setup $hold $result]
}
puts ""
puts "flat_timing: path reports in $report_dir"
if {!$flat} {
  fail "top netlist not given, so the spine and the clock crossings are not timed"
}
if {$tile_spef eq "" || ($flat && $top_spef eq "")} {
  fail "parasitics missing"
}
if {$failures > 0} {
  puts "flat_timing: FAIL at $corner"
  exit 1
}
puts "flat_timing: PASS at $corner"
