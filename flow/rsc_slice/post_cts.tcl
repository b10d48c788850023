# ============================================================================
# post_cts.tcl: slice repair after the tree, then port hold delays
# ============================================================================

source [file join [file dirname [info script]] .. common post_cts.tcl]

source [file join [file dirname [info script]] port_hold.tcl]
port_hold_delays $::env(HOLD_SLACK_MARGIN) 80 -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
