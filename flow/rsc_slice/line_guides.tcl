# ============================================================================
# line_guides.tcl: straight route guides for the line bus ports
# ============================================================================

# Each line bus bit over the macros has an M6 track of its own from edge to
# edge, and its crossing cells stand in the central channel on that row: the
# OR gate on the input port and the port buffer on the output port. The
# global router counts M6 capacity by gcell, in which the supply straps
# leave some rows short, and took up to a third of these nets round over
# the macros on M5 (line_even_out[481]: 120 um of wire for 35 um, -87 ps at
# global route in run R17). Their guides are replaced here by the straight
# corridor on the pin's gcell row and a via stack down to the cell's pin,
# which the detailed router follows.

global block tech

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die    [$block getDieArea]

# The gcell span that holds a coordinate
proc gcell_span {origins limit value} {
  set index [lsearch -integer -sorted -bisect $origins $value]
  set index [expr {max($index, 0)}]
  set low   [lindex $origins $index]
  set high  [expr {$index + 1 < [llength $origins] ? [lindex $origins [expr {$index + 1}]] : $limit}]
  return [list $low $high]
}

proc guide {net layer via_layer x0 y0 x1 y1 term} {
  global tech
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
  $guide setIsConnectedToTerm $term
}

set rewritten 0
foreach bus {line_even line_odd} {
  foreach side {in out} {
    for {set bit 0} {$bit < 512} {incr bit} {
      set bterm [$block findBTerm "${bus}_${side}\[$bit\]"]
      if {$bterm eq "NULL"} {
        utl::error FLW 981 "no port ${bus}_${side}\[$bit\]"
      }
      set net    [$bterm getNet]
      set iterms [$net getITerms]
      if {[llength $iterms] != 1 ||
          ($side eq "out" && ![string match "${bus}_${side}_buffer*" [[[lindex $iterms 0] getInst] getName]])} {
        utl::error FLW 982 "${bus}_${side}\[$bit\] does not end on its crossing cell alone"
      }

      set pin_box    [$bterm getBBox]
      set pin_x      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set cell_box   [[lindex $iterms 0] getBBox]
      set cell_x     [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
      set cell_y     [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]

      lassign [gcell_span $grid_x [$die xMax] $pin_x]    pin_x0 pin_x1
      lassign [gcell_span $grid_y [$die yMax] $pin_y]    pin_y0 pin_y1
      lassign [gcell_span $grid_x [$die xMax] $cell_x]   cell_x0 cell_x1
      lassign [gcell_span $grid_y [$die yMax] $cell_y]   cell_y0 cell_y1

      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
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
      incr rewritten
    }
  }
}

utl::info FLW 983 "line bus ports: $rewritten nets given straight guides"
