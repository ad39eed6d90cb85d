# Top ECO on the routed database

# Only the new and resized cells move, and every touched net is routed again.
# ICX_ECO_STEPS lists the steps to run, from trim, far, port, slow, design,
# setup, hold and scan (default all of them, in that order).
source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(ICX_ECO_FROM)
set ::eco_steps [split [expr {[info exists ::env(ICX_ECO_STEPS)] ? $::env(ICX_ECO_STEPS) : "trim,far,port,slow,design,setup,hold,scan"}] ,]
foreach step $::eco_steps {
  if {$step ni {trim far port slow design setup hold scan}} {
    utl::error FLW 929 "eco: unknown step $step in ICX_ECO_STEPS"
  }
}
proc eco_step {name} {
  return [expr {$name in $::eco_steps}]
}

source [file join [file dirname $::env(COMMON_FLOW_DIR)] top eco_route.tcl]

# Route, fill and write the variant
proc eco_finish {from} {
  eco_detailed_route
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force [file join [file dirname $::env(RESULTS_DIR)] $from 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
}

if {[info exists ::env(ICX_ECO_RESUME)]} {
  # Resume at detailed routing from a checkpoint of an earlier run
  load_design $::env(ICX_ECO_RESUME) ../$from/6_1_fill.sdc
  eco_finish $from
  exit
}
# The constraints come after the parasitics, as sign-off reads them
# at_mean_arrival picks each input's reference register from the arrivals
# when the constraints are read. The routed database's own SDC keeps the
# flow's pick for clk, u_spine_centre.g_slice[7].slice_q[3], whose routed
# arrival at FF lies 18 ps after the register that sign-off picks
# (signoff-top-c5145ab): hold repair against it leaves the inputs short.
# The database is loaded with constraints that set nothing.
file mkdir $::env(RESULTS_DIR)
set channel [open $::env(RESULTS_DIR)/eco_none.sdc w]
puts $channel "# Nothing: eco.tcl reads the constraints after the parasitics"
close $channel
load_design ../$from/6_1_fill.odb eco_none.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

# Estimate every net, then annotate the routed ones
# Without an estimate the resizer times the nets that it creates or splits
# with wire load models, which here means no wire at all (EST-0027): the
# first routed ECO left HB1xp67 buffers on 400 um wires and -2,085 ps. The
# sign-off parasitics then replace the estimate on every net they name,
# and each net that the repair changes is estimated again.
proc eco_read_parasitics {} {
  estimate_parasitics -placement
  foreach {corner tag} {slow SS fast FF} {
    set spef [file join $::env(ICX_TOP_SIGNOFF_DIR) parasitics $tag.spef]
    if {![file readable $spef]} {
      utl::error FLW 901 "eco: no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
}
eco_read_parasitics
read_sdc $::env(ICX_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_arrival {pin corner} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  return [expr {double($value)}]
}

# Record each net's pins and each instance's cell, by name
# The database gives a removed object's id to the next new one: keyed by id,
# a trim buffer took a removed balance buffer's id and cell and was held in
# place on top of a clock buffer (DPL-0005).
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  dict set before_pins [$net getName] [eco_net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

report_worst_slack -max
report_worst_slack -min
remove_fillers
global_route -start_incremental

# 1. Trim the local trees at SS
# The target is the tiles' registers: the mean tile pin plus the tile's
# insertion, the mean of the rising clock tree paths of its slow view. An
# early tree gets trim buffers at its root; a late one loses balance buffers.
proc eco_tile_insertion {lib_file} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : ${kind};\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(.(\[0-9.\]+)."
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 906 "eco: no $kind rise value in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The local tree that a register's clock comes through
proc eco_local_root {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_local_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

if {[eco_step trim]} {
  set tile_insertion [eco_tile_insertion $::env(ICX_TILE_SLOW_LIB)]
  set tile_arrivals {}
  foreach index {0 1 2 3 4 5 6 7} {
    lappend tile_arrivals [eco_arrival u_tile$index/clk slow]
  }
  set target [expr {[tcl::mathop::+ {*}$tile_arrivals] / 8.0 + $tile_insertion}]
  utl::info FLW 902 [format "eco: tile registers at %.1f ps at SS" $target]
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set root [eco_local_root $iterm]
    if {$root eq ""} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF"} continue
    dict lappend sums [$root getName] [expr {double($value)}]
  }
  # A late local tree loses balance buffers from the chain at its root
  # The chain is the run of single-load clock_balance buffers right above the
  # tree's root buffer. Each buffer's delay is the chain's delay at SS over its
  # length; the buffers nearest the root go, as many as the lateness takes,
  # rounded to the nearest.
  proc eco_shorten_chain {root_name late} {
    set block [ord::get_db_block]
    set root [$block findInst $root_name]
    set chain {}
    set input [$root findITerm A]
    while {1} {
      set net [$input getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} break
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} break
      lappend chain $driver
      set input [$driver findITerm A]
    }
    if {[llength $chain] == 0} {
      return 0
    }
    set top [lindex $chain end]
    set chain_delay [expr {[eco_arrival $root_name/A slow] - [eco_arrival [$top getName]/A slow]}]
    set step [expr {$chain_delay / [llength $chain]}]
    set count [expr {min([llength $chain], int(round($late / $step)))}]
    utl::info FLW 926 [format "eco: %s, chain of %d balance buffers, %.1f ps each at SS" \
      $root_name [llength $chain] $step]
    for {set i 0} {$i < $count} {incr i} {
      # The buffer nearest the root: its load goes to its input net
      set buffer [lindex $chain $i]
      set in_net [[$buffer findITerm A] getNet]
      set out_net [[$buffer findITerm Y] getNet]
      foreach load [$out_net getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $in_net
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbNet_destroy $out_net
      odb::dbInst_destroy $buffer
    }
    return $count
  }

  set trim_cell BUFx4_ASAP7_75t_L
  set trim_step 25.0
  set tolerance $::env(ICX_ECO_CLOCK_TOLERANCE)
  set trimmed 0
  set shortened 0
  dict for {name values} $sums {
    set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$arrival - $target > $tolerance} {
      set removed [eco_shorten_chain $name [expr {$arrival - $target}]]
      utl::info FLW 925 [format "eco: %s, %d registers at %.1f ps, %d balance buffers removed" \
        $name [llength $values] $arrival $removed]
      incr shortened $removed
      continue
    }
    set buffers [expr {int(floor(($target - $arrival - $tolerance) / $trim_step)) + 1}]
    set buffers [expr {$target - $arrival > $tolerance ? max(1, $buffers) : 0}]
    utl::info FLW 903 [format "eco: %s, %d registers at %.1f ps, %d trim buffers" $name [llength $values] $arrival $buffers]
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set pins [get_pins $name/A]
    for {set i 0} {$i < $buffers} {incr i} {
      set buffer [insert_buffer -buffer_cell $trim_cell -load_pins $pins -buffer_name eco_trim \
        -net_name eco_trim_net -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
      set pins [get_pins "[get_full_name $buffer]/A"]
      incr trimmed
    }
  }
  # The aclk registers to the same target, at each chain below the aclk port
  # They exchange data with the register port's clk side in the control tree.
  # The balance pass gave the port two chains; each tree below one is judged
  # by the mean arrival of its own register clock pins.
  proc eco_first_load {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  proc eco_tree_sinks {root} {
    set sinks {}
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|HB)} $master]} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {[regexp {^ICG} $master]} {
            lappend next [[$inst findITerm GCLK] getNet]
          } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks "[$inst getName]/CLK"
          }
        }
      }
      set nets [lsearch -all -inline -not $next NULL]
    }
    return $sinks
  }

  foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set root [$iterm getInst]
    while {$root ne "" && [string match clock_balance_* [$root getName]]} {
      set root [eco_first_load [[$root findITerm Y] getNet]]
    }
    if {$root eq ""} {
      utl::error FLW 928 "eco: no tree root below the aclk port"
    }
    set values {}
    foreach name [eco_tree_sinks $root] {
      set value [get_property [get_pins $name] arrival_max_rise]
      if {$value eq "" || $value eq "INF"} continue
      lappend values [expr {double($value)}]
    }
    if {[llength $values] == 0} continue
    set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set removed 0
    if {$arrival - $target > $tolerance} {
      set removed [eco_shorten_chain [$root getName] [expr {$arrival - $target}]]
      incr shortened $removed
    }
    utl::info FLW 925 [format "eco: aclk tree below %s, %d registers at %.1f ps, %d balance buffers removed" \
      [$root getName] [llength $values] $arrival $removed]
  }
  utl::info FLW 904 "eco: $trimmed trim buffers, $shortened balance buffers removed"
}

