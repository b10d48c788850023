# ============================================================================
# eco_closure_route.tcl: one routing window of the closure ECO
# ============================================================================

# Windows are routed one after the other, each in a cropped copy of the
# database that holds the wires of the windows before it, so that windows
# may overlap. The new wires go into the whole top in the same session.

source [file join [file dirname [file normalize [info script]]] .. .. eco window_route.tcl]

set index $::env(TOP_CLOSURE_WINDOW)
set file  [open $::env(RESULTS_DIR)/5_closure.windows r]
# Net names may hold backslashes (event_east\[180\]), so a line is split
# at its spaces and never read as a list
set names [split [lindex [split [string trim [read $file]] "\n"] $index] " "]
close $file
if {![llength $names]} {
  utl::error FLW 1211 "routing window $index lists no nets"
}

read_db $::env(RESULTS_DIR)/5_closure_splice.odb
set whole_db [odb::dbDatabase_create]
odb::read_db $whole_db $::env(RESULTS_DIR)/5_closure_splice.odb
set whole [[$whole_db getChip] getBlock]

eco_route_window $names $::env(REPORTS_DIR)/5_closure_route_drc_$index.rpt \
  $::env(RESULTS_DIR)/5_closure_maze_$index.log
eco_splice $whole [ord::get_db_block] $names

odb::write_db $whole_db $::env(RESULTS_DIR)/5_closure_splice.odb.new
file rename -force $::env(RESULTS_DIR)/5_closure_splice.odb.new $::env(RESULTS_DIR)/5_closure_splice.odb
