# ============================================================================
# post_cts.tcl: constraints against the built tree, then repair
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
