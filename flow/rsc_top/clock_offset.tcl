# ============================================================================
# clock_offset.tcl: slice register clocks against the top's registers
# ============================================================================

# A slice's registers are clocked at the arrival on its clock pin plus its
# own insertion delay, which its Liberty gives as the midpoint of the min
# and max clock tree paths (rising edge). The top's side is the mean
# arrival at its own registers, as the port budgets count it.
source /opt/signoff/sdc.tcl

proc slice_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set times {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 994 "$liberty has no ${kind}_clock_tree_path on its clock pin"
    }
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

set ::top_slice_offsets {}
lassign [::clock_arrival::measure clk] name pins means
dict for {corner mean} $means {
  set liberty [file join $::env(SLICE_VIEWS) rsc_slice_$corner.lib]
  set insertion [slice_insertion $liberty]
  foreach index {0 1 2 3} {
    set pin    [sta::find_pin u_slice$index/clk]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [dict get $rising clk $corner]]
    set top     [sta::time_sta_ui $mean]
    set offset [expr {$arrival + $insertion - $top}]
    dict set ::top_slice_offsets $corner $index $offset
    utl::info FLW 995 [format "%s u_slice%d: pin %.1f + insertion %.1f - top mean %.1f = offset %+.1f ps" \
      $corner $index $arrival $insertion $top $offset]
  }
}
