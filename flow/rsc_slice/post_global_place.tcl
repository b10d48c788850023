# ============================================================================
# post_global_place.tcl: read path rows, then scan chains
# ============================================================================

source [file join [file dirname [info script]] read_path.tcl]
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
