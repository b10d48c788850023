# ============================================================================
# macros.tcl: slices in a row on the south channel, tables west
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
dict with geometry {}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Slices
# ============================================================================

set slices [instances_of rsc_slice]
if {[llength $slices] != 4} {
  utl::error FLW 954 "expected four rsc_slice instances, found [llength $slices]"
}
foreach inst $slices x $slice_x {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
}

# ============================================================================
# Request table
# ============================================================================

set tables [instances_of fakeregfile_128x64]
if {[llength $tables] != 2} {
  utl::error FLW 955 "expected two fakeregfile_128x64 instances, found [llength $tables]"
}
foreach inst $tables y $table_y {
  place_macro -macro_name [$inst getName] -location [list $table_x $y] -orientation MY -exact
}

foreach inst [concat $slices $tables] {
  set box [$inst getBBox]
  utl::info FLW 956 [format "%-28s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
