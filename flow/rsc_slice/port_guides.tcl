# ============================================================================
# port_guides.tcl: straight route guides from a pin to its cell
# ============================================================================

# The gcell span that holds a coordinate
proc gcell_span {origins limit value} {
  set index [lsearch -integer -sorted -bisect $origins $value]
  set index [expr {max($index, 0)}]
  set low   [lindex $origins $index]
  set high  [expr {$index + 1 < [llength $origins] ? [lindex $origins [expr {$index + 1}]] : $limit}]
  return [list $low $high]
}

proc guide {net layer via_layer x0 y0 x1 y1 term} {
  set tech [ord::get_db_tech]
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
  $guide setIsConnectedToTerm $term
}

# A net's guides replaced by the M6 corridor on its pin's gcell row, M5 down
# to the cell's row, and a via stack at the cell's pin
proc straight_guides {net pin_box cell_box} {
  set block  [ord::get_db_block]
  set grid   [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die    [$block getDieArea]

  set pin_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cell_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
  set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
  lassign [gcell_span $grid_x [$die xMax] $pin_x]  pin_x0 pin_x1
  lassign [gcell_span $grid_y [$die yMax] $pin_y]  pin_y0 pin_y1
  lassign [gcell_span $grid_x [$die xMax] $cell_x] cell_x0 cell_x1
  lassign [gcell_span $grid_y [$die yMax] $cell_y] cell_y0 cell_y1

  foreach old [$net getGuides] {
    odb::dbGuide_destroy $old
  }

  # Corridor on the pin's row, then down to the cell's row on M5
  guide $net M6 M6 [expr {min($pin_x0, $cell_x0)}] $pin_y0 [expr {max($pin_x1, $cell_x1)}] $pin_y1 1
  guide $net M5 M6 $cell_x0 $pin_y0 $cell_x1 $pin_y1 0
  if {$cell_y0 != $pin_y0} {
    guide $net M5 M5 $cell_x0 [expr {min($pin_y0, $cell_y0)}] $cell_x1 [expr {max($pin_y1, $cell_y1)}] 0
  }

  # Via stack at the cell
  guide $net M4 M5 $cell_x0 $cell_y0 $cell_x1 $cell_y1 0
  guide $net M3 M4 $cell_x0 $cell_y0 $cell_x1 $cell_y1 0
  guide $net M2 M3 $cell_x0 $cell_y0 $cell_x1 $cell_y1 0
  guide $net M1 M2 $cell_x0 $cell_y0 $cell_x1 $cell_y1 1
}
