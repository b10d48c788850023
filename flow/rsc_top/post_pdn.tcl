# ============================================================================
# post_pdn.tcl: keep-outs off, feed points, mesh, die pins
# ============================================================================

foreach obstruction $::top_keepouts {
  odb::dbObstruction_destroy $obstruction
}

source [file join [file dirname [info script]] feed_points.tcl]
source [file join [file dirname [info script]] supply_mesh.tcl]
source [file join [file dirname [info script]] pins.tcl]
