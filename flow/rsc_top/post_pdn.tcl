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
# South channel, held for the port buffers during global placement
# ============================================================================

# The rows of the south channel under the slices are for the fabric port
# buffers, the spare cells and the repair's buffers on the slice pin nets.
# On run R79 global placement spread 4,129 request table cells (850 um2)
# from the full column into them, under slices 0 and 1, and the global route
# overflowed in 115 gcells of the 12 um passage between the column and the
# channel (x 110 to 120 um), on the table's nets and the root port's
# completion pins under slice 0. The channel east of the column is blocked
# for global placement; post_global_place.tcl removes the blockage before
# the port buffers are placed. It is drawn after the tap cells and the
# grid, which it would otherwise keep out of those rows.
set geometry [top_geometry]
dict with geometry {}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set channel_west [expr {[lindex $slice_x 0] - $slice_channel / 2.0}]
set channel_box [list [expr {round($channel_west * $dbu)}] 0 \
  [expr {round($die_width * $dbu)}] [expr {round($slice_y * $dbu)}]]
odb::dbBlockage_create $block {*}$channel_box
utl::info FLW 1264 [format "south channel from x %.3f um held for global placement" $channel_west]
