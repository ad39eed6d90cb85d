# Tile abstract for one corner

# Usage: openroad -exit flow/tile/abstract.tcl with ODB, SDC, CORNER and
# ABSTRACT_DIR in the environment, and SPEF and CLOCK_TREE_BUILT=1 for a
# routed tile. Run it once a corner, because a session
# with several corners writes the slow clock-to-output into the fast view.
# The clock port's driving cell is left out of the views, so that the top
# does not count it twice.
set ::icx_tile_abstract 1
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
proc fail {message} {
  puts "abstract: FAIL $message"
  exit 1
}
set start [clock seconds]
source $::env(PROJECT_ROOT)/flow/common/timing_session.tcl
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-18} {
  fail "the session does not report time in ps"
}

# Write the timing view
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
set lib_file $::env(ABSTRACT_DIR)/icx_tile_$::env(CORNER).lib
set model_file $lib_file.model
file delete $lib_file
write_timing_model -library_name icx_tile_$::env(CORNER) -cell_name icx_tile $model_file

# Read the written view
set channel [open $model_file]
set lines [split [read $channel] \n]
close $channel
if {[llength [lsearch -all -regexp $lines {^\s*time_unit\s*:\s*"1ps"\s*;\s*$}]] != 1} {
  fail "$model_file does not give its time unit as \"1ps\""
}
set template constrained_transition
if {[lsearch -regexp $lines "lu_table_template\\s*\\(\\s*$template\\s*\\)"] >= 0} {
  fail "$model_file already has a template $template"
}

# Find the signal inputs
set supply_pins {}
set signal_inputs 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins [$term getName]
  } elseif {[$term getIoType] eq "INPUT"} {
    incr signal_inputs
  }
}
set data_inputs [all_inputs -no_clocks]
foreach port $data_inputs {
  set name [get_full_name $port]
  dict set ports $name $port
  dict set vertices $name [lindex [[sta::get_port_pin $port] vertices] 0]
}

# Measure every data input's worst slack and arrival on each edge
# A port starts its own paths only, so the slack through the port is the
# worst slack of the paths from it. Once the driving cell is cleared, the
# arrival at the port is the input delay applied.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}
proc measure {state} {
  global ports vertices slack arrival
  dict for {name port} $ports {
    foreach side {max min} {
      foreach edge {rise fall} {
        set port_slack [get_property $port slack_${side}_$edge]
        set slack($name,$side,$edge,$state) $port_slack
        if {[finite $port_slack]} {
          set path [sta::vertex_worst_arrival_path_rf [dict get $vertices $name] $edge $side]
          set arrival($name,$side,$edge,$state) [sta::time_sta_ui [sta::Path_arrival $path]]
        }
      }
    }
  }
}

# Compare the port slack with the paths on one pin of each interface
# Each path also gives the capture time that the tables count from: the
# capture edge less the setup uncertainty, or plus the hold uncertainty.
proc compare_paths {state names} {
  global ports slack arrival capture
  foreach name $names {
    foreach side {max min} {
      foreach edge {rise fall} {
        set worst ""
        foreach path [find_timing_paths -${edge}_from [dict get $ports $name] -path_delay $side] {
          set path_slack [get_property $path slack]
          if {$worst eq "" || $path_slack < $worst} {
            set worst $path_slack
            set worst_path $path
          }
        }
        set port_slack $slack($name,$side,$edge,$state)
        if {$worst eq "" ? [finite $port_slack] : abs($worst - $port_slack) > 0.01} {
          fail "$name $side $edge at $state ps: port slack $port_slack, worst path '$worst'"
        }
        if {$worst eq ""} {
          continue
        }
        set start [sta::time_sta_ui [sta::Path_arrival [sta::Path_start_path [sta::PathEnd_path $worst_path]]]]
        if {abs($start - $arrival($name,$side,$edge,$state)) > 0.01} {
          fail "$name $side $edge at $state ps: the path starts at $start ps, the port's arrival is $arrival($name,$side,$edge,$state) ps"
        }
        set required [sta::time_sta_ui [sta::PathEnd_data_required_time $worst_path]]
        set margin [sta::time_sta_ui [sta::PathEnd_margin $worst_path]]
        set latency [sta::time_sta_ui [sta::PathEnd_target_clk_delay $worst_path]]
        lappend capture($side) [expr {$side eq "max" ? $required + $margin - $latency : $required - $margin - $latency}]
      }
    }
  }
  puts "abstract: port slack equals the worst path at $state ps on [llength $names] pins"
}

# Note the slack behind the SDC's driving cell, where write_timing_model took its values
measure driver

# Clear the driving cell on the data inputs
# OpenSTA times a port from its driving cell whenever one is set and then
# ignores set_input_transition. A drive cell command without a cell is the
# only way to drop the one from the SDC.
dict for {name port} $ports {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}

