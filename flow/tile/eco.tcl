# Tile ECO on the routed database

# Run by 'make tile-eco' through the flow's run target with FLOW_VARIANT=eco.
# Reads the routed tile of the base variant and the sign-off parasitics of
# it, and writes the eco variant's 6_1_fill.odb for the final report and GDS.
#
# 1. The SRF read lane's gate takes the port's valid straight through one
#    buffer under the 520 ps budget, and sits early in the tree with a 62 ps
#    enable setup: 5.0 ps short at SS. Its SLVT twin, of the same footprint,
#    meets it.
# 2. The SLVT gate clocks the lane's registers about 5 ps earlier, and the
#    scan inputs that those registers feed lose that much hold at FF. Every
#    scan input left under ICX_ECO_HOLD_MARGIN of hold at FF gets a buffer.
# 3. The cluster and SRF control inputs take a minimum input delay of -25
#    to -50 ps, set per input in icx_tile_eco_hold.sdc. Every register
#    behind them left under the margin at FF gets a chain of delay cells at
#    its own pin, as long as its setup at SS stays at the margin or above.
source $::env(SCRIPTS_DIR)/load.tcl
set base_dir [file join [file dirname $::env(RESULTS_DIR)] base]
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(ICX_CONSTRAINTS_DIR)/icx_tile_func.sdc
# Read the hold budget before the parasitics, as the func SDC is read. Its
# minimum delay then takes the same reference register as the func SDC's
# maximum delay, since OpenSTA keeps one reference pin for both.
read_sdc $::env(ICX_CONSTRAINTS_DIR)/icx_tile_eco_hold.sdc
foreach {corner tag} {slow SS fast FF} {
  set spef [file join $::env(ICX_TILE_SIGNOFF_DIR) parasitics $tag.spef]
  if {![file readable $spef]} {
    utl::error FLW 701 "eco: no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set margin $::env(ICX_ECO_HOLD_MARGIN)
set gate_name u_srf_rd.u_gate.u_cell
set gate_cell ICGx1_ASAP7_75t_SL
set hold_cell BUFx2_ASAP7_75t_R

proc eco_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {$value eq "" || $value eq "INF"} {
    return 1e9
  }
  return [expr {double($value)}]
}

proc eco_path_slack {side corner args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $corner {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc eco_hold_buffer {pin cell name} {
  global block changed_nets
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
    -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
  foreach candidate [list $pin [get_pins "[get_full_name $buffer]/A"]] {
    set net [[sta::sta_to_db_pin $candidate] getNet]
    if {$net ne "NULL"} {
      lappend changed_nets $net
    }
  }
  return $buffer
}

# Before
set gate_enable [get_pins $gate_name/ENA]
utl::info FLW 702 [format "eco: before, gate enable setup %.1f ps" [eco_slack $gate_enable max]]

remove_fillers
global_route -start_incremental

# 1. The gate's threshold
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  utl::error FLW 703 "eco: no instance $gate_name"
}
$gate swapMaster [[ord::get_db] findMaster $gate_cell]
utl::info FLW 704 [format "eco: $gate_name is $gate_cell, enable setup %.1f ps" [eco_slack $gate_enable max]]

# 2. Hold buffers at the scan inputs under the margin at FF
set changed_nets {}
set buffers 0
foreach pin [get_pins -hierarchical */SI] {
  set slack [eco_slack $pin min]
  if {$slack >= $margin} {
    continue
  }
  eco_hold_buffer $pin $hold_cell eco_hold
  incr buffers
}
utl::info FLW 705 "eco: $buffers hold buffers at scan inputs under $margin ps at FF"

# 3. Delay in front of the control inputs' hold registers
# SLVT takes the least setup at SS for each ps of hold that it adds at FF,
# about twice as much, where RVT takes two and a half times.
set delay_cell BUFx2_ASAP7_75t_SL
if {[[ord::get_db] findMaster $delay_cell] eq "NULL"} {
  utl::error FLW 706 "eco: no cell $delay_cell"
}
foreach pattern $::env(DONT_USE_CELLS) {
  if {[string match $pattern $delay_cell]} {
    utl::error FLW 706 "eco: $delay_cell is on the dont-use list ($pattern)"
  }
}
set control_ports [get_ports {clu_recv_ready clu_send_valid clu_send_cond srf_rd_in_valid srf_wr_in_valid}]

# Find the register pins under the margin at FF
set register_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set path_limit 1000
set short_pins {}
foreach port $control_ports {
  set paths [find_timing_paths -from $port -path_delay min -corner fast -slack_max $margin \
    -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] >= $path_limit} {
    utl::error FLW 707 "eco: [get_full_name $port] has $path_limit or more hold endpoints under $margin ps"
  }
  foreach path $paths {
    lappend short_pins [get_full_name [get_property $path endpoint]]
  }
}
set short_pins [lsort -unique $short_pins]
foreach name $short_pins {
  if {![dict exists $register_pins $name]} {
    utl::error FLW 707 "eco: $name is short of hold behind a control input and is no register data pin"
  }
}

# Place each chain and check its setup
# The first cell is measured in place, and the chain is sized from it. The
# new nets carry no parasitics until the route, so the figures hold the
# cells and the old nets' wires only.
# Setup is checked in this two-corner session on purpose, although it is
# stricter than sign-off. With both corners loaded, at_mean_arrival picks
# another reference register for the input delays, and setup reads 9 to
# 17 ps worse than in a one-corner session.
set chains 0
set delay_cells 0
set broken {}
foreach name $short_pins {
  set pin [get_pins $name]
  set hold_before [eco_path_slack min fast -to $pin]
  set setup_before [eco_path_slack max slow -to $pin]
  if {$hold_before >= $margin} {
    continue
  }
  eco_hold_buffer $pin $delay_cell eco_input_hold
  set count 1
  set hold [eco_path_slack min fast -to $pin]
  set setup [eco_path_slack max slow -to $pin]
  set gain [expr {$hold - $hold_before}]
  set cost [expr {$setup_before - $setup}]
  if {$gain <= 0} {
    utl::error FLW 708 [format "eco: %s gains %.1f ps of hold from one %s" $name $gain $delay_cell]
  }
  set wanted [expr {1 + max(0, int(ceil(($margin - $hold) / $gain)))}]
  set expected [expr {$setup_before - $wanted * $cost}]
  if {$expected < $margin} {
    utl::warn FLW 709 [format "eco: %s needs %d x %s (%.1f ps of hold at FF, %.1f ps of setup at SS each), which leaves %.1f ps of setup" \
      $name $wanted $delay_cell $gain $cost $expected]
    lappend broken $name
    continue
  }
  while {$hold < $margin} {
    if {$setup - $cost < $margin} {
      break
    }
    eco_hold_buffer $pin $delay_cell eco_input_hold
    incr count
    set hold [eco_path_slack min fast -to $pin]
    set setup [eco_path_slack max slow -to $pin]
  }
  if {$hold < $margin || $setup < $margin} {
    utl::warn FLW 709 [format "eco: %s with %d x %s has %.1f ps of hold at FF and %.1f ps of setup at SS" \
      $name $count $delay_cell $hold $setup]
    lappend broken $name
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    utl::error FLW 708 "eco: the net at $name reaches more than the register"
  }
  utl::info FLW 710 [format "eco: %s, %d x %s, hold at FF %.1f to %.1f ps, setup at SS %.1f ps" \
    $name $count $delay_cell $hold_before $hold $setup]
  incr chains
  incr delay_cells $count
}
if {[llength $broken] > 0} {
  utl::error FLW 711 "eco: [llength $broken] control-input hold registers cannot reach $margin ps of hold at FF with $margin ps of setup left at SS: $broken"
}
utl::info FLW 712 "eco: $delay_cells x $delay_cell in $chains chains at control-input hold registers"

# Legalize the new cells only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match "eco_*hold*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report the control inputs after legalization
foreach port $control_ports {
  utl::info FLW 713 [format "eco: %s after legalization, worst hold at FF %.1f ps, worst setup at SS %.1f ps" \
    [get_full_name $port] [eco_path_slack min fast -from $port] [eco_path_slack max slow -from $port]]
}

# Route the touched nets again
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join $base_dir 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
