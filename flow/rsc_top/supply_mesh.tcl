# ============================================================================
# supply_mesh.tcl: M8 and M9 mesh, table macro and channel straps
# ============================================================================

# Runs after pdngen, on a fresh grid or on a placed database before global
# routing. New shapes copy the via definitions that pdngen made for the same
# layers and widths, so they are extracted and checked as the rest of the grid.

source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
dict with geometry {}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# Grid shapes of a net
proc supply_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc supply_via {net_name bottom top width height} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top
          && [$box getDX] == $width && [$box getDY] == $height} {
        return $via
      }
    }
  }
  utl::error FLW 1001 "$net_name has no $bottom to $top via of $width by $height to copy"
}

# Each run adds to the grid, so a second one would stack copies. The mesh
# leaves every M8 strap 2 um wide, and pdngen's are 1.6 um.
foreach box [supply_boxes VDD M8] {
  if {[lindex $box 3] - [lindex $box 1] != 1600} {
    utl::error FLW 1000 "the grid already has the supply mesh"
  }
}

# ============================================================================
# M8 mesh
# ============================================================================

# The west column lies 30 um or more from the nearest VDD bump column, and
# its current reaches the table macros sideways on M8. M8 is left to the
# grid, and 2 um is its widest strap, so the straps come three times as
# often. Every existing pair of neighbouring straps, 10 um apart, gets two
# more between them, so the rails alternate every 3.33 um. New straps are
# drawn 1.6 um wide, as pdngen's are, so that its vias fit them.
set m8 [$tech findLayer M8]
set m8_existing {}
foreach net_name {VDD VSS} {
  foreach box [supply_boxes $net_name M8] {
    lappend m8_existing [list [expr {([lindex $box 1] + [lindex $box 3]) / 2}] $net_name \
                             [expr {[lindex $box 3] - [lindex $box 1]}] [lindex $box 0] [lindex $box 2]]
  }
}
set m8_existing [lsort -integer -index 0 -unique $m8_existing]
if {[llength $m8_existing] < 2} {
  utl::error FLW 1002 "the grid has [llength $m8_existing] M8 straps, at least 2 expected"
}

lassign [lindex $m8_existing 0] first_centre first_net strap_width strap_west strap_east
lassign [lindex $m8_existing 1] second_centre
set step [expr {($second_centre - $first_centre) / 3.0}]
set half [expr {$strap_width / 2}]
set core_south [expr {round([lindex $core 1] * $dbu)}]
set core_north [expr {round([lindex $core 3] * $dbu)}]

# Strap centres on the new pitch, each rail in turn
set m8_new {}
set other [dict create VDD VSS VSS VDD]
for {set index -3} {1} {incr index} {
  set centre [expr {round($first_centre + $index * $step)}]
  if {$centre - $half > $core_north} break
  if {$centre - $half < $core_south || $centre + $half > $core_north} continue
  if {$index % 3 == 0} continue
  set net_name [expr {$index % 2 == 0 ? $first_net : [dict get $other $first_net]}]
  lappend m8_new [list $centre $net_name]
}

foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set swire  [lindex [$net getSWires] 0]
  set m7_straps [supply_boxes $net_name M7]
  set m9_straps [supply_boxes $net_name M9]
  set via_78 [supply_via $net_name M7 M8 544 $strap_width]
  set via_89 [supply_via $net_name M8 M9 1600 $strap_width]
  set straps 0
  set vias   0
  foreach strap $m8_new {
    lassign $strap centre strap_net
    if {$strap_net ne $net_name} continue
    set south [expr {$centre - $half}]
    set north [expr {$centre + $half}]
    odb::dbSBox_create $swire $m8 $strap_west $south $strap_east $north STRIPE
    incr straps

    foreach box $m7_straps {
      lassign $box west bottom east top
      if {$east - $west != 544 || $bottom > $south || $top < $north} continue
      odb::dbSBox_create $swire $via_78 [expr {($west + $east) / 2}] $centre STRIPE
      incr vias
    }
    foreach box $m9_straps {
      lassign $box west bottom east top
      if {$east - $west != 1600 || $bottom > $south || $top < $north} continue
      odb::dbSBox_create $swire $via_89 [expr {($west + $east) / 2}] $centre STRIPE
      incr vias
    }
  }
  utl::info FLW 1003 "$net_name: $straps M8 straps and $vias vias added"
}

# ============================================================================
# M9 straps
# ============================================================================

