# ============================================================================
# trial_route.tcl: global route of a placed slice, for judging
# ============================================================================

# The flow's own layer settings, then the slice's, on the database named by
# TRIAL_ODB, with the congestion report beside it.
read_db $::env(TRIAL_ODB)

set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6
source [file join [file dirname [info script]] route_capacity.tcl]

global_route -congestion_iterations 30 -verbose -allow_congestion \
  -congestion_report_file $::env(TRIAL_REPORT)
