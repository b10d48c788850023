# ============================================================================
# geometry.tcl: top outline and macro sites from the slice size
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

# Outline, slice and table sites in um, from the slice master's size. The die
# is 2.2 times as wide as it is high, and the west column takes what the
# slices and their channels leave.
proc top_geometry {} {
  set db    [ord::get_db]
  set slice [$db findMaster rsc_slice]
  set table [$db findMaster fakeregfile_128x64]
  if {$slice eq "NULL" || $table eq "NULL"} {
    utl::error FLW 951 "rsc_slice or fakeregfile_128x64 has no LEF view"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set slice_width  [expr {[$slice getWidth]  / double($dbu)}]
  set slice_height [expr {[$slice getHeight] / double($dbu)}]
  set table_width  [expr {[$table getWidth]  / double($dbu)}]
  set table_height [expr {[$table getHeight] / double($dbu)}]

  # Outline
  set slice_y     [snap $::top_south_channel $::top_track_step up]
  set die_height  [snap [expr {$slice_y + $slice_height + $::top_north_channel}] $::top_row_height up]
  set die_width   [snap [expr {2.2 * $die_height}] $::top_site_width down]

  # Slices in a row, the east channel as wide as those between slices
  set slice_pitch [snap [expr {$slice_width + $::top_slice_channel}] $::top_track_step]
  set slice_x0    [snap [expr {$die_width - $::top_slice_channel - 3 * $slice_pitch - $slice_width}] \
                     $::top_track_step down]
  set slice_x {}
  for {set index 0} {$index < 4} {incr index} {
    lappend slice_x [expr {$slice_x0 + $index * $slice_pitch}]
  }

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
    column_width  [expr {$slice_x0 - ($slice_pitch - $slice_width)}] \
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
