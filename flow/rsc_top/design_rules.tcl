# ============================================================================
# design_rules.tcl: fanout limit for design repair
# ============================================================================

# The request table's decode selects and the completion combiner's shift
# controls reached 77 to 119 loads on one buffer, spread over 35 x 38 um.
# Their far pins saw slews of 0.36 to 0.41 ns once routed, and one such
# buffer took 192 ps on the worst setup path (run R38). Design repair builds
# a buffer tree for any net with more loads than this.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