# A bump feeds its M9 strap over 16 um, and the die between bump rows draws
# its current along the strap for up to 17 um more. The deck allows M9 no
# wider than 2 um (M9.W.5) and wants 1 um between wide straps (M9.S.8), so
# each strap gets a 1.6 um neighbour 1.2 um away on either side, under the
# same pad, joined to every M8 strap of its rail by the same via.
set m9_width 1600
set m9_pitch 2800

# M9 strap centred on x, with a via to each 1.6 um M8 strap of the rail
# that spans it, returning the via count
proc m9_strap {swire via x width south north m8_straps} {
  set west [expr {$x - $width / 2}]
  set east [expr {$x + $width / 2}]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M9] $west $south $east $north STRIPE
  set vias 0
  foreach strap $m8_straps {
    lassign $strap strap_west strap_south strap_east strap_north
    if {$strap_north - $strap_south != 1600 || $strap_west > $west || $strap_east < $east} continue
    odb::dbSBox_create $swire $via $x [expr {($strap_south + $strap_north) / 2}] STRIPE
    incr vias
  }
  return $vias
}

# The bump straps' centres, before any is added
set first_strap [dict create]
foreach net_name {VDD VSS} {
  set centres {}
  foreach box [supply_boxes $net_name M9] {
    lappend centres [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  }
  dict set first_strap $net_name [tcl::mathfunc::min {*}$centres]
}

foreach net_name {VDD VSS} {
  set swire  [lindex [[$block findNet $net_name] getSWires] 0]
  set via_89 [supply_via $net_name M8 M9 1600 1600]
  set m8_straps [supply_boxes $net_name M8]
  set straps 0
  set vias   0
  foreach box [supply_boxes $net_name M9] {
    lassign $box west south east north
    if {$east - $west != $m9_width} continue
    set centre [expr {($west + $east) / 2}]
    foreach side {-1 1} {
      incr vias [m9_strap $swire $via_89 [expr {$centre + $side * $m9_pitch}] $m9_width $south $north $m8_straps]
      incr straps
    }
  }
  utl::info FLW 1005 "$net_name: $straps M9 straps beside the bump straps, $vias vias added"
}

# The rail whose first bump column lies further east feeds the west column
# along M8 alone. West of its first strap group, as far as 2 um from the
# other rail's group, it gets more 1.6 um straps on the same pitch, which
# shortens that path from 35 um to 15. These carry no feed point.
set m9_space 2000
set plate_net [expr {[dict get $first_strap VDD] > [dict get $first_strap VSS] ? "VDD" : "VSS"}]
set west_limit [expr {[dict get $first_strap [dict get $other $plate_net]] + $m9_pitch + $m9_width / 2 + $m9_space}]
set swire  [lindex [[$block findNet $plate_net] getSWires] 0]
set via_89 [supply_via $plate_net M8 M9 1600 1600]
set reference {}
foreach box [supply_boxes $plate_net M9] {
  if {[lindex $box 0] + $m9_width / 2 == [dict get $first_strap $plate_net]} {
    set reference $box
  }
}
lassign $reference reference_west strap_south reference_east strap_north
set m8_straps [supply_boxes $plate_net M8]
set straps 0
set vias   0
for {set middle [expr {[dict get $first_strap $plate_net] - 2 * $m9_pitch}]} {$middle - $m9_width / 2 >= $west_limit} {incr middle -$m9_pitch} {
  incr vias [m9_strap $swire $via_89 $middle $m9_width $strap_south $strap_north $m8_straps]
  incr straps
}
utl::info FLW 1010 [format "%s: %d M9 straps west of its first bump column, to %.3f um, %d vias added" \
  $plate_net $straps [expr {$west_limit / double($dbu)}] $vias]

# M8 takes straps of up to 2 um, and the 1.73 um spaces leave room for
# 0.4 um more, so every M8 strap widens about its centre. Vias keep the
# 1.6 um definitions, which the wider strap encloses.
set m8_half 1000
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach box [supply_boxes $net_name M8] {
    lassign $box west south east north
    if {$north - $south != 1600} continue
    set middle [expr {($south + $north) / 2}]
    odb::dbSBox_create $swire $m8 $west [expr {$middle - $m8_half}] $east [expr {$middle + $m8_half}] STRIPE
  }
}

# ============================================================================
# Table macros
# ============================================================================

