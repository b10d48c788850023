# ============================================================================
# supply_connect.tcl: supply pins of the held port buffers
# ============================================================================

# global_connect skips cells marked do-not-touch (ODB-0383), and the line bus
# port buffers are held in place and size, so their supply pins stayed on no
# net. The mark is lifted for the connection alone.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 995 "supply pins connected, [llength $held] held cells included"
