# ============================================================================
# route_capacity.tcl: routing capacity for the line buses and the channel
# ============================================================================

# The platform holds back a quarter of every layer for pin access. No cell
# or macro pin lies on M6, and over the buffer macros it is the only
# horizontal layer: the 1,024 line bus bits cross there on straight tracks
# and need about four fifths of what the supply straps leave, 6.4 a gcell
# against the 6 that the held-back capacity gives. M6 is therefore given its
# full capacity. A region adjustment over the macros alone did not lift the
# capacity there.
set_global_routing_layer_adjustment M6 0.0

# With M6 free, what overflowed was the vertical layers in the row where the
# central channel meets the south region, which every net between the
# channel's datapath and the fabric logic crosses. M3 and M5 hold back 10%.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
