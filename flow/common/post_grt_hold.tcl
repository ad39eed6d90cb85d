# Hold margin on global-route parasitics

# Sourced at the end of global routing (POST_GLOBAL_ROUTE_TCL). The flow
# times both corners with the one nominal wire model, while sign-off takes
# the fast corner with minimum RC, so its hold at FF reads a few ps worse:
# the routed tile missed hold by 5.0 ps on 262 endpoints at FF after a
# repair to 0 ps here (run signoff-tile-cd1ef24). Hold is repaired once more
# with GRT_HOLD_MARGIN (ps) in hand, the new cells legalized and their nets
# routed, and the guides written again for detailed routing.
set margin $::env(GRT_HOLD_MARGIN)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $margin -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 711 "hold repaired to $margin ps on global-route parasitics: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
write_guides $::env(RESULTS_DIR)/route.guide
