# ============================================================================
# route_capacity.tcl: M6 capacity over the buffer macros
# ============================================================================

# The platform holds back a quarter of every layer for pin access and jogs.
# Over the buffer macros M6 carries only the line bus bits, each a straight
# run on its pin's track with no pin or via on the way, and the 1,024 bits
# need about four fifths of the tracks that the supply straps leave. The
# margin is therefore given back on M6 over the macros only.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] \
    -layer M6 -adjustment 0.0
}
