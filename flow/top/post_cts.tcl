# Top after the clock tree

# Delay the aclk tree to the clk registers' mean arrival
# The clk tree leads each tile clock pin by the tile's insertion, so the top's
# clk registers sit far down their tree, while the small aclk tree reaches
# its registers early. Paths between the two clocks are timed as
# synchronous, so buffers go in front of the aclk tree until its mean
# arrival is within one buffer of the clk registers' at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(ICX_SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set aclk_term [$block findBTerm aclk]
set aclk_pin [lindex [$aclk_term getBPins] 0]
set pin_box [$aclk_pin getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {double(min(max([$pin_box xMin], [$core xMin]), [$core xMax])) / $dbu}]
set y [expr {double(min(max([$pin_box yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)) / $dbu}]
set target [mean_clock_arrival clk slow]
set inserted 0
while {1} {
  set actual [mean_clock_arrival aclk slow]
  set gap [expr {$target - $actual}]
  if {$gap < 20 || $inserted >= 60} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$aclk_term getNet] getName]] \
    -buffer_name aclk_delay_$inserted -net_name aclk_delay_net_$inserted -location [list $x $y]
  incr inserted
  estimate_parasitics -placement
}
utl::info FLW 601 "aclk tree: $inserted delay buffers, mean arrival [format %.1f $actual] ps against clk [format %.1f $target] ps"

# Balance the branches and the tile clock pins
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
global_connect

# Repair as at every level
source $::env(COMMON_FLOW_DIR)/post_cts.tcl
