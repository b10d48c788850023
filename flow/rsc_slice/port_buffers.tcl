# ============================================================================
# port_buffers.tcl: input buffers at the pins of the long port nets
# ============================================================================

# The command bus enters at the west edge and is read and passed on 70 to
# 85 um east; port_enable enters at the north edge and is read 130 to 150 um
# south. Left to the placer, each of their input buffers stood beside its
# loads, so the port's own driver drove the whole wire. In run R54c that wire
# took 64 ps of a command bit's 120 ps crossing (output setup -4.0 ps at SS),
# and 145 ps of port_enable's path (setup -13.5 ps at SS, and a slew of
# 0.3238 ns at its buffer against the limit of 0.32). Each of these inputs
# gets a buffer at its pin here, fixed in place and size. Only the port's
# net is held, so the resizer may still buffer the wire behind the buffer.

# The flow sources this file inside a procedure, after feedthroughs.tcl,
# whose procedures and globals it shares.
global block db dbu occupied core_rows core_bottoms

set port_buffer_cell BUFx6f_ASAP7_75t_SL
set port_buffer_width [[$db findMaster $port_buffer_cell] getWidth]

# Row segments of the whole core, by row bottom, and what occupies them
set core_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend core_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set core_bottoms [lsort -integer [dict keys $core_rows]]
array unset occupied
foreach bottom $core_bottoms {
  set occupied($bottom) {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[info exists occupied([$box yMin])]} {
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Whether a row segment holds the span from x free of every occupied span
proc place_free {bottom segments x width} {
  global occupied
  set inside 0
  foreach segment $segments {
    lassign $segment left right
    if {$x >= $left && $x + $width <= $right} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span $occupied($bottom) {
    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
      return 0
    }
  }
  return 1
}

# The free place nearest to a pin, on the row at the pin's height or the
# nearest row with room within four rows, as row bottom, x and orientation
proc place_at_pin {bterm width} {
  global core_rows core_bottoms
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set reach [expr {5 * [[ord::get_db_block] getDefUnits]}]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y      [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 1)}]
  set index  [expr {max([lsearch -integer -sorted -bisect $core_bottoms $y], 0)}]
  set wanted [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  # on the site grid, which the rows start from the core's west edge on
  set site   [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set wanted [expr {[$core xMin] + ($wanted - [$core xMin]) / $site * $site}]
  for {set step 0} {$step <= 4} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + $step}]] {
      if {$candidate < 0 || $candidate >= [llength $core_bottoms]} continue
      set bottom   [lindex $core_bottoms $candidate]
      set segments [dict get $core_rows $bottom]
      set x [free_place $bottom $segments $width $wanted]
      # a span may end off the site grid (a tap cell), so the place is
      # moved up onto it and taken only if still free
      if {$x ne ""} {
        set x [expr {[$core xMin] + ($x - [$core xMin] + $site - 1) / $site * $site}]
        if {![place_free $bottom $segments $x $width]} {
          set x ""
        }
      }
      if {$x ne "" && abs($x - $wanted) <= $reach} {
        return [list $bottom $x [lindex $segments 0 2]]
      }
    }
  }
  return ""
}

set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {cmd_in\[*\]} $name] && $name ne "port_enable"} continue
  set place [place_at_pin $bterm $port_buffer_width]
  if {$place eq ""} {
    utl::error FLW 966 "no room for the port buffer of $name within 5 um of its pin"
  }
  lassign $place bottom x orientation
  lappend occupied($bottom) [list $x [expr {$x + $port_buffer_width}]]
  set buffer [buffer_port $bterm $port_buffer_cell [regsub {\[(\d+)\]$} $name {_\1}]_pin_buffer]
  [[$buffer findITerm Y] getNet] setDoNotTouch 0
  $buffer setOrient $orientation
  $buffer setLocation $x $bottom
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  incr buffered
}
if {$buffered != 82} {
  utl::error FLW 967 "$buffered port buffers placed at their pins, where the 81 command bits and port_enable make 82"
}
utl::info FLW 968 "$buffered input buffers placed at their pins"
