# Tile Liberty against flat timing

# Run in sta once a view and corner, the Liberty view first:
#   VIEW=liberty CORNER=slow TILE_LIB=... TOP_NETLIST=... TOP_SPEF=... PATHS=...
#   VIEW=flat CORNER=slow TILE_NETLIST=... TILE_SPEF=... TOP_NETLIST=... TOP_SPEF=... PATHS=...
# The Liberty view picks the worst setup and hold path of each interface and
# writes it to PATHS. The flat view times the same paths and prints both.
proc fail {message} {
  puts "handoff_compare: FAIL $message"
  exit 1
}
proc input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable not set"
  }
  if {![file readable $::env($variable)] || [file size $::env($variable)] == 0} {
    fail "$variable $::env($variable) is missing or empty"
  }
  return $::env($variable)
}
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
if {$view ni {liberty flat}} {
  fail "VIEW must be liberty or flat, not '$view'"
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {![dict exists {slow SS fast FF} $corner]} {
  fail "CORNER must be slow or fast, not '$corner'"
}
set corner_tag [dict get {slow SS fast FF} $corner]
set top_netlist [input TOP_NETLIST]
set top_spef [input TOP_SPEF]
if {![info exists ::env(PATHS)] || $::env(PATHS) eq ""} {
  fail "PATHS not set"
}
set paths_file $::env(PATHS)
set report_dir [file dirname $paths_file]
if {$view eq "liberty"} {
  set tile_lib [input TILE_LIB]
} else {
  set tile_netlist [input TILE_NETLIST]
  set tile_spef [input TILE_SPEF]
  input PATHS
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/icx_func.sdc
set tiles 8

# Read the corner's cells and the SRAMs' single view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      fail "expected one $family $flavour $corner_tag library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Link the top on the tile's view
puts "handoff_compare: $view view at $corner, reading the netlists"
if {$view eq "liberty"} {
  read_liberty $tile_lib
} else {
  read_verilog $tile_netlist
}
read_verilog $top_netlist
link_design icx
set tile_cells [lsearch -all -inline -regexp [lmap cell [get_cells -quiet u_tile*] {get_name $cell}] {^u_tile\d+$}]
if {[llength $tile_cells] != $tiles} {
  fail "the top netlist has [llength $tile_cells] tile instances, not $tiles"
}

# Read the parasitics, each tile copy under its own instance
proc read_parasitics {} {
  global view tiles tile_spef top_spef
  read_spef $top_spef
  if {$view eq "flat"} {
    for {set tile 0} {$tile < $tiles} {incr tile} {
      read_spef -path u_tile$tile $tile_spef
    }
  }
}
puts "handoff_compare: reading parasitics"
read_parasitics

# Read the functional constraints on the built tree
# As in flat_timing.tcl, the SDC measures the mean clock arrival, so it comes
# after the parasitics, which are read again for its set_load calls.
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics
set_propagated_clock [all_clocks]
with_output_to_variable annotation {
  report_parasitic_annotation
}
puts -nonewline $annotation
set mean [format %.1f [mean_clock_arrival clk]]
set reference ""
foreach key [array names ::clock_arrival::chosen clk,*] {
  set reference [lindex [split $key ,] 1]
}
puts "handoff_compare: clk mean arrival $mean ps at $reference"

proc pin_or_port {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet $name]
}

proc slack_of {arguments side} {
  set found [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$arguments]
  if {[llength $found] == 0} {
    return ""
  }
  return [get_property [lindex $found 0] slack]
}

set interfaces {
  cluster     clu_*
  srf_read    srf_rd_*
  srf_write   srf_wr_*
  spine_in    spine_in_*
  spine_out   spine_out_*
  spill       spill_*
  control     ctl_*
}

# Pick each interface's worst paths in the Liberty view
if {$view eq "liberty"} {
  set rows {}
  foreach {interface pattern} $interfaces {
    set pins [get_pins -quiet u_tile*/$pattern]
    if {[llength $pins] == 0} {
      fail "no tile pins match $pattern"
    }
    foreach side {max min} {
      set found [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $found] == 0} {
        fail "no $side path through $pattern"
      }
      set path [lindex $found 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {[regexp {^u_tile\d+/[^/]+$} $end]} {
        set tile_pin $end
      } elseif {[regexp {^u_tile\d+/[^/]+$} $start]} {
        set tile_pin $start
      } else {
        fail "$interface $side path $start to $end crosses no tile pin"
      }
      lappend rows [list $interface $side $start $tile_pin $end [get_property $path slack]]
      report_checks -through $pins -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 1 > $report_dir/${corner}_liberty_${interface}_$side.rpt
    }
  }
  set channel [open $paths_file w]
  puts $channel "# $corner mean $mean reference $reference"
  foreach row $rows {
    puts $channel $row
  }
  close $channel
  puts "handoff_compare: wrote [llength $rows] paths to $paths_file"
  exit 0
}

# Time the same paths flat
set channel [open $paths_file]
set header [gets $channel]
if {![regexp "^# $corner mean (\\S+) reference (\\S*)$" $header -> liberty_mean liberty_reference]} {
  fail "$paths_file was not written at $corner"
}
set rows {}
while {[gets $channel line] >= 0} {
  if {[llength $line] != 6} {
    fail "unparsed line in $paths_file: $line"
  }
  lappend rows $line
}
close $channel
if {[llength $rows] != 2 * [dict size $interfaces]} {
  fail "$paths_file holds [llength $rows] paths, not [expr {2 * [dict size $interfaces]}]"
}

set table {}
set hidden 0
foreach row $rows {
  lassign $row interface side start tile_pin end liberty
  set pattern [dict get $interfaces $interface]
  set crossing [pin_or_port $tile_pin]
  if {$crossing eq ""} {
    fail "no pin $tile_pin in the flat netlist"
  }
  if {$tile_pin eq $end} {
    set first [pin_or_port $start]
    if {$first eq ""} {
      fail "no start $start in the flat netlist"
    }
    set from [expr {[string first / $start] < 0 ? "-from" : "-through"}]
    set arguments [list $from $first -through $crossing]
  } else {
    set last [pin_or_port $end]
    if {$last eq ""} {
      fail "no end $end in the flat netlist"
    }
    set arguments [list -through $crossing -to $last]
  }
  set flat [slack_of $arguments $side]
  report_checks {*}$arguments -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 > $report_dir/${corner}_flat_${interface}_$side.rpt
  if {$flat eq ""} {
    fail "the flat netlist has no $side path $start through $tile_pin to $end"
  }
  set worst [slack_of [list -through [get_pins u_tile*/$pattern]] $side]
  if {$worst eq ""} {
    fail "the flat netlist has no $side path through $pattern"
  }
  set note ""
  if {$liberty >= 0 && ($flat < 0 || $worst < 0)} {
    set note "hidden miss"
    incr hidden
  }
  set check [dict get {max setup min hold} $side]
  set other [expr {$tile_pin eq $end ? $start : $end}]
  lappend table [list $interface $check $tile_pin $other \
    [format %.1f $liberty] [format %.1f $flat] [format %.1f [expr {$flat - $liberty}]] [format %.1f $worst] $note]
}

# Report
puts ""
puts "Tile Liberty against flat timing at $corner ($corner_tag), slack in ps"
puts "clk mean arrival: Liberty view $liberty_mean ps at $liberty_reference, flat $mean ps at $reference"
set format "  %-10s %-5s %-28s %-58s %8s %8s %8s %10s  %s"
puts [format $format Interface Check "Tile pin" "Other end" Liberty Flat Diff "Flat worst" ""]
foreach row $table {
  puts [format $format {*}$row]
}
puts ""
if {$hidden > 0} {
  puts "handoff_compare: FAIL $hidden paths meet in the Liberty view and miss flat at $corner"
  exit 1
}
puts "handoff_compare: PASS at $corner"
