# Top ECO on the routed database

# Run by 'make top-eco' through the flow's run target with FLOW_VARIANT=eco.
# Reads the routed top of the base variant with the sign-off parasitics of
# it at both corners, and writes the eco variant's 6_1_fill.odb for the final
# report and GDS.
#
# 1. Clock trim: each local tree whose registers arrive more than the
#    tolerance ahead of the tiles' registers at SS gets delay buffers ahead
#    of its root, since the balance pass before routing worked on estimates.
# 2. Timing repair: setup by resizing, then hold at FF with ICX_ECO_HOLD_MARGIN, on the
#    sign-off parasitics of every net that the ECO leaves alone.
# Only the new and resized cells move; every touched net is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(ICX_SDC_FILE)
foreach {corner tag} {slow SS fast FF} {
  set spef [file join $::env(ICX_TOP_SIGNOFF_DIR) parasitics $tag.spef]
  if {![file readable $spef]} {
    utl::error FLW 901 "eco: no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_arrival {pin corner} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  return [expr {double($value)}]
}

# Record each net's pins and each instance's cell
set before_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  dict set before_pins [$net getId] [lsort -integer $pins]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getId] [[$inst getMaster] getName]
}

report_worst_slack -max
report_worst_slack -min
remove_fillers
global_route -start_incremental

# 1. Trim the local trees at SS
# The target is the tiles' registers: the mean tile pin plus the tile's
# insertion, the mean of the rising clock tree paths of its slow view.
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
set trim_cell BUFx4_ASAP7_75t_L
set trim_step 25.0
set tolerance $::env(ICX_ECO_CLOCK_TOLERANCE)
set trimmed 0
dict for {name values} $sums {
  set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
utl::info FLW 904 "eco: $trimmed trim buffers"

# 2. Repair setup, then hold
# Setup repair only resizes: removing buffers crashed in the resizer on
# this database (UnbufferMove, signal 11).
repair_timing -setup -sequence sizeup,swap,vt_swap -skip_last_gasp -verbose

repair_timing -hold -hold_margin $::env(ICX_ECO_HOLD_MARGIN) -max_buffer_percent 20 -verbose

# Buffer the scan inputs that hold repair left
# A scan input shares its driver with the next flop's functional path, and
# the repair leaves some of them short (RSZ-0066). A chain of buffers at the
# scan input itself touches no functional path.
set hold_cell BUFx2_ASAP7_75t_R
set hold_step 12.0
set scan_buffers 0
foreach pin [get_pins -hierarchical */SI] {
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
if {[info exists ::env(ICX_ECO_STOP)] && $::env(ICX_ECO_STOP)} {
  utl::info FLW 907 "eco: stopped after repair, nothing written"
  exit
}

# Legalize the new and resized cells only
set held {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $before_cells $id] || [dict get $before_cells $id] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again
# A net is touched when its pins changed, or when one of its cells was
# resized or is new.
set touched 0
foreach net [$block getNets] {
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
    set id [[$iterm getInst] getId]
    if {![dict exists $before_cells $id] || [dict get $before_cells $id] ne [[[$iterm getInst] getMaster] getName]} {
      set changed 1
    }
  }
  if {![dict exists $before_pins [$net getId]] || [dict get $before_pins [$net getId]] ne [lsort -integer $pins]} {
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join [file dirname $::env(RESULTS_DIR)] base 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
