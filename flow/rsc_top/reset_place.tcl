# ============================================================================
# reset_place.tcl: reset control at the centre of its loads, in the column
# ============================================================================

# The reset control's registers are the only free-running registers that
# the placer pulls out of the west column, toward the slices' port gates.
# One of them at the far end of the die stretched the register tree over
# the whole die, which clocked its neighbours in the column up to 330 ps
# apart (run R33). Beside the clock port, in the column's north-west corner
# (run R34), the core reset took 690 ps through its buffers to the credit
# pool and missed setup at 905 registers (run R35). The cells therefore go
# to the centre of the standard cell pins that their nets drive, held inside
# the column west of slice 0, where the other free-running registers are.
source [file join [file dirname [info script]] geometry.tcl]

proc place_reset_control {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set control {}
  foreach inst [$block getInsts] {
    if {[string match u_reset_control/* [$inst getName]]} {
      lappend control $inst
    }
  }
  if {[llength $control] == 0} {
    utl::error FLW 982 "no reset control cells found"
  }

  # Centre of the loads of every net the reset control drives
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach inst $control {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} continue
        if {[string match u_reset_control/* [$load_inst getName]]} continue
        lassign [$load getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
  }
  if {$loads == 0} {
    utl::error FLW 983 "the reset control drives no placed standard cell"
  }
  set x [expr {int($sum_x / $loads)}]
  set y [expr {int($sum_y / $loads)}]

  # Held west of slice 0, with the channel and 5 um to spare
  set west_edge {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rsc_slice"} continue
    set edge [[$inst getBBox] xMin]
    if {$west_edge eq {} || $edge < $west_edge} {
      set west_edge $edge
    }
  }
  if {$west_edge eq {}} {
    utl::error FLW 984 "no slice placed"
  }
  set limit [expr {$west_edge - int(($::top_slice_channel + 5.0) * $dbu)}]
  if {$x > $limit} {
    set x $limit
  }

  set moved 0
  foreach inst $control {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 981 [format "%d reset control cells moved to %.1f, %.1f um, the centre of %d loads" \
    $moved [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads]
}
place_reset_control
