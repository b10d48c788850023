# ============================================================================
# fabric_splice.tcl: ECO wires copied into the whole top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] window_route.tcl]

read_db $::env(RESULTS_DIR)/5_eco_grt.odb
set block [ord::get_db_block]

set window_db [odb::dbDatabase_create]
odb::read_db $window_db $::env(RESULTS_DIR)/5_eco_window.odb
set window [[$window_db getChip] getBlock]

eco_splice $block $window [eco_read_names $::env(RESULTS_DIR)/5_eco_grt.nets]

# No guides stay behind
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco_splice.odb
