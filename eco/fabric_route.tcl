# ============================================================================
# fabric_route.tcl: detailed route of the ECO's nets in a cropped copy
# ============================================================================

# The detailed router on the whole routed top grew to 25 GB in the first
# tenth of its first pass, with 594 nets to route (run R56). It routes here
# a copy of the database that keeps only the cells and wires around the
# changed nets' guides, and fabric_splice.tcl copies the new wires back.

read_db $::env(RESULTS_DIR)/5_eco_grt.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set file [open $::env(RESULTS_DIR)/5_eco_grt.nets r]
set changed [split [string trim [read $file]] "\n"]
close $file

# ============================================================================
# Crop
# ============================================================================

# Guides of the changed nets, 10 um wider on every side
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getGuides]]} {
    utl::error FLW 1121 "changed net $name has no guides"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {10 * $dbu}]
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
utl::info FLW 1122 [format "routing window %.1f %.1f to %.1f %.1f um" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

proc outside {box} {
  return [expr {[$box xMax] < $::x0 || [$box xMin] > $::x1 || [$box yMax] < $::y0 || [$box yMin] > $::y1}]
}

# Whether the box around a wire's points misses the window
proc wire_outside {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 1
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] < $::x0 || [lindex $xs 0] > $::x1 || [lindex $ys end] < $::y0 || [lindex $ys 0] > $::y1}]
}

# Nets whose wires reach the window stay whole, with every cell that they
# connect, since the router checks each net's connections at its end. Other
# cells stay if they lie in the window.
set changed_names [dict create]
foreach name $changed {
  dict set changed_names $name 1
}
set kept_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {[dict exists $changed_names [$net getName]] || ($wire ne "NULL" && ![wire_outside $wire])} {
    dict set kept_nets [$net getName] 1
  }
}

set kept_cells 0
foreach inst [$block getInsts] {
  set keep [expr {![outside [$inst getBBox]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {!$keep && $net ne "NULL" && [dict exists $kept_nets [$net getName]]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept_cells
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $kept_nets [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 1123 "$kept_cells cells and [dict size $kept_nets] nets kept around [llength $changed] changed nets"

# ============================================================================
# Detailed route
# ============================================================================

# Only the changed nets have guides, and the router keeps every other wire
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
utl::info FLW 1124 "[detailed_route_num_drvs] detailed route violations left in the window"

foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 1125 "changed net $name has no wire after the detailed route"
  }
}

write_db $::env(RESULTS_DIR)/5_eco_window.odb
