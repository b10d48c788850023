# ============================================================================
# eco.tcl: timing repair on the routed slice, from extracted parasitics
# ============================================================================

# The repair after global routing works from estimated wires. The routed
# slice is extracted here, repaired for setup, hold and slew against the
# constraints of the built tree, and only the changed nets are routed again.
# The flow's run target sources this file with the stage's variables.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# Supply pins of cells that the floorplan scripts added
global_connect

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_route_eco_before.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Repair
# ============================================================================

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

remove_fillers
global_route -start_incremental

repair_design -max_wire_length 0
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Only new and resized cells move in legalisation
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized or moved cell are routed again
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box  [$inst getBBox]
  set now  [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "ECO: $changed cells new, resized or moved; [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# Result
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
