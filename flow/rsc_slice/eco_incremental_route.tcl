# ============================================================================
# eco_incremental_route.tcl: fill and supplies after the incremental ECO's
# windows
# ============================================================================

source [file join [file dirname [file normalize [info script]]] eco_steps.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_incremental_splice.odb 5_5_eco_incremental_grt.sdc

set block [ord::get_db_block]

# Every changed net was routed in some window, and each window ended
# without a violation (eco_incremental_window.tcl)
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    utl::error FLW 969 "[$net getName] keeps its guides, so no window routed it"
  }
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 1041 "[$net getName] has no wire"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area
check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_incremental_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_incremental.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_incremental.sdc