# Sweep the data inputs' transition
# The last value is the kit's slew limit, which becomes the pins' limit.
set transitions {14 40 80 160 320}
set reference [lindex $transitions 0]
set limit [lindex $transitions end]
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  dict for {name port} $ports {
    foreach edge {rise fall} {
      set port_slew [get_property $port slew_max_$edge]
      if {abs($port_slew - $transition) > 0.001} {
        fail "$name has a $edge transition of $port_slew ps where $transition ps was set"
      }
    }
  }
  measure $transition
}

# Check the port slack on the first pin of each interface
set first_pins {}
dict for {name port} $ports {
  set interface [regsub {\[\d+\]$} $name ""]
  if {![dict exists $first_pins $interface]} {
    dict set first_pins $interface $name
  }
}
compare_paths $limit [dict values $first_pins]
set_input_transition $reference $data_inputs
compare_paths $reference [dict values $first_pins]

# Take one capture time for each check
# Every table counts from this time, so the view fails where a multicycle
# path or a reconvergence credit moves it on one interface.
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  if {![info exists capture($side)]} {
    fail "no $check path from the first pin of any interface"
  }
  set times [lsort -real $capture($side)]
  if {[lindex $times end] - [lindex $times 0] > 0.01} {
    fail "$check paths are captured from [lindex $times 0] ps to [lindex $times end] ps, not at one time"
  }
  set capture_time($side) [lindex $times 0]
}
puts [format "abstract: setup captured at %.2f ps and hold at %.2f ps, uncertainty included" $capture_time(max) $capture_time(min)]

