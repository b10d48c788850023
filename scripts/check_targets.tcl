# ============================================================================
# check_targets.tcl: SLVT share, slice utilisation and channels
# ============================================================================

set odb_file [expr {[info exists ::env(TARGETS_ODB)] ? $::env(TARGETS_ODB) : ""}]
set level    [expr {[info exists ::env(TARGETS_LEVEL)] ? $::env(TARGETS_LEVEL) : ""}]

set slvt_max        32.0
set utilisation_max 54.0
set channel_max     12.0
set slice_count     4

if {$level ni {slice top}} {
  puts "FAIL  TARGETS_LEVEL is '$level', not slice or top"
  exit 1
}
if {![file isfile $odb_file]} {
  puts "FAIL  database '$odb_file' does not exist"
  exit 1
}
puts "targets: $level, $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

set passed 0
set failed 0
proc judge {name ok text} {
  global passed failed
  incr [expr {$ok ? "passed" : "failed"}]
  puts [format "%s  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

# ============================================================================
# SLVT share
# ============================================================================

# The flow's own report leaves the counts in counts and cells
source [file join [file dirname [info script]] .. flow common vt_report.tcl]
set share [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
judge slvt_share [expr {$cells > 0 && $share <= $slvt_max}] \
  [format "%s: %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), at most %.0f%%" $level $share $cells \
     [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_max]

# ============================================================================
# Slice utilisation
# ============================================================================

# Below the target the slice is only larger than it needs to be, which the
# outline fixed at RTL freeze allows
if {$level eq "slice"} {
  source [file join [file dirname [info script]] cell_area.tcl]
  set areas [cell_area $block]
  judge utilisation [expr {[dict get $areas utilisation] <= $utilisation_max}] \
    [format "%.1f%% (cells %.0f um2, core %.0f um2 less macros %.0f um2), at most %.0f%%" \
       [dict get $areas utilisation] [dict get $areas cells] [dict get $areas core] \
       [dict get $areas macros] $utilisation_max]
}

# ============================================================================
# Channels between slices
# ============================================================================

if {$level eq "top"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rsc_slice"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set boxes [lsort -integer -index 0 $boxes]

  set widths {}
  set wide   {}
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set width [expr {([lindex $east 0] - [lindex $west 2]) / $dbu}]
    lappend widths [format %.2f $width]
    if {$width <= 0 || $width > $channel_max} {
      lappend wide "[lindex $west 4] to [lindex $east 4] [format %.2f $width] um"
    }
  }
  set die [$block getDieArea]
  judge channels [expr {[llength $boxes] == $slice_count && [llength $wide] == 0}] \
    [format "%d slices, channels between them %s um, at most %.0f um; out of range: %s" \
       [llength $boxes] [join $widths ", "] $channel_max [expr {[llength $wide] ? [join $wide "; "] : "none"}]]
  if {[llength $boxes]} {
    puts [format "      south of the slices %.2f um, north %.2f um" \
            [expr {([lindex $boxes 0 1] - [$die yMin]) / $dbu}] [expr {([$die yMax] - [lindex $boxes 0 3]) / $dbu}]]
  }
}

puts "targets: $passed passed, $failed failed"
exit [expr {$failed > 0}]
