# ============================================================================
# edge_tracks.tcl: pin tracks clear of the supply shapes
# ============================================================================

# Track positions in dbu of a layer whose wires clear every supply shape on
# it within 1 um of the given edge. A strap is wider than a wire, so the
# spacing table asks 72 nm of it rather than the minimum of 32 nm: a pin a
# track away stood 48 nm from a strap, and the top's router could not reach
# it cleanly (run R38). With clear_ends, tracks within that clearance of the
# die's ends are left out as well.
proc free_tracks {layer_name edge {clear_ends 0}} {
  set block     [ord::get_db_block]
  set dbu       [$block getDefUnits]
  set layer     [[ord::get_db_tech] findLayer $layer_name]
  set grid      [$block findTrackGrid $layer]
  set clearance [expr {round(0.072 * $dbu) + [$layer getWidth] / 2}]
  set die       [$block getDieArea]
  set vertical  [expr {$edge in {south north}}]
  set reach     $dbu

  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set near [switch $edge {
          west  { expr {[$box xMin] < [$die xMin] + $reach} }
          east  { expr {[$box xMax] > [$die xMax] - $reach} }
          south { expr {[$box yMin] < [$die yMin] + $reach} }
          north { expr {[$box yMax] > [$die yMax] - $reach} }
        }]
        if {!$near} continue
        if {$vertical} {
          lappend blocked [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
        } else {
          lappend blocked [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]
        }
      }
    }
  }

  set low  [expr {$vertical ? [$die xMin] : [$die yMin]}]
  set high [expr {$vertical ? [$die xMax] : [$die yMax]}]
  set free {}
  foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$clear_ends && ($track < $low + $clearance || $track > $high - $clearance)} continue
    set clear 1
    foreach {from to} $blocked {
      if {$track > $from && $track < $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}
