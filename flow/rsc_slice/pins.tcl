# ============================================================================
# pins.tcl: slice pin placement, bit by bit
# ============================================================================

# Runs after the power grid, so that every pin takes a track that no supply
# strap covers. A bus that crosses the slice has bit i at the same height on
# the west and east edges, so the nets across the channels run straight.

# The flow sources this file inside a procedure, and the procedures below
# share these variables as globals.
global block tech dbu die_left die_right die_bottom die_top buses track_list taken macro_spans

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_left   [$die xMin]
set die_right  [$die xMax]
set die_bottom [$die yMin]
set die_top    [$die yMax]

# Ports by bus, bits in ascending order
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}

proc bits {bus {from 0} {to end}} {
  global buses
  if {![dict exists $buses $bus]} {
    utl::error FLW 921 "the slice has no port $bus"
  }
  set names [lmap entry [lsort -integer -index 0 [dict get $buses $bus]] { lindex $entry 1 }]
  return [lrange $names $from $to]
}

# ============================================================================
# Free tracks
# ============================================================================

source [file join [file dirname [info script]] .. common edge_tracks.tcl]

# Both side edges see the same full-width straps, so their tracks are shared
set track_list(side,M4)  [free_tracks M4 west 1]
set track_list(side,M6)  [free_tracks M6 west 1]
set track_list(south,M5) [free_tracks M5 south 1]
set track_list(north,M5) [free_tracks M5 north 1]

# The free track nearest to a position in um, which is then taken
proc claim {side_and_layer position} {
  global track_list taken dbu
  set target [expr {round($position * $dbu)}]
  set tracks $track_list($side_and_layer)
  set index  [lsearch -integer -sorted -bisect $tracks $target]
  set below  $index
  set above  [expr {$index + 1}]
  while {$below >= 0 || $above < [llength $tracks]} {
    set choices {}
    if {$below >= 0} {
      lappend choices [lindex $tracks $below]
    }
    if {$above < [llength $tracks]} {
      lappend choices [lindex $tracks $above]
    }
    set best ""
    foreach track $choices {
      if {[info exists taken($side_and_layer,$track)]} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    if {$best ne ""} {
      set taken($side_and_layer,$best) 1
      return $best
    }
    incr below -1
    incr above
  }
  utl::error FLW 922 "no free $side_and_layer track left near $position um"
}

# ============================================================================
# Pin shapes
# ============================================================================

# Layer width along the edge, 0.2 um deep into the die
proc pin_size {layer_name} {
  global tech dbu
  set width [[$tech findLayer $layer_name] getWidth]
  return [list [expr {$width / double($dbu)}] 0.2]
}

# A pin pair across the slice: west and east edge at one track's height
proc place_across {west_pin east_pin layer track} {
  global die_left die_right dbu
  lassign [pin_size $layer] width depth
  set y [expr {$track / double($dbu)}]
  foreach pin [list $west_pin $east_pin] x [list \
      [expr {$die_left  / double($dbu) + $depth / 2}] \
      [expr {$die_right / double($dbu) - $depth / 2}]] {
    if {$pin eq ""} continue
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $depth $width]
  }
}

proc place_on_edge {pin edge track} {
  global die_bottom die_top dbu
  lassign [pin_size M5] width depth
  set x [expr {$track / double($dbu)}]
  set y [expr {$edge eq "south" ? $die_bottom / double($dbu) + $depth / 2 : $die_top / double($dbu) - $depth / 2}]
  place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size [list $width $depth]
}

# Heights that a macro flush with a side edge covers: M4 is blocked there
set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] <= $die_left || [$box xMax] >= $die_right} {
    lappend macro_spans [expr {[$box yMin] / double($dbu) - 0.5}] [expr {[$box yMax] / double($dbu) + 0.5}]
  }
}

proc side_layer {position index} {
  global macro_spans
  foreach {from to} $macro_spans {
    if {$position > $from && $position < $to} {
      return M6
    }
  }
  return [expr {$index % 2 ? "M6" : "M4"}]
}

# ============================================================================
# Scan chain ends
# ============================================================================

