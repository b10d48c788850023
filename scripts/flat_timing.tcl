# ============================================================================
# flat_timing.tcl: setup and hold across the hierarchy, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# Slack may fall this far below zero, in ps
set setup_margin 0
set hold_margin  0

# ============================================================================
# Scan inputs of the slices in functional mode
# ============================================================================

# The top's constraints make paths to the scan inputs of slices 1 to 3 false
# in functional mode, because scan_en deselects the scan inputs of the flops
# there and the slice's sign-off comparison with its RTL proves its function
# independent of scan_in (run R53). Those pins are no endpoints when the
# levels are read flat, so the same paths are made false through them. Each
# path must start at a lockup latch of the slice before and end at a scan
# input inside the slice, and the exception must move exactly those
# endpoints. Slice 0's scan inputs stay timed, as in the top's constraints.
proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc failing_endpoints {} {
  return [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

set chain_count 16
if {$mode eq "func"} {
  set scan_pins  {}
  set scan_ends  {}
  for {set index 1} {$index < $slice_count} {incr index} {
    set pins [get_pins -quiet u_slice$index/scan_in*]
    if {[llength $pins] != $chain_count} {
      fail "[llength $pins] scan inputs on u_slice$index, not $chain_count"
    }
    set starts [get_fanin -to $pins -flat -startpoints_only -trace_arcs all]
    set ends   [get_fanout -from $pins -flat -endpoints_only -trace_arcs all]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
      fail "the scan inputs of u_slice$index reach [llength $starts] startpoints and [llength $ends] endpoints"
    }
    set latch_pattern "u_slice[expr {$index - 1}]/scan_lockup*"
    foreach start $starts {
      set cell [get_cells -of_objects $start]
      if {![string match $latch_pattern [get_full_name $cell]] || ![string match DLL* [get_property $cell ref_name]]} {
        fail "[get_full_name $start] reaches u_slice$index/scan_in and is no lockup latch of u_slice[expr {$index - 1}]"
      }
    }
    foreach end $ends {
      if {![string match u_slice$index/* [get_full_name $end]] || [get_property $end lib_pin_name] ne "SI"} {
        fail "u_slice$index/scan_in reaches [get_full_name $end], which is no scan input inside the slice"
      }
    }
    puts [format "u_slice%d/scan_in*: %d pins, from %d lockup latches (%s), to %d scan inputs (%s)" \
            $index [llength $pins] [llength $starts] [get_full_name [lindex $starts 0]] \
            [llength $ends] [get_full_name [lindex $ends 0]]]
    lappend scan_pins {*}$pins
    lappend scan_ends {*}$ends
  }

  lassign [failing_endpoints] setup_before hold_before
  set setup_excepted 0
  set hold_excepted  0
  set excepted_slack 1e30
  foreach end $scan_ends {
    set slack [get_property $end slack_max]
    incr setup_excepted [expr {$slack < 0}]
    incr hold_excepted  [expr {[get_property $end slack_min] < 0}]
    set excepted_slack [expr {min($excepted_slack, $slack)}]
  }

  set_false_path -through $scan_pins

  lassign [failing_endpoints] setup_after hold_after
  foreach end $scan_ends {
    if {[get_property $end slack_max] < 1e20 || [get_property $end slack_min] < 1e20} {
      fail "[get_full_name $end] is still timed after the exception"
    }
  }
  puts [format "exception through %d slice pins: %d endpoints, worst setup slack %.1f ps" \
          [llength $scan_pins] [llength $scan_ends] $excepted_slack]
  puts [format "failing endpoints: setup %d before, %d after, %d excepted; hold %d before, %d after, %d excepted" \
          $setup_before $setup_after $setup_excepted $hold_before $hold_after $hold_excepted]
  if {$setup_before - $setup_after != $setup_excepted || $hold_before - $hold_after != $hold_excepted} {
    fail "the exception on the slices' scan inputs changed other endpoints"
  }
}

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
lassign [failing_endpoints] setup_count hold_count
set failed 0
foreach {check slack total count margin} [list setup $setup_slack $setup_total $setup_count $setup_margin \
                                               hold  $hold_slack  $hold_total  $hold_count  $hold_margin] {
  set ok [expr {$slack >= -$margin}]
  incr failed [expr {!$ok}]
  puts [format "%s  %-5s %s %s %s  worst %.1f ps, total %.3f ns, %d endpoints below zero, least allowed %.1f ps" \
          [expr {$ok ? "PASS" : "FAIL"}] $check $revision $mode $corner $slack [expr {$total / 1000.0}] $count \
          [expr {-$margin}]]
}
puts "flat timing, $revision revision: [expr {2 - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
