# ============================================================================
# event_place.tcl: the scoreboard's event capture beside slice 0's event pins
# ============================================================================

# The order scoreboard registers each slice's ready event as it leaves slice
# 0, decoded by stream (ready_hit), with its poison and pressure flags. The
# events of slice 3 reach slice 0's west pins through the event feedthroughs
# of slices 2 to 0 (132 ps each in the slice's view at SS), about 86 ps
# before the capture edge less setup. Global placement put these registers
# and their decode with the scoreboard's count logic in the column's north,
# 75 um west and 85 um north of the pins, and the path missed by 83.1 ps
# after the tree (run R78), where run R77's placement had them at the pins'
# height and read -29.6 ps on the global routes. The registers and the gates
# between the pins and their D inputs therefore go to the pins' mean
# height, as far east as the other column cells may go; the registers' own
# loads keep a whole cycle (47.6 ps of slack at R78's worst, behind an
# undersized register that repair sizes).
source [file join [file dirname [info script]] geometry.tcl]

# Sequential cells and clock gates end the cone
proc event_place_is_sequential {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# The combinational cells that drive a register's D input, traced back up to
# eight gates deep. A net with more than 16 loads, such as the core reset,
# ends the trace, as do registers, ports and the slices' pins.
proc event_place_cone {flops} {
  set cone {}
  set seen [dict create]
  set front {}
  foreach flop $flops {
    set d [$flop findITerm D]
    if {$d ne "NULL"} {
      lappend front $d
    }
  }
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 17} continue
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        set driver [$candidate getInst]
        if {[[$driver getMaster] isBlock] || [event_place_is_sequential $driver]} continue
        if {[dict exists $seen [$driver getName]]} continue
        dict set seen [$driver getName] 1
        lappend cone $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return $cone
}

proc event_place {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set flops {}
  foreach inst [$block getInsts] {
    # The database keeps the brackets of bit names escaped
    if {[regexp {^u_order_scoreboard/(ready_hit|ready_poisoned|pressure)\\?\[} [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 1250 "no event capture registers of the order scoreboard found"
  }

  # Mean height of slice 0's event outputs
  set slice [$block findInst u_slice0]
  if {$slice eq "NULL"} {
    utl::error FLW 1251 "no slice u_slice0 placed"
  }
  set sum_y 0.0
  set pins  0
  foreach iterm [$slice getITerms] {
    if {![string match event_out* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_y [expr {$sum_y + $y}]
    incr pins
  }
  if {$pins == 0} {
    utl::error FLW 1252 "u_slice0 has no placed event_out pins"
  }
  set y [expr {int($sum_y / $pins)}]

  # As far east as reset_place.tcl holds the column's cells: west of slice
  # 0, with the channel and 5 um to spare
  set x [expr {[[$slice getBBox] xMin] - int(($::top_slice_channel + 5.0) * $dbu)}]

  set cone  [event_place_cone $flops]
  set moved 0
  foreach inst [concat $flops $cone] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 1253 [format "%d event capture registers and %d gates of their decode moved to %.1f, %.1f um (%d cells), beside slice 0's %d event pins" \
    [llength $flops] [llength $cone] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $moved $pins]
}

event_place
