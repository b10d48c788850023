# ============================================================================
# feed_points.tcl: bump feed points on the M9 straps
# ============================================================================

# Each bump is modelled as feed points every 2 um along the M9 strap under
# its 16 um pad. Bumps of one rail are 50 um apart both ways, and the other
# rail's bumps sit at the centres between them.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]

set bump_pitch  50.0
set pad_length  16.0
set point_step  2.0
set bump_rows   [expr {int(floor($height / ($bump_pitch / 2)))}]
set first_row   [expr {($height - ($bump_rows - 1) * $bump_pitch / 2) / 2}]

set points {}
set sources {}
foreach net_name {VDD VSS} row_parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  foreach x [lsort -real -unique $straps] {
    for {set row $row_parity} {$row < $bump_rows} {incr row 2} {
      set centre [expr {$first_row + $row * $bump_pitch / 2}]
      for {set offset [expr {-$pad_length / 2}]} {$offset <= $pad_length / 2} {set offset [expr {$offset + $point_step}]} {
        lappend points [format "%-4s M9 %9.3f %9.3f" $net_name $x [expr {$centre + $offset}]]
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x [expr {$centre + $offset}]]
      }
    }
  }
}

set path [file join $::env(REPORTS_DIR) feed_points.txt]
set file [open $path w]
puts $file "# net layer x_um y_um"
puts $file [join $points \n]
close $file
utl::info FLW 971 "[llength $points] feed points in $path"

# The same points as sign-off's power sources
set path [file join $::env(REPORTS_DIR) rsc_top_sources.toml]
set file [open $path w]
puts $file "# [string repeat = 76]"
puts $file "# rsc_top_sources.toml: bump feed points, written by feed_points.tcl"
puts $file "# [string repeat = 76]"
puts $file "\n# Sign-off's copy is signoff/rsc_top_sources.toml. The floorplan writes it"
puts $file "# afresh into its reports, to be copied again whenever the outline changes."
puts $file "\n\[power\]"
dict for {net_name entries} $sources {
  puts $file "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
}
close $file
