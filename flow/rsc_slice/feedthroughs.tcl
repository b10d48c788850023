# ============================================================================
# feedthroughs.tcl: line bus crossing cells on their bits' rows
# ============================================================================

# Each line bus bit crosses the slice through an input port buffer, the OR
# gate with the slice's own bit, and an output port buffer. Left to the
# placer, the cells of the bits over the macros drift to the free rows below
# the macro stack, and such a bit then runs about 200 um in place of 80 um.
# All three are placed here at the channel's east side, on the row of the
# bit's pins, so that each bit runs on one M6 track from edge to edge. With
# the input buffer at the channel's east side and the gate and output buffer
# at its west side, the wire across the channel took the crossing 19 ps past
# its 120 ps (run R39); without an input buffer sign-off finds the port
# unbuffered (run R54). The port buffers are fixed in place and size, which
# port buffering and the resizer respect. The gate is left free to resize:
# held, it would stop the resizer from buffering its select input, which
# every bit shares.

# The flow sources this file inside a procedure, and the procedures below
# share these variables as globals.
global block db dbu occupied channel_rows channel_bottoms

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set input_buffer_cell  BUFx3_ASAP7_75t_SL
set gate_cell          AO21x1_ASAP7_75t_SL
set output_buffer_cell BUFx6f_ASAP7_75t_SL

# ============================================================================
# Channel and rows
# ============================================================================

set west_edge  ""
set east_edge  ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [[$block getCoreArea] xMin]} {
    set west_edge [expr {$west_edge eq "" ? [$box xMax] : max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {$east_edge eq "" ? [$box xMin] : min($east_edge, [$box xMin])}]
  }
}
if {$west_edge eq "" || $east_edge eq ""} {
  utl::error FLW 961 "no buffer macro columns to find the central channel by"
}

# Row segments inside the channel, by row bottom
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site  [[$row getSite] getWidth]
  set left  [expr {[$box xMin] + max(0, ($west_edge - [$box xMin] + $site - 1) / $site * $site)}]
  set right [expr {[$box xMin] + (min([$box xMax], $east_edge) - [$box xMin]) / $site * $site}]
  if {$right <= $left} continue
  dict lappend channel_rows [$box yMin] [list $left $right [$row getOrient] [$row getSite]]
}
set channel_bottoms [lsort -integer [dict keys $channel_rows]]
set site_width  [[lindex [dict get $channel_rows [lindex $channel_bottoms 0]] 0 3] getWidth]

# Occupied spans of each row bottom, taps first
foreach bottom $channel_bottoms {
  set occupied($bottom) {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[info exists occupied([$box yMin])]} {
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# The free place in a row nearest to a wanted left edge, or "" if none. The
# place lies against a segment end, an occupied span or the wanted edge.
proc free_place {bottom segments width wanted} {
  global occupied
  set best ""
  foreach segment $segments {
    lassign $segment left right
    set candidates [list $left [expr {$right - $width}] $wanted]
    foreach span $occupied($bottom) {
      lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    foreach x $candidates {
      if {$x < $left || $x + $width > $right} continue
      set clear 1
      foreach span $occupied($bottom) {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clear 0
          break
        }
      }
      if {$clear && ($best eq "" || abs($x - $wanted) < abs($best - $wanted))} {
        set best $x
      }
    }
  }
  return $best
}

# ============================================================================
# Crossing cells of each bit
# ============================================================================

proc single_sink {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  return [expr {[llength $sinks] == 1 ? [lindex $sinks 0] : ""}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A port buffer between a port and the rest of its net
proc buffer_port {bterm master name} {
  global block db
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  foreach net [list $outer $inner] {
    $net setDoNotTouch 1
  }
  return $buffer
}

set bits {}
foreach bus {line_even line_odd} {
  set bit 0
  while {[set input [$block findBTerm "${bus}_in\[$bit\]"]] ne "NULL"} {
    set output [$block findBTerm "${bus}_out\[$bit\]"]
    set gate   [single_sink [$input getNet]]
    if {$output eq "NULL" || $gate eq "" || [driver [$output getNet]] ne $gate ||
        ![string match AO21x* [[$gate getMaster] getName]]} {
      utl::error FLW 962 "${bus}\[$bit\] does not cross as one AO21 gate between its ports"
    }
    set pin_box [$input getBBox]
    lappend bits [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $bus $bit $input $output $gate]
    incr bit
  }
}

# ============================================================================
# Placement
# ============================================================================

# From west to east: the output buffer, which drives the rest of the way to
# the west pin, the gate, a free site that lets the resizer swap the gate for
# the stronger AO21 in place, and the input buffer at the channel's east end.
set out_width   [[$db findMaster $output_buffer_cell] getWidth]
set gate_width  [[$db findMaster $gate_cell] getWidth]
set in_width    [[$db findMaster $input_buffer_cell] getWidth]
set group_width [expr {$out_width + $gate_width + $site_width + $in_width}]

# The free place nearest to a wanted left edge, on the bit's own row or the
# nearest row with room, as row bottom, x and orientation
proc place_near {index width} {
  global channel_bottoms channel_rows
  for {set step 0} {$step < 8} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$candidate < 0 || $candidate >= [llength $channel_bottoms]} continue
      set bottom   [lindex $channel_bottoms $candidate]
      set segments [dict get $channel_rows $bottom]
      set wanted   [expr {[lindex $segments end 1] - $width}]
      set x [free_place $bottom $segments $width $wanted]
      if {$x ne ""} {
        return [list $bottom $x [lindex $segments 0 2] $step]
      }
    }
  }
  return ""
}

set placed 0
set moved  0
foreach entry [lsort -integer -index 0 $bits] {
  lassign $entry y bus bit input output gate
  set index [expr {max([lsearch -integer -sorted -bisect $channel_bottoms $y], 0)}]

  set place [place_near $index $group_width]
  if {$place eq ""} {
    utl::error FLW 963 "no room in the channel for the crossing cells of ${bus}\[$bit\]"
  }
  lassign $place bottom x orientation step
  lappend occupied($bottom) [list $x [expr {$x + $group_width}]]
  if {$step > 0} {
    incr moved
  }

  set in_buffer  [buffer_port $input  $input_buffer_cell  ${bus}_in_buffer$bit]
  set out_buffer [buffer_port $output $output_buffer_cell ${bus}_out_buffer$bit]
  $gate swapMaster [$db findMaster $gate_cell]
  foreach inst [list $out_buffer $gate $in_buffer] \
          inst_x [list $x [expr {$x + $out_width}] [expr {$x + $group_width - $in_width}]] {
    $inst setOrient $orientation
    $inst setLocation $inst_x $bottom
    $inst setPlacementStatus FIRM
  }
  foreach inst [list $out_buffer $in_buffer] {
    $inst setDoNotTouch 1
  }
  incr placed
}

utl::info FLW 964 [format "crossing cells of %d line bus bits placed in the channel from %.3f to %.3f um, %d of them a row or more away" \
  $placed [expr {$west_edge / double($dbu)}] [expr {$east_edge / double($dbu)}] $moved]
