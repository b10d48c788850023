# ============================================================================
# post_resize.tcl: buffer trees for the test controls, then repair
# ============================================================================

# scan_en and test_mode are constant by case analysis in both modes, so port
# buffering and design repair pass their nets by, and scan_en alone reaches
# every scan flop. Their case analysis is lifted for one design repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  utl::info FLW 996 "$port drives [llength [$net getITerms]] pins after repair"
}

source [file join [file dirname [info script]] .. common place_repair.tcl]
