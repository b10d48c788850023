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

# Every signal net of more than one pin has a wire (R71's third pass lost
# 597, found only by its sign-off)
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 1147 "[$net getName] has no wire"
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco_splice.odb
