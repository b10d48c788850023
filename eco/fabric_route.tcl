# ============================================================================
# fabric_route.tcl: detailed route of the ECO's nets in a cropped copy
# ============================================================================

# One window holds every changed net, and fabric_splice.tcl copies the new
# wires back
source [file join [file dirname [file normalize [info script]]] window_route.tcl]

read_db $::env(RESULTS_DIR)/5_eco_grt.odb
set changed [eco_read_names $::env(RESULTS_DIR)/5_eco_grt.nets]

eco_route_window $changed $::env(REPORTS_DIR)/5_eco_route_drc.rpt $::env(RESULTS_DIR)/5_eco_maze.log

write_db $::env(RESULTS_DIR)/5_eco_window.odb
