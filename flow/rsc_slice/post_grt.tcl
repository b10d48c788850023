# ============================================================================
# post_grt.tcl: port hold delays on global routes, then line bus guides
# ============================================================================

estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] port_hold.tcl]
# Extracted, the fabric inputs came out up to 15 ps shorter of hold at FF
# than on their global routes: run R54c met the 10 ps margin here and missed
# hold by 5.3 ps at sign-off (fab_rsp_data[6], 15 endpoints). This round
# keeps 20 ps.
port_hold_delays 20 80 -global_routing
detailed_placement
global_route -end_incremental
check_placement -verbose

source [file join [file dirname [info script]] line_guides.tcl]
