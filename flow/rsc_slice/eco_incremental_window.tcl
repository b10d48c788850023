# ============================================================================
# eco_incremental_window.tcl: one routing window of the slice's
# incremental ECO
# ============================================================================

# Windows are routed one after the other, each in a cropped copy of the
# database that holds the wires of the windows before it, and the new wires
# go into the whole slice in the same session (eco/window_route.tcl, as the
# top's closure ECO routes its windows). A window must end without a
# violation on its changed nets (eco_route_window).

source [file join [file dirname [file normalize [info script]]] .. .. eco window_route.tcl]

set index $::env(SLICE_ECO_WINDOW)
set violations [eco_route_window_step $::env(RESULTS_DIR)/5_5_eco_incremental.windows $index \
  $::env(RESULTS_DIR)/5_5_eco_incremental_splice.odb \
  $::env(REPORTS_DIR)/5_6_eco_incremental_drc_$index.rpt $::env(RESULTS_DIR)/5_6_eco_incremental_maze_$index.log]
if {$violations} {
  utl::error FLW 1037 "$violations detailed route violations left in window $index"
}
