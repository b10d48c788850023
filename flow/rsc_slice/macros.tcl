# ============================================================================
# macros.tcl: buffer and tracker macro placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macro pins lie on the M4 tracks when the foot is moved down to the grid
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [expr {[lindex $m4_tracks 0] / double($dbu)}]
set m4_pitch  [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]

proc on_track {master y {flipped 0}} {
  upvar m4_origin origin m4_pitch pitch dbu dbu
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
  }
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set offset  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {$flipped} {
    set offset [expr {[$master getHeight] / double($dbu) - $offset}]
  }
  set steps   [expr {floor(($y + $offset - $origin) / $pitch + 1e-6)}]
  return [expr {round(($origin + $steps * $pitch - $offset) * $dbu) / double($dbu)}]
}

# ============================================================================
# Buffer macros
# ============================================================================

# Bank 0 is the west column and bank 1 the east column, half 0 the lower row
# and half 1 the upper row, so that bit i of both banks faces bit i across the
# central channel. The macros' pins all lie on their west edge: bank 0 is
# mirrored to face them east into the channel, bank 1 faces west into it.
# Each macro has its read pins at its foot and its write pins above them. The
# lower row is flipped, so that both rows' read pins meet at the middle of the
# stack and the lower row's write pins stand nearer the channel's mouth: the
# write buses of both halves and the read wires of the lower half then no
# longer share the channel's lowest 30 um.
set buffer_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend buffer_macros $inst
  }
}
if {[llength $buffer_macros] != 4} {
  utl::error FLW 901 "expected 4 buffer macros, found [llength $buffer_macros]"
}

set placed {}
foreach inst $buffer_macros {
  set name [$inst getName]
  if {![regexp {bank\D*([01])\D.*half\D*([01])} $name -> bank half]} {
    utl::error FLW 902 "no bank and half in the buffer macro name $name"
  }
  if {[dict exists $placed $bank$half]} {
    utl::error FLW 903 "two buffer macros for bank $bank half $half"
  }
  dict set placed $bank$half $name

  set master [$inst getMaster]
  set width  [expr {[$master getWidth]  / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  # The lower row stands under the upper row's foot, each on its pins' tracks
  set flipped [expr {$half == 0}]
  set y [on_track $master [expr {$core_top - $height}]]
  if {$flipped} {
    set y [on_track $master [expr {$y - $height}] 1]
  }
  if {$bank == 0} {
    set x           $core_left
    set orientation [expr {$flipped ? "R180" : "MY"}]
  } else {
    set x           [expr {$core_right - $width}]
    set orientation [expr {$flipped ? "MX" : "R0"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  utl::info FLW 904 [format "bank %d half %d: %s at (%.3f, %.3f) %s" $bank $half $name $x $y $orientation]
}

# ============================================================================
# Tracker macro
# ============================================================================

# Flush with the east edge in the south part, next to the fabric pins, with
# its pins facing west into the logic. Its foot stands 14.4 um up, so that the
# rows below it are full width and keep their taps.
set tracker_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend tracker_macros $inst
  }
}
if {[llength $tracker_macros] != 1} {
  utl::error FLW 905 "expected 1 tracker macro, found [llength $tracker_macros]"
}

set tracker [lindex $tracker_macros 0]
set width   [expr {[[$tracker getMaster] getWidth] / double($dbu)}]
set x       [expr {$core_right - $width}]
set y       [on_track [$tracker getMaster] [expr {$core_bottom + 14.4}]]
place_macro -macro_name [$tracker getName] -location [list $x $y] -orientation R0 -exact
utl::info FLW 906 [format "tracker: %s at (%.3f, %.3f) R0" [$tracker getName] $x $y]
