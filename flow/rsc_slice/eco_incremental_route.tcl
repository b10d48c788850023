# ============================================================================
# eco_incremental_route.tcl: detailed route of the changed nets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] eco_steps.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_incremental_grt.odb 5_5_eco_incremental_grt.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The router can stop with DRT-1231 on a pin of an unchanged net that it
# tore up beside a changed one: that net has no access point, since it had
# no guides. Each such net is written to a list, and on the next run it
# loses its wires and gets guides over its pins' box from M1 to M4.
set access_list $::env(RESULTS_DIR)/5_6_eco_incremental_access.nets
set access_nets {}
if {[file exists $access_list]} {
  set file [open $access_list r]
  set access_nets [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
}
set grid [$block getGCellGrid]
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 965 "no net $name from $access_list"
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x_lines [$grid getGridX]
  set y_lines [$grid getGridY]
  set gx0 [lindex $x_lines [expr {max([lsearch -integer -sorted -bisect $x_lines $x0], 0)}]]
  set gy0 [lindex $y_lines [expr {max([lsearch -integer -sorted -bisect $y_lines $y0], 0)}]]
  set index [expr {[lsearch -integer -sorted -bisect $x_lines $x1] + 1}]
  set gx1 [expr {$index < [llength $x_lines] ? [lindex $x_lines $index] : [[$block getDieArea] xMax]}]
  set index [expr {[lsearch -integer -sorted -bisect $y_lines $y1] + 1}]
  set gy1 [expr {$index < [llength $y_lines] ? [lindex $y_lines $index] : [[$block getDieArea] yMax]}]

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach layer {M1 M2 M3 M4} via {M2 M3 M4 M4} {
    set box [odb::Rect]
    $box init $gx0 $gy0 $gx1 $gy1
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
    $guide setIsConnectedToTerm [expr {$layer eq "M1"}]
  }
}
utl::info FLW 964 "[llength $access_nets] unchanged nets routed again for pin access"

# Only the changed nets have guides, and the router keeps every other wire.
# A router that has not converged by its 30th pass is stopped.
if {[catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_incremental_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_6_eco_incremental_maze.log \
    -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
} message]} {
  if {[regexp {Pin (\S+) does not have access point} $message -> pin]} {
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set file [open $access_list a]
    puts $file [$net getName]
    close $file
    utl::error FLW 963 "[$net getName] added to $access_list after DRT-1231; run the stage again"
  }
  error $message
}

# Checks and fill
check_and_fill 969 968 "the slice has unrouted nets after the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_incremental.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_incremental.sdc
