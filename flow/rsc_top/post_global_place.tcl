# ============================================================================
# post_global_place.tcl: reset control, event capture, scan chains, spare
# cells
# ============================================================================

# The placement blockage east of the column (post_pdn.tcl) comes out, and
# the port buffers that it held in the column go above their pins
set removed 0
set channel_west [[[[ord::get_db_block] findInst u_slice0] getBBox] xMin]
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  if {[$box xMin] < $channel_west && [$box xMax] > $channel_west} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  utl::error FLW 1265 "expected one placement blockage east of the column, found $removed"
}

source [file join [file dirname [info script]] port_place.tcl]
source [file join [file dirname [info script]] reset_place.tcl]
source [file join [file dirname [info script]] event_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
