# ============================================================================
# eco_route.tcl: detailed route and fill of the repaired slice
# ============================================================================

source [file join [file dirname [file normalize [info script]]] eco_steps.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc

# Detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_5_eco_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# Checks and fill
check_and_fill 989 988 "the repaired slice has unrouted nets"

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_route.sdc