# 2. Clock sinks
# The driving cell and the clock port that a clock pin is reached from
proc eco_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc eco_clock_port {iterm} {
  for {set level 0} {$level < 80} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver $iterm]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc eco_origin {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of the top's own registers, gates and SRAMs
set clock_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  lappend clock_sinks $iterm
}

# The longest hop and the clock gates on a clock pin's way up its tree
proc eco_tree_path {iterm} {
  set longest 0.0
  set gates {}
  for {set level 0} {$level < 80} {incr level} {
    set driver [eco_driver $iterm]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set hop [eco_distance [eco_origin [$iterm getInst]] [eco_origin $inst]]
    set longest [expr {max($longest, $hop)}]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]] > 0} {
      break
    }
  }
  return [list $longest $gates]
}

proc eco_longest_hop {iterm} {
  return [lindex [eco_tree_path $iterm] 0]
}

proc eco_gates {iterm} {
  return [lindex [eco_tree_path $iterm] 1]
}

# Leaves: clock nets driven by a buffer that clock registers, with their clock
set far_limit $::env(ICX_ECO_FAR_SINK)
set leaves {}
foreach iterm [expr {[eco_step far] || [eco_step slow] ? $clock_sinks : {}}] {
  set driver [eco_driver $iterm]
  if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} continue
  set net [$iterm getNet]
  if {[dict exists $leaves [$net getId]]} continue
  set far [expr {[eco_longest_hop $iterm] > $far_limit}]
  dict set leaves [$net getId] [list $net [eco_origin [$driver getInst]] [eco_clock_port $iterm] $far [eco_gates $iterm]]
}