# Each table macro draws 8.5 mW through its M4 stripes, and the core's M6
# straps, 5.4 um apart, took it to the M7 straps through only 18 vias a
# rail. Every macro gets one more M6 strap of each rail between each pair
# of the core's, across the macro and out to the M7 straps of the same rail
# within 3 um of its sides, with vias to the macro grid's M5 straps and to
# those M7 straps.
set m6 [$tech findLayer M6]
foreach net_name {VDD VSS} {
  set swire  [lindex [[$block findNet $net_name] getSWires] 0]
  set m5_straps [supply_boxes $net_name M5]
  set m6_straps [supply_boxes $net_name M6]
  set m7_straps [supply_boxes $net_name M7]
  set straps 0
  foreach inst [instances_of fakeregfile_128x64] {
    set outline [$inst getBBox]

    set west [$outline xMin]
    set east [$outline xMax]
    set reached 0
    foreach box $m7_straps {
      set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      if {[lindex $box 1] > [$outline yMin] || [lindex $box 3] < [$outline yMax]} continue
      if {$middle < [$outline xMin] - 3000 || $middle > [$outline xMax] + 3000} continue
      set west [expr {min($west, [lindex $box 0])}]
      set east [expr {max($east, [lindex $box 2])}]
      incr reached
    }
    if {$reached == 0} {
      utl::error FLW 1007 "no $net_name M7 strap over or beside [$inst getName]"
    }

    set rows {}
    foreach box $m6_straps {
      if {[lindex $box 0] > [$outline xMin] || [lindex $box 2] < [$outline xMax]} continue
      if {[lindex $box 1] < [$outline yMin] - 5400 || [lindex $box 3] > [$outline yMax] + 5400} continue
      lappend rows $box
    }
    set rows [lsort -integer -index 1 -unique $rows]
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
      set south [expr {([lindex $lower 1] + [lindex $upper 1]) / 2}]
      set north [expr {$south + [lindex $lower 3] - [lindex $lower 1]}]
      set middle [expr {($south + $north) / 2}]
      if {$middle < [$outline yMin] || $middle > [$outline yMax]} continue
      odb::dbSBox_create $swire $m6 $west $south $east $north STRIPE
      incr straps

      set via_56 [supply_via $net_name M5 M6 120 [expr {$north - $south}]]
      set via_67 [supply_via $net_name M6 M7 544 [expr {$north - $south}]]
      foreach box $m5_straps {
        lassign $box strap_west strap_south strap_east strap_north
        if {$strap_west < $west || $strap_east > $east || $strap_south > $south || $strap_north < $north} continue
        odb::dbSBox_create $swire $via_56 [expr {($strap_west + $strap_east) / 2}] $middle STRIPE
      }
      foreach box $m7_straps {
        lassign $box strap_west strap_south strap_east strap_north
        if {$strap_west < $west || $strap_east > $east || $strap_south > $south || $strap_north < $north} continue
        odb::dbSBox_create $swire $via_67 [expr {($strap_west + $strap_east) / 2}] $middle STRIPE
      }
    }
  }
  utl::info FLW 1008 "$net_name: $straps M6 straps over the table macros"
}

# The macro grid's M5 straps, 2.7 um apart, come twice as often. Each new
# strap copies the vias of its western neighbour, to the macro's M4
# stripes below and the M6 straps above.
set m5 [$tech findLayer M5]
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set vias  {}
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
    if {[[[$box getBlockVia] getBottomLayer] getName] ni {M4 M5}} continue
    lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box getBlockVia]]
  }
  set straps 0
  foreach inst [instances_of fakeregfile_128x64] {
    set outline [$inst getBBox]
    set columns {}
    foreach box [supply_boxes $net_name M5] {
      lassign $box west south east north
      if {$west < [$outline xMin] || $east > [$outline xMax] || $south > [$outline yMax] || $north < [$outline yMin]} continue
      lappend columns $box
    }
    set columns [lsort -integer -index 0 -unique $columns]
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
      lassign $left west south east north
      set shift  [expr {([lindex $right 0] - $west) / 2}]
      set centre [expr {($west + $east) / 2}]
      odb::dbSBox_create $swire $m5 [expr {$west + $shift}] $south [expr {$east + $shift}] $north STRIPE
      incr straps
      foreach via $vias {
        lassign $via x y definition
        if {$x != $centre || $y < $south || $y > $north} continue
        odb::dbSBox_create $swire $definition [expr {$x + $shift}] $y STRIPE
      }
    }
  }
  utl::info FLW 1009 "$net_name: $straps M5 straps over the table macros"
}

# ============================================================================
# South channel M5 straps
# ============================================================================

