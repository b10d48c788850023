# ============================================================================
# eco_closure_route.tcl: one routing window of the closure ECO
# ============================================================================

# Windows are routed one after the other, each in a cropped copy of the
# database that holds the wires of the windows before it, so that windows
# may overlap. The new wires go into the whole top in the same session.

source [file join [file dirname [file normalize [info script]]] .. .. eco window_route.tcl]

set index $::env(TOP_CLOSURE_WINDOW)
eco_route_window_step $::env(RESULTS_DIR)/5_closure.windows $index $::env(RESULTS_DIR)/5_closure_splice.odb \
  $::env(REPORTS_DIR)/5_closure_route_drc_$index.rpt $::env(RESULTS_DIR)/5_closure_maze_$index.log
