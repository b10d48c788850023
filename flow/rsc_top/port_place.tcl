# ============================================================================
# port_place.tcl: port buffers above their die pins east of the column
# ============================================================================

# The stock global placement stage inserts the port buffers before it
# places, so the blockage that holds global placement to the column
# (post_pdn.tcl) held the buffers of the fabric pins and of the root port
# pins under slice 0 in the column too. Their nets then ran from the pins
# under the slices to the column and back, and the global route overflowed
# by 18,712 over slice 0 on the fabric response nets, the repair's buffers
# on them and rp_cpl_data (run R82). Each buffer between a south edge pin
# east of the column and the rest of its net therefore goes straight above
# its pin, on one of the south channel's lower rows in turn, and the
# detailed placement legalises it there. The scan outputs on the east edge
# take their buffers in scan_stitch.tcl.
source [file join [file dirname [info script]] geometry.tcl]

proc port_place {} {
  set geometry [top_geometry]
  dict with geometry {}
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set channel_west [expr {round(([lindex $slice_x 0] - $slice_channel / 2.0) * $dbu)}]
  set south_limit  [expr {round($slice_y * $dbu)}]
  set row_height   [expr {round($::top_row_height * $dbu)}]
  set core_bottom  [expr {round([lindex $core 1] * $dbu)}]
  # Rows 1 to 8 of the channel, above the row along the die edge
  set rows 8

  set moved   0
  set direct  0
  set index   0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMax] > $south_limit || [$box xMin] < $channel_west} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      utl::error FLW 1269 "[$bterm getName] reaches [llength $iterms] pins, not one port buffer"
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      # A die pin wired straight to a slice pin has no buffer to place
      incr direct
      continue
    }
    if {![regexp {^BUF} [$master getName]]} {
      utl::error FLW 1270 "[$bterm getName] leads to [$inst getName] ([$master getName]), not a port buffer"
    }
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {$pin_x - [$master getWidth] / 2}]
    set y [expr {$core_bottom + (1 + $index % $rows) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    incr index
  }
  if {$moved == 0} {
    utl::error FLW 1271 "no port buffer found east of the column"
  }
  utl::info FLW 1272 [format "%d port buffers moved above their south pins east of x %.3f um, %d pins wired straight to a slice" \
    $moved [expr {$channel_west / double($dbu)}] $direct]
}

port_place