# The nearest short leaf of a clock pin's clock, behind the same gates and
# closer than the given distance, as a net and its distance
proc eco_nearest_leaf {iterm leaves within} {
  set here [eco_origin [$iterm getInst]]
  set port [eco_clock_port $iterm]
  set gates [eco_gates $iterm]
  set best ""
  set best_distance $within
  dict for {id leaf} $leaves {
    lassign $leaf net origin leaf_port far leaf_gates
    if {$far || $leaf_port ne $port || $leaf_gates ne $gates || $net eq [$iterm getNet]} continue
    set distance [eco_distance $here $origin]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Far sinks to the nearest short leaf of their clock
set moved_far 0
set emptied {}
foreach iterm [expr {[eco_step far] ? $clock_sinks : {}}] {
  set hop [eco_longest_hop $iterm]
  if {$hop <= $far_limit} continue
  set driver [eco_driver $iterm]
  lassign [eco_nearest_leaf $iterm $leaves 1e9] best best_distance
  if {$best eq ""} continue
  utl::info FLW 910 [format "eco: clock pin %s with a %.0f um hop moved from %s to %s (%.0f um)" \
    [eco_pin_name $iterm] $hop [[$iterm getNet] getName] [$best getName] $best_distance]
  $iterm disconnect
  $iterm connect $best
  lappend emptied [$driver getInst]
  incr moved_far
}

# Buffers left without loads go, with their nets, up the chain
while {[llength $emptied] > 0} {
  set next {}
  foreach inst [lsort -unique $emptied] {
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} continue
    set input [$inst findITerm A]
    set upper [eco_driver $input]
    utl::info FLW 911 "eco: removed unloaded clock buffer [$inst getName]"
    $out disconnect
    odb::dbNet_destroy $net
    $input disconnect
    odb::dbInst_destroy $inst
    if {$upper ne "" && [eco_is_buffer [$upper getInst]]} {
      lappend next [$upper getInst]
    }
  }
  set emptied $next
}
utl::info FLW 912 "eco: $moved_far far clock pins moved"

# Port registers: the first or last register of a port's paths
proc eco_port_registers {} {
  set registers {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 64 \
        -endpoint_path_count 64 -unique_paths_to_endpoint]
    }
    foreach path $paths {
      # A path's pins run from its end to its start
      set pin [$path pin]
      if {!$input} {
        set pin ""
        foreach candidate [lreverse [[$path path] pins]] {
          if {[regexp {/QN?$} [get_full_name $candidate]]} {
            set pin $candidate
            break
          }
        }
        if {$pin eq ""} continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        lappend registers $clock
      }
    }
  }
  return [lsort -unique $registers]
}

