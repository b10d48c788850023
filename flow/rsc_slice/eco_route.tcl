# ============================================================================
# eco_route.tcl: detailed route and fill of the repaired slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc

# Detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_5_eco_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

set violations [detailed_route_num_drvs]
if {$violations} {
  utl::error FLW 989 "$violations detailed route violations left"
}
if {![design_is_routed]} {
  utl::error FLW 988 "the repaired slice has unrouted nets"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_route.sdc
