# ============================================================================
# fabric_splice.tcl: ECO wires copied into the whole top
# ============================================================================

read_db $::env(RESULTS_DIR)/5_eco_grt.odb
set block [ord::get_db_block]

# The window keeps the ids of every cell, pin and net that it kept, so each
# wire is copied as it is, with its pin connections
set window_db [odb::dbDatabase_create]
odb::read_db $window_db $::env(RESULTS_DIR)/5_eco_window.odb
set window [[$window_db getChip] getBlock]

set file [open $::env(RESULTS_DIR)/5_eco_grt.nets r]
set changed [split [string trim [read $file]] "\n"]
close $file

set copied 0
foreach name $changed {
  set net    [$block findNet $name]
  set source [[$window findNet $name] getWire]
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 1131 "$name already has a wire"
  }
  if {$source eq "NULL"} {
    utl::error FLW 1132 "$name has no wire in the routed window"
  }
  set wire [odb::dbWire_create $net]
  $wire append $source
  if {[$wire length] != [$source length]} {
    utl::error FLW 1133 "$name copied with [$wire length] of [$source length] dbu of wire"
  }
  incr copied
}
utl::info FLW 1134 "$copied net wires copied from the routed window"

# Guides have served their purpose
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco_splice.odb
