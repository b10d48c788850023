# ============================================================================
# place_finish.tcl: setup repair after legalisation, Vt share
# ============================================================================

# Legalising a dense placement moves the cells of the repaired paths, so the
# worst paths are repaired once more and legalised again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 951 "placement violations: [check_placement -verbose]"
estimate_parasitics -placement

source [file join [file dirname [info script]] vt_report.tcl]
