# Top after global routing

# Check the spine's routed lengths
# A detoured spine stops the flow ahead of detailed routing. The database is
# written first, so that the congestion can be read.
if {[catch {source $::env(TOP_FLOW_DIR)/report_spine_route.tcl} message]} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-detoured.odb
  error $message
}
