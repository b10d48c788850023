# ============================================================================
# post_global_place.tcl: reset control, event capture, scan chains, spare
# cells
# ============================================================================

source [file join [file dirname [info script]] reset_place.tcl]
source [file join [file dirname [info script]] event_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