# Turn each setup and hold value into a table over the pin's transition
# write_timing_model takes its values without the derates and behind the
# SDC's driving cell. Each entry is instead the session's own slack at that
# edge, moved to the clock pin: a top that applies the same input delay and
# uncertainty then reads the same slack.
set index [join [lmap transition $transitions {format %.5f $transition}] ", "]
set edited {}
set pin ""
set pin_direction 0
set timing_type ""
set limited 0
set converted 0
set reversed {}
array set shift {}
array set lowest {}
array set highest {}
array set constrained {}
set line_count [llength $lines]
for {set number 0} {$number < $line_count} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^(\s*)cell\s*\(} $line -> indent]} {
    lappend edited "${indent}lu_table_template($template) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  index_1(\"$index\");" "${indent}\}" ""
  }
  if {[regexp {^\s*bus\s*\(} $line]} {
    set pin ""
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*$} $line -> name]} {
    set pin $name
    set pin_direction 0
    set timing_type ""
  }
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set timing_type ""
  }
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> timing_type
  lappend edited $line
  if {$pin ne "" && !$pin_direction && [regexp {^(\s*)direction\s*:\s*(\w+)\s*;\s*$} $line -> indent direction]} {
    set pin_direction 1
    if {$direction eq "input" && $pin ni $supply_pins} {
      lappend edited "${indent}max_transition : $limit;"
      incr limited
    }
  }
  if {$timing_type ni {setup_rising hold_rising} || ![regexp {^\s*\w+_constraint\s*\(} $line]} {
    continue
  }

  # Read one scalar constraint
  set value_line [lindex $lines [expr {$number + 1}]]
  set close_line [lindex $lines [expr {$number + 2}]]
  if {![regexp {^(\s*)(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{\s*$} $line -> indent edge]
      || ![regexp {^\s*values\s*\(\s*"([^",]+)"\s*\)\s*;\s*$} $value_line -> value]
      || ![string is double -strict $value]
      || ![regexp {^\s*\}\s*$} $close_line]} {
    fail "$model_file line [expr {$number + 1}]: unparsed constraint of $pin: [string trim $line]"
  }
  if {![dict exists $ports $pin]} {
    fail "$model_file has a $timing_type constraint on $pin, which is no data input"
  }
  set side [expr {$timing_type eq "setup_rising" ? "max" : "min"}]
  set constrained($pin,$side) 1

  # Write its table
  set values {}
  set interface [regsub {\[\d+\]$} $pin ""]
  foreach transition $transitions {
    set measured $slack($pin,$side,$edge,$transition)
    if {![finite $measured]} {
      fail "$pin has a $timing_type constraint but no $side path on a $edge edge at $transition ps"
    }
    set applied $arrival($pin,$side,$edge,$transition)
    if {$side eq "max"} {
      set entry [expr {$capture_time(max) - $applied - $measured}]
    } else {
      set entry [expr {$applied - $capture_time(min) - $measured}]
    }
    if {$transition == $reference} {
      set change [expr {$entry - $value}]
      set key $interface,$side
      if {![info exists lowest($key)] || $change < [lindex $lowest($key) 0]} {
        set lowest($key) [list $change $pin]
      }
      if {![info exists highest($key)] || $change > [lindex $highest($key) 0]} {
        set highest($key) [list $change $pin]
      }
      set first $entry
    }
    set step [expr {$entry - $first}]
    set key $interface,$side,$transition
    if {![info exists shift($key)] || ($side eq "max" ? $step > $shift($key) : $step < $shift($key))} {
      set shift($key) $step
    }
    if {[llength $values] > 0} {
      set back [expr {$side eq "max" ? [lindex $values end] - $entry : $entry - [lindex $values end]}]
      if {$back > 0} {
        lappend reversed [list $back "$pin $timing_type $edge at $transition ps"]
      }
    }
    lappend values $entry
  }
  set edited [lreplace $edited end end "${indent}${edge}_constraint($template) \{"]
  lappend edited "${indent}  index_1(\"$index\");" \
    "${indent}  values(\"[join [lmap entry $values {format %.5f $entry}] ", "]\");" \
    "${indent}\}"
  incr converted
  incr number 2
}

# Check the rewritten view
if {[llength [lsearch -all -regexp $edited {^\s*cell\s*\(}]] != 1} {
  fail "$model_file does not hold exactly one cell"
}
set depth 0
foreach line $edited {
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}
if {$depth != 0} {
  fail "$model_file has unbalanced braces ($depth open at the end)"
}
if {$limited != $signal_inputs} {
  fail "$model_file has $limited input pins where the design has $signal_inputs"
}
if {$converted == 0} {
  fail "$model_file has no setup or hold constraint"
}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set missing {}
  dict for {name port} $ports {
    set timed [expr {[finite $slack($name,$side,rise,$reference)] || [finite $slack($name,$side,fall,$reference)]}]
    if {$timed != [info exists constrained($name,$side)]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "$model_file and the session disagree on which pins have $check paths: [llength $missing] pins, [lrange $missing 0 4]"
  }
}
if {[llength $reversed] > 0} {
  set worst [lindex [lsort -real -decreasing -index 0 $reversed] 0]
  puts "abstract: [llength $reversed] table steps run against the expected direction, up to [format %.2f [lindex $worst 0]] ps ([lindex $worst 1])"
} else {
  puts "abstract: every setup table rises and every hold table falls with the transition"
}

# Report the change from the written values at the reference edge
puts "abstract: table at $reference ps minus the written value, ps"
foreach interface [lsort -unique [lmap key [array names lowest] {lindex [split $key ,] 0}]] {
  foreach side {max min} {
    if {[info exists lowest($interface,$side)]} {
      puts [format "abstract: %-16s %-5s %+7.1f (%s) to %+7.1f (%s)" $interface [dict get {max setup min hold} $side] \
        {*}$lowest($interface,$side) {*}$highest($interface,$side)]
    }
  }
}

# Report the views' change from the reference edge
puts "abstract: largest change from the $reference ps value, ps, at [join [lrange $transitions 1 end] {, }] ps"
foreach interface [lsort -unique [lmap key [array names shift] {lindex [split $key ,] 0}]] {
  foreach side {max min} {
    set row {}
    foreach transition [lrange $transitions 1 end] {
      if {[info exists shift($interface,$side,$transition)]} {
        lappend row [format %+7.1f $shift($interface,$side,$transition)]
      }
    }
    if {[llength $row] > 0} {
      puts [format "abstract: %-16s %-5s %s" $interface [dict get {max setup min hold} $side] [join $row]]
    }
  }
}

# Report how far the driving cell's edge is from the reference edge
foreach side {max min} {
  set low ""
  set high ""
  dict for {name port} $ports {
    foreach edge {rise fall} {
      if {[finite $slack($name,$side,$edge,driver)] && [finite $slack($name,$side,$edge,$reference)]} {
        set gap [expr {$slack($name,$side,$edge,driver) - $slack($name,$side,$edge,$reference)}]
        if {$low eq "" || $gap < [lindex $low 0]} {
          set low [list $gap $name]
        }
        if {$high eq "" || $gap > [lindex $high 0]} {
          set high [list $gap $name]
        }
      }
    }
  }
  if {$low eq ""} {
    fail "no data input has [dict get {max setup min hold} $side] slack both behind the driving cell and at $reference ps"
  }
  puts [format "abstract: %s slack behind the driving cell minus slack at %s ps: %.1f ps (%s) to %.1f ps (%s)" \
    [dict get {max setup min hold} $side] $reference {*}$low {*}$high]
}

# Write the view
set channel [open $lib_file w]
puts -nonewline $channel [join $edited \n]
close $channel
file delete $model_file
puts "abstract: wrote icx_tile_$::env(CORNER).lib, $converted constraint tables over $transitions ps, max_transition $limit ps on $limited input pins"

# Write the outline, pins and obstructions once
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/icx_tile.lef
  puts "abstract: wrote icx_tile.lef"
}
puts "abstract: $::env(CORNER) done in [expr {[clock seconds] - $start}] s"
