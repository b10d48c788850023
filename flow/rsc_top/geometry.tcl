# ============================================================================
# geometry.tcl: top outline and regions from slice and cell area
# ============================================================================

# Channels in um
set ::top_south_channel 12.0
set ::top_north_channel 6.0
set ::top_slice_channel 8.0

# Rows, sites, and the common pitch of the M4 to M7 tracks. Slices on that
# pitch keep every pin on a track of the top.
set ::top_row_height 0.27
set ::top_site_width 0.054
set ::top_track_step 0.192

# Sizing of the top's own region. Cell area grows from the scan netlist to
# the routed one by port buffers, repair, hold buffers and the clock tree,
# and the routed cells may fill this share of the region's free area.
set ::top_cell_growth 1.20
set ::top_utilisation 0.55
set ::top_aspect      2.2
set ::top_table_halo  2.0

# The ECO moves the response pins of slices 2 and 3 this far west
set ::top_eco_shift 40.0

proc snap {value step {direction nearest}} {
  set steps [expr {$value / $step}]
  switch $direction {
    up      { set steps [expr {ceil($steps - 1e-9)}] }
    down    { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps * $step * 1000) / 1000.0}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "$name has no LEF view"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Standard cell area of the top's own logic in um2, each flop counted at the
# size of the scan twin that replaces it after the floorplan
proc top_cell_area {} {
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive threshold]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    }
    set total [expr {$total + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $total
}

# Outline fixed at RTL freeze, in um
set ::top_outline {489.456 222.480}

# The frozen outline. The cell area is held against what the west column
# and the band north of the slices offer at the target utilisation beside
# the table macros; the outline was sized by that rule at the freeze, and
# the RTL has grown since, so the column now runs fuller than the target.
proc size_outline {} {
  lassign [master_size rsc_slice]          slice_width slice_height
  lassign [master_size fakeregfile_128x64] table_width table_height
  lassign $::top_outline die_width die_height

  set cell_area  [top_cell_area]
  set table_area [expr {2 * ($table_width + 2 * $::top_table_halo) * ($table_height + 2 * $::top_table_halo)}]
  set needed     [expr {$cell_area * $::top_cell_growth / $::top_utilisation + $table_area}]
  set slice_y    [snap $::top_south_channel $::top_track_step up]

  set pitch  [snap [expr {$slice_width + $::top_slice_channel}] $::top_track_step]
  set column [expr {$die_width - 2 * $::top_slice_channel - 3 * $pitch - $slice_width}]
  set core_height [expr {$die_height - 2 * $::top_row_height}]
  set band   [expr {$die_height - $slice_y - $slice_height - $::top_row_height}]
  set region [expr {$column * $core_height + ($::top_slice_channel + $slice_width) * $band}]
  set grown  [expr {100.0 * $cell_area * $::top_cell_growth / ($region - $table_area)}]
  utl::info FLW 950 [format "top cells %.0f um2 as scan flops, %.0f um2 needed with tables, %.0f um2 in the frozen outline's column of %.1f um, %.1f%% once grown" \
    $cell_area $needed $region $column $grown]
  if {$region < $needed} {
    utl::warn FLW 957 [format "the frozen outline's column holds the grown cells at %.1f%%, over the %.0f%% target" \
      $grown [expr {100.0 * $::top_utilisation}]]
  }
  return [list $die_width $die_height]
}

# Outline, slice and table sites in um. Before the floorplan the outline is
# sized from the cell area; afterwards it is read from the die, and the west
# column takes what the slices and their channels leave.
proc top_geometry {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  lassign [master_size rsc_slice]          slice_width slice_height
  lassign [master_size fakeregfile_128x64] table_width table_height

  # Outline
  set die [$block getDieArea]
  if {[$die dx] > 0} {
    set die_width  [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
  } else {
    lassign [size_outline] die_width die_height
  }
  set slice_y [snap $::top_south_channel $::top_track_step up]

  # Slices in a row, the east channel as wide as those between slices
  set slice_pitch [snap [expr {$slice_width + $::top_slice_channel}] $::top_track_step]
  set slice_x0    [snap [expr {$die_width - $::top_slice_channel - 3 * $slice_pitch - $slice_width}] \
                     $::top_track_step down]
  set slice_x {}
  for {set index 0} {$index < 4} {incr index} {
    lappend slice_x [expr {$slice_x0 + $index * $slice_pitch}]
  }
  set column_width [expr {$slice_x0 - ($slice_pitch - $slice_width)}]

  # Request table macros, stacked in the west column a little in from the
  # edge, pins facing east
  set table_x  [snap 4.0 $::top_track_step]
  set table_y0 [snap [expr {$slice_y + 0.15 * $slice_height}] $::top_track_step]
  set table_y1 [snap [expr {$table_y0 + $table_height + 4.0}] $::top_track_step]

  return [dict create \
    die_width     $die_width \
    die_height    $die_height \
    core          [list 0 $::top_row_height $die_width [expr {$die_height - $::top_row_height}]] \
    slice_width   $slice_width \
    slice_height  $slice_height \
    slice_y       $slice_y \
    slice_x       $slice_x \
    slice_channel [expr {$slice_pitch - $slice_width}] \
    east_channel  [expr {$die_width - [lindex $slice_x 3] - $slice_width}] \
    north_channel [expr {$die_height - $slice_y - $slice_height}] \
    column_width  $column_width \
    table_x       $table_x \
    table_y       [list $table_y0 $table_y1] \
    table_top     [expr {$table_y1 + $table_height}]]
}

# Instances of a master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Signal pins of the slice master on its south or north edge, as
# {name x_centre width layer} in um from the master's origin, west to east
proc slice_edge_pins {edge} {
  set db     [ord::get_db]
  set master [$db findMaster rsc_slice]
  set dbu    [[$db getTech] getDbUnitsPerMicron]
  set height [$master getHeight]
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set on_edge [expr {$edge eq "south" ? [$box yMin] == 0 : [$box yMax] == $height}]
        if {!$on_edge} continue
        lappend found [list [$mterm getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
          [[$box getTechLayer] getName]]
      }
    }
  }
  return [lsort -real -index 1 $found]
}
