# ============================================================================
# flat_timing.tcl: setup and hold across the hierarchy, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# Slack may fall this far below zero, in ps
set setup_margin 0
set hold_margin  0

# Worst paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# ============================================================================
# Verdict
# ============================================================================

set setup_slack [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_slack  [worst_slack -min]
set hold_total  [total_negative_slack -min]
set failed 0
foreach {check slack total margin} [list setup $setup_slack $setup_total $setup_margin \
                                         hold  $hold_slack  $hold_total  $hold_margin] {
  set ok [expr {$slack >= -$margin}]
  incr failed [expr {!$ok}]
  puts [format "%s  %-5s %s %s  worst %.1f ps, total %.3f ns, least allowed %.1f ps" \
          [expr {$ok ? "PASS" : "FAIL"}] $check $mode $corner $slack [expr {$total / 1000.0}] [expr {-$margin}]]
}
puts "flat timing: [expr {2 - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
