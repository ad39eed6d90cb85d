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
source $::env(SCRIPTS_DIR)/load.tcl
set base_dir [file join [file dirname $::env(RESULTS_DIR)] base]
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(ICX_CONSTRAINTS_DIR)/icx_tile_func.sdc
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
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
    -buffer_name eco_hold -net_name eco_hold_net \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
  incr buffers
  foreach candidate [list $pin [get_pins "[get_full_name $buffer]/A"]] {
    set net [[sta::sta_to_db_pin $candidate] getNet]
    if {$net ne "NULL"} {
      lappend changed_nets $net
    }
  }
}
utl::info FLW 705 "eco: $buffers hold buffers at scan inputs under $margin ps at FF"

# Legalize the new cells only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match "eco_hold*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
