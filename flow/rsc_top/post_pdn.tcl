# ============================================================================
# post_pdn.tcl: keep-outs off, feed points, mesh, die pins
# ============================================================================

foreach obstruction $::top_keepouts {
  odb::dbObstruction_destroy $obstruction
}

source [file join [file dirname [info script]] feed_points.tcl]
source [file join [file dirname [info script]] supply_mesh.tcl]
source [file join [file dirname [info script]] pins.tcl]

# ============================================================================
# Everything east of the column held during global placement
# ============================================================================

# The rows of the channels around the slices are for the fabric port
# buffers, the spare cells, the slice clock trunk, the slice control
# buffers and the repair's buffers on the slice pin nets. On run R79 global
# placement spread 4,129 request table cells (850 um2) from the full column
# into the south channel under slices 0 and 1, and the global route
# overflowed in 115 gcells of the 12 um passage between the column and the
# channel (x 110 to 120 um). With the south channel held (run R80) it spread
# 973 completion combiner cells into the north channel, up to x 235 um, and
# the global route overflowed in 875 gcells, 821 of them over slice 0 where
# the top has no horizontal track. With both held (run R81) it put the gate
# that ANDs the slices' fab_active outputs and buffers of the core reset in
# the east channel, 380 um from the column, and placement ended at -355.8
# ps. The whole die east of the column is blocked for global placement;
# post_global_place.tcl removes the blockage and moves the port buffers,
# which the stock stage inserts before it places, above their pins
# (port_place.tcl). It is drawn after the tap cells and the grid, which it
# would otherwise keep out of those rows.
set geometry [top_geometry]
dict with geometry {}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set channel_west [expr {round(([lindex $slice_x 0] - $slice_channel / 2.0) * $dbu)}]
odb::dbBlockage_create $block $channel_west 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
utl::info FLW 1264 [format "the die east of x %.3f um held for global placement" \
  [expr {$channel_west / double($dbu)}]]
