# Top ECO: long low-layer nets to the upper layers

# The reset distribution's channel hops of signoff-top-7a16917 ran 110 um on
# M2 under the tiles (46 ohm/um), 96 to 143 ps a stage at SS, and the
# spine's and the SRF's slow pins sit on nets that drop onto M2 and M3 for
# tens of um. Here every such net on a failing path or pin is routed again
# on M4 to M7 (upper_layers.tcl). No cell is added, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(ICX_ECO_FROM)
source [file join [file dirname $::env(COMMON_FLOW_DIR)] top eco_route.tcl]
source [file join [file dirname $::env(COMMON_FLOW_DIR)] top upper_layers.tcl]

if {[info exists ::env(ICX_ECO_RESUME)]} {
  load_design $::env(ICX_ECO_RESUME) ../$from/6_1_fill.sdc
  eco_detailed_route
  if {![design_is_routed]} {
    utl::error FLW 950 "eco layers: nets left unrouted after detailed routing"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
  if {$antennas} {
    utl::warn FLW 954 "eco layers: $antennas nets break the antenna rules (the kit has no diode cell)"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force [file join [file dirname $::env(RESULTS_DIR)] $from 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}
load_design ../$from/6_1_fill.odb ../$from/6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(ICX_SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the routed top
# The sign-off extraction when there is one, else the flow's final report,
# else an extraction here with the flow's rules.
set spef [file join $::env(ICX_TOP_SIGNOFF_DIR) parasitics SS.spef]
if {![file readable $spef]} {
  set spef [file join [file dirname $::env(RESULTS_DIR)] $from 6_final.spef]
}
if {![file readable $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_extract.spef
  write_spef $spef
}
set fast_spef [file join $::env(ICX_TOP_SIGNOFF_DIR) parasitics FF.spef]
if {![file readable $fast_spef]} {
  set fast_spef $spef
}
utl::info FLW 941 "eco layers: parasitics from $spef (slow) and $fast_spef (fast)"
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $fast_spef
set_propagated_clock [all_clocks]

set low_layers {M2 M3}
set limit [expr {round($::env(ICX_ECO_LOW_LENGTH) * $dbu)}]
set chosen [dict create]
set held 0
# A faster net must leave its loads' hold slack over the guard
proc eco_hold_slack {sta_net} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# net is a database net; sta_net, for a net that is judged for hold, its
# timing net
proc eco_consider {net reason {sta_net ""}} {
  global chosen low_layers limit held
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $chosen [$net getName]]} {
    return
  }
  set low [upper_sum [upper_wire_lengths $net] $low_layers]
  if {$low <= $limit} {
    return
  }
  if {$sta_net ne "" && [eco_hold_slack $sta_net] < $::env(ICX_ECO_HOLD_GUARD)} {
    incr held
    return
  }
  dict set chosen [$net getName] [list $reason $low]
}
proc eco_consider_pin {pin reason} {
  set sta_net [get_nets -quiet -of_objects $pin]
  if {$sta_net eq ""} {
    return
  }
  eco_consider [sta::sta_to_db_net $sta_net] $reason $sta_net
}

# 1. The reset distribution's repeater nets (reset_tree.tcl)
foreach net [upper_reset_nets] {
  eco_consider $net reset
}
utl::info FLW 942 "eco layers: [dict size $chosen] reset distribution nets"

# 2. Nets on setup paths under the margin at SS, to registers and ports
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $::env(ICX_ECO_PATHS) \
  -endpoint_path_count 1 -slack_max $::env(ICX_ECO_SLACK_MARGIN)]
# The pins are collected first: a hold query updates the timing and frees
# the path ends (signal 11 in PathExpanded).
set path_pins {}
foreach path_end $paths {
  foreach point [get_property $path_end points] {
    lappend path_pins [get_property $point pin]
  }
}
set path_count [llength $paths]
unset paths
foreach pin [lsort -unique $path_pins] {
  eco_consider_pin $pin setup
}
utl::info FLW 943 "eco layers: $path_count setup paths under $::env(ICX_ECO_SLACK_MARGIN) ps, [dict size $chosen] nets in all"

# 3. Nets of pins over the slew limit at SS
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set text [sta::redirect_string_end]
set slew_pins 0
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 944 "eco layers: slew report names $name, which is no pin"
  }
  incr slew_pins
  eco_consider_pin $pin slew
}
utl::info FLW 945 "eco layers: $slew_pins slew pins, [dict size $chosen] nets in all, $held left on their layers for hold"

# Route the chosen nets again, on the clock layers
# A global route of the chosen nets alone, on the clock layers
# An incremental route holds no routes in a new session (read_guides gives
# it none) and rerouted nothing, and a whole global route skips every net
# that has wires. So the chosen nets lose their wires first and are the
# only ones that it routes. It does not count the other nets' wires as
# demand: their guides are kept, and detailed routing finds the tracks.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set nets {}
set before 0
dict for {name entry} $chosen {
  set net [$block findNet $name]
  lappend nets $net
  incr before [lindex $entry 1]
  utl::info FLW 946 [format "eco layers: %s (%s), %.1f um on M2 and M3" $name [lindex $entry 0] \
    [expr {double([lindex $entry 1]) / $dbu}]]
}
upper_mark $nets
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
upper_restore
set after 0
set upper 0
foreach net $nets {
  set lengths [upper_guide_lengths $net]
  incr after [upper_sum $lengths $low_layers]
  incr upper [upper_sum $lengths {M4 M5 M6 M7}]
}
utl::info FLW 947 [format "eco layers: %d nets, %.1f um on M2 and M3 routed before; guides %.1f um on M2 and M3, %.1f um on M4 to M7" \
  [llength $nets] [expr {double($before) / $dbu}] [expr {double($after) / $dbu}] [expr {double($upper) / $dbu}]]
if {$upper < $after} {
  utl::error FLW 949 "eco layers: the chosen nets' guides stay on M2 and M3"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
if {[info exists ::env(ICX_ECO_STOP)] && $::env(ICX_ECO_STOP) eq "route"} {
  utl::info FLW 907 "eco: stopped before detailed routing, 5_eco_grt.odb written"
  exit
}

# Detailed routing and the variant; the cells and fill stay as they are
eco_detailed_route
if {![design_is_routed]} {
  utl::error FLW 950 "eco layers: nets left unrouted after detailed routing"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antennas} {
  utl::warn FLW 954 "eco layers: $antennas nets break the antenna rules (the kit has no diode cell)"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join [file dirname $::env(RESULTS_DIR)] $from 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
