# ============================================================================
# post_grt.tcl: port hold delays on global routes, then line bus guides
# ============================================================================

estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] port_hold.tcl]
port_hold_delays $::env(HOLD_SLACK_MARGIN) 80 -global_routing
detailed_placement
global_route -end_incremental
check_placement -verbose

source [file join [file dirname [info script]] line_guides.tcl]
