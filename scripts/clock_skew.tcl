# ============================================================================
# clock_skew.tcl: clock arrival at top and slice registers
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# Largest offset between the mean arrivals of the top and a slice, in ps
set offset_goal 40

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Arrivals
# ============================================================================

# Rising clock arrival at each flop's clock pin, by level
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  set level top
  regexp {^(u_slice\d+)/} [get_full_name $pin] -> level
  dict lappend arrivals $level [get_property $pin arrival_max_rise]
}

# Arrival at each slice's clock pin, taken at the loads of its net
set entries {}
foreach slice [lsort [dict keys $arrivals]] {
  if {$slice eq "top"} continue
  set loads [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"]
  if {[llength $loads] == 0} {
    puts "FAIL  no load on $slice/clk"
    exit 1
  }
  dict set entries $slice [mean [lmap pin $loads {get_property $pin arrival_max_rise}]]
}

if {![dict exists $arrivals top] || [dict size $entries] != $slice_count} {
  puts "FAIL  registers found at [join [dict keys $arrivals] {, }], not the top and $slice_count slices"
  exit 1
}

# ============================================================================
# Verdict
# ============================================================================

set top_mean [mean [dict get $arrivals top]]
puts [format "%-9s %8s %8s %8s %8s %10s %8s" level flops mean min max insertion offset]
puts [format "%-9s %8d %8.1f %8.1f %8.1f %10.1f %8s" top [llength [dict get $arrivals top]] $top_mean \
        [tcl::mathfunc::min {*}[dict get $arrivals top]] [tcl::mathfunc::max {*}[dict get $arrivals top]] $top_mean ""]

set failed 0
dict for {slice entry} $entries {
  set values [dict get $arrivals $slice]
  set offset [expr {[mean $values] - $top_mean}]
  incr failed [expr {abs($offset) > $offset_goal}]
  puts [format "%-9s %8d %8.1f %8.1f %8.1f %10.1f %8.1f" $slice [llength $values] [mean $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[mean $values] - $entry}] $offset]
}
puts [format "clock skew, %s revision: %d passed, %d failed; %s mode at %s, offsets against the top within %.0f ps" \
        $revision [expr {$slice_count - $failed}] $failed $mode $corner $offset_goal]
exit [expr {$failed > 0}]
