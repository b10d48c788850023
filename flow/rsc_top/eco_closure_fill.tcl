# ============================================================================
# eco_closure_fill.tcl: fill and supplies after the closure ECO's routes
# ============================================================================

read_db $::env(RESULTS_DIR)/5_closure_splice.odb
set block [ord::get_db_block]

# Every changed net was routed in some window
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    utl::error FLW 1221 "[$net getName] keeps its guides, so no window routed it"
  }
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

check_antennas -report_file $::env(REPORTS_DIR)/5_closure_antennas.log
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_closure_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