set port_groups [dict create]
foreach iterm [expr {[eco_step port] ? [eco_port_registers] : {}}] {
  set value [get_property [get_pins [eco_pin_name $iterm]] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} continue
  dict lappend port_groups [eco_clock_port $iterm] [list $iterm [expr {double($value)}]]
}
set moved_port 0
dict for {port members} $port_groups {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 1]}]
  }
  set mean [expr {$sum / [llength $members]}]
  utl::info FLW 913 [format "eco: %d port registers of %s, mean %.1f ps at SS" [llength $members] $port $mean]
  foreach member $members {
    lassign $member iterm arrival
    if {$arrival - $mean <= $::env(ICX_ECO_PORT_TOLERANCE)} continue
    set driver [eco_driver $iterm]
    if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    utl::info FLW 914 [format "eco: port register %s at %.1f ps moved up from %s to %s" \
      [eco_pin_name $iterm] $arrival [[$iterm getNet] getName] [$upper getName]]
    $iterm disconnect
    $iterm connect $upper
    incr moved_port
  }
}
utl::info FLW 915 "eco: $moved_port port registers moved up their tree"

# Slow clock pins to the nearest leaf closer than their own
# A buffer inserted on a clock net here was left off the site grid by the
# legalizer, so the pin moves instead.
set slew_limit $::env(ICX_ECO_CLOCK_SLEW)
set moved_slow 0
foreach iterm [expr {[eco_step slow] ? $clock_sinks : {}}] {
  set pin [get_pins [eco_pin_name $iterm]]
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew eq "INF" || $slew <= $slew_limit} continue
  set driver [eco_driver $iterm]
  set own [eco_distance [eco_origin [$iterm getInst]] [eco_origin [$driver getInst]]]
  lassign [eco_nearest_leaf $iterm $leaves $own] best best_distance
  if {$best eq ""} {
    utl::warn FLW 918 [format "eco: clock pin %s at %.1f ps slew has no closer leaf" [eco_pin_name $iterm] $slew]
    continue
  }
  utl::info FLW 916 [format "eco: clock pin %s at %.1f ps slew moved to %s (%.0f um)" \
    [eco_pin_name $iterm] $slew [$best getName] $best_distance]
  $iterm disconnect
  $iterm connect $best
  incr moved_slow
}
utl::info FLW 917 "eco: $moved_slow slow clock pins moved"

# Parasitics again after the constraints and the clock edits
# Output loads set after the parasitics are timed wrongly until these are
# read again, and a pin moved by odb leaves the estimator's state
# inconsistent, so that the resizer stops (EST-0104).
eco_read_parasitics
report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(ICX_ECO_STOP)] && $::env(ICX_ECO_STOP) eq "clock"} {
  utl::info FLW 907 "eco: stopped after the clock stage, nothing written"
  exit
}

# 3. Design repair
# Long wires are split as well, since the placement buffering of the
# control nets left hops of 150 um and more on the routed top. An
# ICX_ECO_MAX_WIRE of 0 splits no wire for its length.
if {[eco_step design]} {
  if {$::env(ICX_ECO_MAX_WIRE) > 0} {
    repair_design -max_wire_length $::env(ICX_ECO_MAX_WIRE) -verbose
  } else {
    repair_design -verbose
  }
}

# 4. Repair setup, then hold
# Setup repair resizes and buffers: removing buffers crashed in the resizer
# on this database (UnbufferMove, signal 11).
report_worst_slack -max
if {[eco_step setup]} {
  repair_timing -setup -sequence $::env(ICX_ECO_SETUP_MOVES) -skip_last_gasp -verbose
}
if {[eco_step hold]} {
  repair_timing -hold -hold_margin $::env(ICX_ECO_HOLD_MARGIN) -max_buffer_percent 20 -verbose
}

