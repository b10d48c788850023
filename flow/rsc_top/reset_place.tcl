# ============================================================================
# reset_place.tcl: reset control beside the clock port
# ============================================================================

# The reset control's registers are the only free-running registers that
# the placer pulls out of the west column, toward the slices' port gates.
# One of them at the far end of the die stretched the register tree over
# the whole die, which clocked its neighbours in the column up to 330 ps
# apart (run R33). They go back to the column, level with the clock port,
# and the repair after placement buffers the reset nets instead.
proc place_reset_control {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set clock_pin [$block findBTerm clk]
  set box   [[lindex [$clock_pin getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x     [expr {[$box xMax] + int(10.0 * $dbu)}]

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match u_reset_control/* [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $inst setLocation $x $pin_y
    incr moved
  }
  utl::info FLW 981 [format "%d reset control cells moved to %.1f, %.1f um" $moved \
    [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}
place_reset_control
