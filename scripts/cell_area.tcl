# ============================================================================
# cell_area.tcl: cell, macro and core areas of a block
# ============================================================================

# Areas in um2 and the instances behind them; fill and decaps are spacers
# and do not count
proc cell_area {block} {
  set dbu    [expr {double([$block getDefUnits])}]
  set result [dict create cells 0.0 macros 0.0 cell_list {} macro_list {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set result macros [expr {[dict get $result macros] + $area}]
      dict lappend result macro_list $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
      dict set result cells [expr {[dict get $result cells] + $area}]
      dict lappend result cell_list $inst
    }
  }
  set core [$block getCoreArea]
  dict set result core [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  dict set result utilisation [expr {100.0 * [dict get $result cells] /
                                     ([dict get $result core] - [dict get $result macros])}]
  return $result
}
