# ============================================================================
# vt_report.tcl: cell count by threshold voltage
# ============================================================================

set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} continue
  dict incr counts $threshold
  incr cells
}
utl::info FLW 941 [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
