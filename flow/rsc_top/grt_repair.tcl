# ============================================================================
# grt_repair.tcl: setup repair on global route parasitics
# ============================================================================

# Repair after the tree works on placement parasitics, which read the top
# about 80 ps better than global routing did: 112 endpoints were left after
# the tree, and global routing showed WNS -85.2 ps, near sign-off's -83.6 ps
# on 1,474 endpoints (run R36). Setup is repaired once more here on the
# global routes, which sign-off's extraction follows within a few ps.
#
# The slices' clocks stay as the tree left them. On R36's global routes they
# came 19 ps before the top's registers, and one delay buffer ahead of the
# trunk, which brought them to -3 and -7 ps, took WNS from -85.2 to -108.2 ps
# on the paths from the slices into the top.
if {$::env(TOP_GRT_REPAIR)} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1

  if {[catch {repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) \
                -repair_tns $::env(TOP_GRT_TNS_PERCENT) -skip_last_gasp -verbose} message]} {
    utl::warn FLW 974 "setup repair on global routes stopped: $message"
  }

  # Legalise, and route again what legalisation moved, as the stock stage does
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_top_repair.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
