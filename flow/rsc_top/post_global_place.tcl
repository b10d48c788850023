# ============================================================================
# post_global_place.tcl: scan chains, then spare cells
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
