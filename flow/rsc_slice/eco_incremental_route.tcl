# ============================================================================
# eco_incremental_route.tcl: detailed route of the changed nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_incremental_grt.odb 5_5_eco_incremental_grt.sdc

# Only the changed nets have guides, and the router keeps every other wire.
# A router that has not converged by its 30th pass is stopped.
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_incremental_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_6_eco_incremental_maze.log \
  -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1

set violations [detailed_route_num_drvs]
if {$violations} {
  utl::error FLW 969 "$violations detailed route violations left"
}
if {![design_is_routed]} {
  utl::error FLW 968 "the slice has unrouted nets after the ECO"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_incremental.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_incremental.sdc
