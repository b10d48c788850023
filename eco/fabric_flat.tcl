# ============================================================================
# fabric_flat.tcl: hold read flat at the fabric paths' buffers
# ============================================================================

# The fabric ECO steps the base's delay cells down and gives buffers and
# delay cells on the fabric paths faster thresholds, in sessions that time
# the slices by their views, which read hold through a slice too well
# (review row L28). This session reads the base and the slice flat, one
# mode and corner, and lists the worst hold through the output of each top
# buffer and delay cell that a fabric input reaches. The ECO keeps a change
# only where that hold stays above its margin (fabric_timing.tcl).

source [file join [file dirname [file normalize [info script]]] .. scripts flat_design.tcl]

if {![info exists ::env(FLAT_HOLD_LIST)]} {
  puts "FAIL  FLAT_HOLD_LIST names no list to write"
  exit 1
}

set inputs [get_ports fab* -filter "direction == input"]
set cells {}
foreach cell [get_fanout -from $inputs -flat -only_cells] {
  if {[string match u_slice*/* [get_full_name $cell]]} continue
  if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
    lappend cells $cell
  }
}
if {![llength $inputs] || ![llength $cells]} {
  puts "FAIL  [llength $inputs] fabric inputs reach [llength $cells] top buffers and delay cells"
  exit 1
}

# Hold through the cell's output, of every path that passes it
set file [open $::env(FLAT_HOLD_LIST) w]
set worst 1e30
set timed 0
foreach cell $cells {
  set pin   [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    puts "FAIL  [get_full_name $pin] has no hold slack ($slack)"
    exit 1
  }
  puts $file [format "%s %s %s %.1f" [get_full_name $pin] $corner $mode $slack]
  if {$slack < 1e20} {
    incr timed
    set worst [expr {min($worst, $slack)}]
  }
}
close $file
puts [format "flat hold at %s in %s: %d top buffers and delay cells on the fabric paths, %d timed, worst %.1f ps" \
        $corner $mode [llength $cells] $timed $worst]
