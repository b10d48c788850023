# ============================================================================
# place_repair.tcl: setup repair on the placed design
# ============================================================================

# Timing repair otherwise waits for the clock tree. Repairing on placement
# estimates here gives the tree stage a smaller task; detailed placement
# then legalises the new and resized cells.
estimate_parasitics -placement
repair_timing_helper -setup