# The fabric pins keep the core's M5 straps out of the channel below each
# slice, so the rails there reached M6 only from the ends of a 44 um span,
# and of an 84 um one below slices 2 and 3. The slice's south pins leave a
# 0.41 um gap every 5.4 um, over its own M5 straps, and one 0.12 um strap
# stands in each. Gaps inside the span that the ECO gives the response pins
# of slices 2 and 3 stay empty.
set m5         [$tech findLayer M5]
set m5_width   120
set m5_space   72
set south_pins [slice_edge_pins south]

set response_west 1e9
set response_east -1e9
foreach pin $south_pins {
  lassign $pin name centre width
  if {[string match fab_rsp* $name]} {
    set response_west [expr {min($response_west, $centre - $width / 2)}]
    set response_east [expr {max($response_east, $centre + $width / 2)}]
  }
}

set gaps {}
foreach pin [lrange $south_pins 0 end-1] next [lrange $south_pins 1 end] {
  set west [expr {round(([lindex $pin 1] + [lindex $pin 2] / 2) * $dbu)}]
  set east [expr {round(([lindex $next 1] - [lindex $next 2] / 2) * $dbu)}]
  if {$east - $west >= $m5_width + 2 * $m5_space} {
    lappend gaps [expr {($west + $east) / 2}]
  }
}

set channel_top [expr {round($slice_y * $dbu)}]
foreach net_name {VDD VSS} {
  set channel_rails($net_name)  [supply_boxes $net_name M2]
  set channel_straps($net_name) [supply_boxes $net_name M6]
}
set rails_net   VSS
set added       [dict create VDD 0 VSS 0]
foreach x $slice_x index {0 1 2 3} {
  set origin [expr {round($x * $dbu)}]
  foreach gap $gaps {
    set centre [expr {$origin + $gap}]
    if {$index >= 2} {
      set moved_west [expr {round(($x + $response_west - $::top_eco_shift) * $dbu) - $m5_space}]
      set moved_east [expr {round(($x + $response_east - $::top_eco_shift) * $dbu) + $m5_space}]
      if {$centre + $m5_width / 2 > $moved_west && $centre - $m5_width / 2 < $moved_east} continue
    }
    set net_name $rails_net
    set rails_net [dict get $other $rails_net]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set west  [expr {$centre - $m5_width / 2}]
    set east  [expr {$centre + $m5_width / 2}]

    # Rails and M6 straps that the strap crosses. It reaches 14 nm past the
    # outer rails, as pdngen's straps do, to enclose their vias.
    set crossed_rails {}
    foreach box $channel_rails($net_name) {
      lassign $box rail_west rail_south rail_east rail_north
      if {$rail_west > $west || $rail_east < $east || $rail_north > $channel_top} continue
      lappend crossed_rails $box
    }
    set crossed_straps {}
    foreach box $channel_straps($net_name) {
      lassign $box strap_west strap_south strap_east strap_north
      if {$strap_west > $west || $strap_east < $east || $strap_north > $channel_top} continue
      lappend crossed_straps $box
    }
    if {[llength $crossed_rails] == 0} {
      utl::error FLW 1006 "no $net_name rail crosses the M5 strap at [expr {$centre / double($dbu)}] um"
    }
    set south $channel_top
    set north 0
    foreach box $crossed_rails {
      set south [expr {min($south, [lindex $box 1] - 14)}]
      set north [expr {max($north, [lindex $box 3] + 14)}]
    }
    foreach box $crossed_straps {
      set south [expr {min($south, [lindex $box 1])}]
      set north [expr {max($north, [lindex $box 3])}]
    }
    odb::dbSBox_create $swire $m5 $west $south $east $north STRIPE
    dict incr added $net_name

    foreach box $crossed_rails {
      set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
      foreach {bottom top width height} {M2 M3 100 28 M3 M4 92 34 M4 M5 120 46} {
        if {![info exists ::supply_stack($bottom)]} {
          set ::supply_stack($bottom) [supply_via $net_name $bottom $top $width $height]
        }
        odb::dbSBox_create $swire $::supply_stack($bottom) $centre $middle STRIPE
      }
    }
    foreach box $crossed_straps {
      if {![info exists ::supply_stack(M5)]} {
        set ::supply_stack(M5) [supply_via $net_name M5 M6 120 [expr {[lindex $box 3] - [lindex $box 1]}]]
      }
      odb::dbSBox_create $swire $::supply_stack(M5) $centre [expr {([lindex $box 1] + [lindex $box 3]) / 2}] STRIPE
    }
  }
}
utl::info FLW 1004 "south channel: [dict get $added VDD] VDD and [dict get $added VSS] VSS M5 straps added"
