# ============================================================================
# grt_repair.tcl: repair on global route parasitics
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
# Slew, hold and the scan outlets' clock are repaired here as well. After
# the tree, design repair left 126 pins over the slew limit and hold repair
# 166 endpoints short at FF, both only once extracted (run R38).
if {$::env(TOP_GRT_REPAIR)} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1

  if {[catch {repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) \
                -repair_tns $::env(TOP_GRT_TNS_PERCENT) -skip_last_gasp -verbose} message]} {
    utl::warn FLW 974 "setup repair on global routes stopped: $message"
  }

  # Changes from here on are routed again incrementally, as in the stock stage
  global_route -start_incremental
  # Slew reads higher once extracted than on the global routes: R57's
  # final report showed the combiner's output gates at up to 0.353 ns after
  # a repair here with a tenth of the limit spare, so this repair keeps a
  # quarter spare (TOP_GRT_SLEW_MARGIN)
  log_cmd repair_design -verbose -slew_margin $::env(TOP_GRT_SLEW_MARGIN) \
    -cap_margin $::env(TOP_GRT_SLEW_MARGIN)

  if {[catch {repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN) \
                -max_buffer_percent 1 -verbose} message]} {
    utl::warn FLW 975 "hold repair on global routes stopped: $message"
  }

  # Shift mode, as after the tree (post_cts.tcl)
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE shift
  source $::env(TREE_SDC_FILE)
  estimate_parasitics -global_routing
  if {[catch {repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN) \
                -max_buffer_percent 1 -verbose} message]} {
    utl::warn FLW 976 "shift mode hold repair on global routes stopped: $message"
  }
  unset ::SIGNOFF_MODE
  source $::env(TREE_SDC_FILE)

  set ::outlet_parasitics -global_routing
  source [file join [file dirname [info script]] outlet_clock.tcl]

  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_top_repair.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