# One chain a sixteenth of the height, from bottom to top
set height [expr {($die_top - $die_bottom) / double($dbu)}]
set scan_inputs  [bits scan_in]
set scan_outputs [bits scan_out]
set chains [llength $scan_inputs]
for {set chain 0} {$chain < $chains} {incr chain} {
  set y     [expr {($chain + 0.5) * $height / $chains}]
  set layer [side_layer $y 1]
  place_across [lindex $scan_inputs $chain] [lindex $scan_outputs $chain] $layer [claim side,$layer $y]
}

# ============================================================================
# Line buses
# ============================================================================

# Data bits face the buffer macro row that holds their half-line, even and
# odd bus on neighbouring tracks, bit 0 of each half at the row's foot.
set half_bits 256
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {[[$inst getBBox] xMin] > $die_left} continue
  regexp {half\D*([01])} [$inst getName] -> half
  set box [$inst getBBox]
  dict set rows $half [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

dict for {half span} $rows {
  lassign $span row_bottom row_top
  set pairs {}
  for {set bit 0} {$bit < $half_bits} {incr bit} {
    set line_bit [expr {$half * $half_bits + $bit}]
    lappend pairs [list line_even_out\[$line_bit\] line_even_in\[$line_bit\]]
    lappend pairs [list line_odd_out\[$line_bit\]  line_odd_in\[$line_bit\]]
  }
  set step [expr {($row_top - $row_bottom - 1.0) / [llength $pairs]}]
  set index 0
  foreach pair $pairs {
    set y [expr {$row_bottom + 0.5 + ($index + 0.5) * $step}]
    place_across {*}$pair M6 [claim side,M6 $y]
    incr index
  }
}

# ============================================================================
# South part of the side edges
# ============================================================================

# From the macro rows down: line valid and poison bits, the event bus, then
# the command bus, spread evenly down to the foot of the slice.
set flags_west [concat [bits line_even_out 512 513] [bits line_odd_out 512 513]]
set flags_east [concat [bits line_even_in  512 513] [bits line_odd_in  512 513]]
set pairs {}
foreach west $flags_west east $flags_east {
  lappend pairs [list $west $east]
}
foreach west [lreverse [bits event_out]] east [lreverse [bits event_in]] {
  lappend pairs [list $west $east]
}
foreach west [lreverse [bits cmd_in]] east [lreverse [bits cmd_out]] {
  lappend pairs [list $west $east]
}

set top  [expr {min([lindex [dict get $rows 0] 0], [lindex [dict get $rows 1] 0]) - 1.0}]
set foot 1.0
set step [expr {($top - $foot) / [llength $pairs]}]
set index 0
foreach pair $pairs {
  set y     [expr {$top - ($index + 0.5) * $step}]
  set layer [side_layer $y $index]
  place_across {*}$pair $layer [claim side,$layer $y]
  incr index
}

# ============================================================================
# Fabric port, south edge
# ============================================================================

# East half, west to east: response, then request, in the order of the mesh
# stop's pins below.
set fabric [concat \
  [bits fab_rsp_valid] [bits fab_rsp_half] [bits fab_rsp_tag] [bits fab_rsp_data] \
  [bits fab_req_credit] [bits fab_req_valid] [bits fab_req_tag] [bits fab_req_addr] \
  [bits fab_active]]
set width [expr {($die_right - $die_left) / double($dbu)}]
set west_end [expr {$width / 2 + 0.5}]
set east_end [expr {$width - 0.5}]
set step [expr {($east_end - $west_end) / [llength $fabric]}]
set index 0
foreach pin $fabric {
  place_on_edge $pin south [claim south,M5 [expr {$west_end + ($index + 0.5) * $step}]]
  incr index
}

# ============================================================================
# Clock, reset and test controls, north edge
# ============================================================================

# Over the central channel, where the macros' clock pins are
set centre [expr {$width / 2}]
foreach pin [list clk rst_n scan_en test_mode {*}[bits slice_id] port_enable] offset {0 -2 2 3 -3 -4 4} {
  place_on_edge $pin north [claim north,M5 [expr {$centre + $offset}]]
}

# ============================================================================
# Check
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 923 "[llength $unplaced] pins have no place, such as [lrange $unplaced 0 4]"
}
utl::info FLW 924 "placed [llength [$block getBTerms]] pins"

# ============================================================================
# Line bus crossing cells
# ============================================================================

source [file join [file dirname [info script]] feedthroughs.tcl]

# ============================================================================
# Input buffers at the pins of the long port nets
# ============================================================================

source [file join [file dirname [info script]] port_buffers.tcl]
