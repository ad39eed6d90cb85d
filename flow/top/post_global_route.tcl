# Top after global routing

# The reset distribution's nets are signal nets again (pre_global_route.tcl)
upper_restore

# Check the spine's routed lengths
# A detoured spine stops the flow ahead of detailed routing. The database is
# written first, so that the congestion can be read. With
# ICX_SPINE_ROUTE_STOP=0 a run with detours goes on to detailed routing, for
# a routed judgement of a floorplan; the report names every detoured net.
if {[catch {source $::env(TOP_FLOW_DIR)/report_spine_route.tcl} message]} {
  if {$::env(ICX_SPINE_ROUTE_STOP) || ![string match "*0803*" $message]} {
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt-detoured.odb
    error $message
  }
  utl::warn FLW 804 "spine route: detoured nets left in, ICX_SPINE_ROUTE_STOP is 0"
}