# Buffer the scan inputs that hold repair left
# A scan input shares its driver with the next flop's functional path, and
# the repair leaves some of them short (RSZ-0066). A chain of buffers at the
# scan input itself touches no functional path.
set hold_cell BUFx2_ASAP7_75t_R
set hold_step 12.0
set scan_buffers 0
foreach pin [expr {[eco_step scan] ? [get_pins -hierarchical */SI] : {}}] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $::env(ICX_ECO_HOLD_MARGIN)} continue
  set count [expr {min(12, int(ceil(($::env(ICX_ECO_HOLD_MARGIN) - $slack) / $hold_step)))}]
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set loads $pin
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $loads -buffer_name eco_scan_hold \
      -net_name eco_scan_hold_net -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
    set loads [get_pins "[get_full_name $buffer]/A"]
    incr scan_buffers
  }
}
utl::info FLW 908 "eco: $scan_buffers hold buffers at scan inputs"

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
if {[info exists ::env(ICX_ECO_STOP)] && $::env(ICX_ECO_STOP) eq "repair"} {
  utl::info FLW 907 "eco: stopped after repair, nothing written"
  exit
}

# Legalize the new and resized cells only
set held {}
foreach inst [$block getInsts] {
  set id [$inst getName]
  if {![dict exists $before_cells $id]} {
    if {[$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus PLACED
    }
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before_cells $id] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {[info exists ::env(ICX_ECO_STOP)] && $::env(ICX_ECO_STOP) eq "place"} {
  utl::info FLW 907 "eco: stopped after legalization, nothing written"
  exit
}

# Cells beside a new or resized cell in its row
# A routed pin beside a new cell can lose its access point, which stopped
# detailed routing in its third pass (DRT-1231), so the nets of those cells
# are routed again too.
set reach [expr {round($::env(ICX_ECO_NEIGHBOUR) * $dbu)}]
set bin [expr {10 * $dbu}]
set buckets [dict create]
set changed_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set id [$inst getName]
  if {![dict exists $before_cells $id] || [dict get $before_cells $id] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend buckets "[$box yMin],$x" $inst
  }
}
set neighbours [dict create]
foreach inst $changed_insts {
  set box [$inst getBBox]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  for {set x [expr {max(0, $low) / $bin}]} {$x <= $high / $bin} {incr x} {
    set key "[$box yMin],$x"
    if {![dict exists $buckets $key]} continue
    foreach other [dict get $buckets $key] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $low && [$other_box xMin] <= $high} {
        dict set neighbours [$other getId] 1
      }
    }
  }
}
utl::info FLW 919 "eco: [llength $changed_insts] new or resized cells, [dict size $neighbours] cells beside them or themselves"

# Route the touched nets again
# A net is touched when its pins changed, or when one of its cells is new,
# resized or beside a new or resized cell.
set touched 0
foreach net [$block getNets] {
  set changed 0
  foreach iterm [$net getITerms] {
    if {[dict exists $neighbours [[$iterm getInst] getId]]} {
      set changed 1
    }
  }
  if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne [eco_net_pins $net]} {
    set changed 1
  }
  if {$changed && [$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 905 "eco: $touched nets routed again"
global_connect
global_route -end_incremental

# Route every signal net from its guides
# On this top the router's first pass over the kept wires took longer
# (57 min, 46,927 violations) than the whole top's first pass (38 min,
# 9,918). The wires go after the global route, since destroying them before
# it makes every net dirty there (over an hour of maze routing).
if {$::env(ICX_ECO_REROUTE_ALL)} {
  set stripped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  utl::info FLW 924 "eco: wires of $stripped more signal nets removed, every net routed from its guides"
}
if {[info exists ::env(ICX_ECO_STOP)] && $::env(ICX_ECO_STOP) eq "route"} {
  utl::info FLW 907 "eco: stopped before detailed routing, nothing written"
  exit
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb

# 5. Detailed routing in rounds, fill and the final database
eco_finish $from
