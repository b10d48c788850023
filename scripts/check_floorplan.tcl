# ============================================================================
# check_floorplan.tcl: placed slice against its floorplan and scan rules
# ============================================================================

set odb_file    [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) :
                       "build/rsc_slice/results/asap7/rsc_slice/base/3_place.odb"}]
set config_file [expr {[info exists ::env(FLOORPLAN_CONFIG)] ? $::env(FLOORPLAN_CONFIG) :
                       "flow/rsc_slice/config.mk"}]

set pending_file [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) :
                        "signoff/pending"}]

# Open items of this script: rows keyed check_floorplan/CHECK
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*check_floorplan/(\S+)\s+(.*\S)} $line -> check reason]} {
      dict set pending $check $reason
    }
  }
  close $channel
}

set passed 0
set open   0
set failed 0

# A listed miss stays open, and a row under which nothing fails is a fault
proc judge {name ok text} {
  global passed open failed pending
  set listed [dict exists $pending $name]
  if {$ok && !$listed} {
    incr passed
    puts [format "PASS  %-22s %s" $name $text]
  } elseif {$ok} {
    incr failed
    puts [format "FAIL  %-22s %s; nothing fails under its pending row: remove the row" $name $text]
  } elseif {$listed} {
    incr open
    puts [format "OPEN  %-22s %s \[open: %s\]" $name $text [dict get $pending $name]]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $text]
  }
}

# A count with the first few names
proc some {names} {
  set count [llength $names]
  if {$count == 0} {
    return 0
  }
  if {$count <= 4} {
    return "$count ([join $names {, }])"
  }
  return "$count ([join [lrange $names 0 3] {, }] and [expr {$count - 4}] more)"
}

if {![file exists $odb_file]} {
  puts "FAIL  database               $odb_file does not exist"
  puts "floorplan: 0 passed, 0 open, 1 failed"
  exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# ============================================================================
# Targets
# ============================================================================

# The clock tree, hold buffers and repair after placement add about six
# points of the free area (5.6 in run R13), so a placed slice must lie
# between 46 and 49% to end near the 54% target.
set utilisation_max   49.0
set utilisation_min   46.0
set halo_um           1.0
set buffer_rows_um    94.0
set scan_chains       16
set top_layer         M6
set bottom_layer_min  M1

set west_ports  {cmd_in event_out line_even_out line_odd_out scan_in}
set east_ports  {cmd_out event_in line_even_in line_odd_in scan_out}
set north_ports {clk rst_n scan_en test_mode port_enable}
set pairs       {{cmd_in cmd_out} {event_out event_in} {line_even_out line_even_in}
                 {line_odd_out line_odd_in} {scan_in scan_out}}

# ============================================================================
# Utilisation
# ============================================================================

source [file join [file dirname [info script]] cell_area.tcl]
set areas       [cell_area $block]
set cell_area   [dict get $areas cells]
set macro_area  [dict get $areas macros]
set core_area   [dict get $areas core]
set utilisation [dict get $areas utilisation]
set cells       [dict get $areas cell_list]
set macros      [dict get $areas macro_list]
judge utilisation [expr {$utilisation >= $utilisation_min && $utilisation <= $utilisation_max}] \
  [format "%.1f%% (cells %.0f um2, core %.0f um2 less macros %.0f um2), window %.0f to %.0f%%" \
     $utilisation $cell_area $core_area $macro_area $utilisation_min $utilisation_max]

# ============================================================================
# Macros: place, pin side and keep-out
# ============================================================================

# The pin side of a placed macro is the edge nearest its signal pins
proc pin_side {inst} {
  set box   [$inst getBBox]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

proc overlaps {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
  return [expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}]
}

set unplaced  {}
set outside   {}
set collided  {}
set intruders {}
set halo      [expr {round($halo_um * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
    set other_box [$other getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                  [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      lappend collided "[$inst getName] and [$other getName]"
    }
  }

  # Keep-out strip along the pin side
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [pin_side $inst] {
    west  { set strip [list [expr {$x0 - $halo}] $y0 $x0 $y1] }
    east  { set strip [list $x1 $y0 [expr {$x1 + $halo}] $y1] }
    south { set strip [list $x0 [expr {$y0 - $halo}] $x1 $y0] }
    north { set strip [list $x0 $y1 $x1 [expr {$y1 + $halo}]] }
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[overlaps {*}$strip [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
judge macro_place [expr {[llength $macros] > 0 && [llength $unplaced] + [llength $outside] + [llength $collided] == 0}] \
  "[llength $macros] macros; unplaced [some $unplaced]; outside the core [some $outside]; overlapping pairs [some $collided]"
judge macro_keepout [expr {[llength $intruders] == 0}] \
  "cells within $halo_um um of a macro's pin side: [some $intruders]"

# ============================================================================
# Buffer macro columns
# ============================================================================

# Bank 0 is the west column, mirrored so that its pins face east into the
# central channel; bank 1 is the east column, its pins facing west. Each row
# holds one half-line of both banks, and the lower row (half 0) is flipped
# upside down.
set buffers {}
set unnamed {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {[regexp {bank[^0-9]*([01])[^0-9].*half[^0-9]*([01])} [$inst getName] -> bank half]} {
    dict set buffers $bank,$half $inst
  } else {
    lappend unnamed [$inst getName]
  }
}
set wrong {}
foreach key {0,0 0,1 1,0 1,1} {
  if {![dict exists $buffers $key]} {
    lappend wrong "no buffer macro for bank,half $key"
    continue
  }
  set inst [dict get $buffers $key]
  lassign [split $key ,] bank half
  set orientation [$inst getOrient]
  set side        [pin_side $inst]
  set expected    [dict get {0,0 "R180 east" 0,1 "MY east" 1,0 "MX west" 1,1 "R0 west"} $key]
  if {"$orientation $side" ne $expected} {
    lappend wrong "bank $bank half $half is $orientation with pins $side, not $expected"
  }
  if {[um [expr {[$core yMax] - [[$inst getBBox] yMin]}]] > $buffer_rows_um + 0.01} {
    lappend wrong "bank $bank half $half lies below the north $buffer_rows_um um"
  }
}
if {[llength $wrong] == 0} {
  foreach half {0 1} {
    set west_box [[dict get $buffers 0,$half] getBBox]
    set east_box [[dict get $buffers 1,$half] getBBox]
    if {[$west_box yMin] != [$east_box yMin]} {
      lappend wrong "half $half stands at [um [$west_box yMin]] um in bank 0 and [um [$east_box yMin]] um in bank 1"
    }
    if {[$west_box xMax] >= [$east_box xMin]} {
      lappend wrong "half $half of bank 0 is not west of bank 1"
    }
  }
}
if {[llength $unnamed] > 0} {
  lappend wrong "buffer macros without bank and half in their names: [some $unnamed]"
}
judge macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "bank 0 R180 and MY, bank 1 MX and R0, pins facing the channel, rows aligned"}]

# ============================================================================
# Pins
# ============================================================================

# Edge of a port from its first pin shape
proc port_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      return inside
    }
  }
  return unplaced
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getRoutingLevel]
    }
  }
  return 0
}

proc bus_of {name} {
  regsub {\[\d+\]$} $name "" base
  return $base
}

set misplaced {}
set fabric_west {}
set response_x {}
set request_x  {}
set high_pins  {}
set top_level  [[$tech findLayer $top_layer] getRoutingLevel]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bus  [bus_of $name]
  set edge [port_edge $bterm]
  set want ""
  if {$bus in $west_ports}  { set want west }
  if {$bus in $east_ports}  { set want east }
  if {$bus in $north_ports} { set want north }
  if {[string match fab_* $bus]} {
    set want south
    lassign [port_centre $bterm] x y
    if {$x < $die_centre} {
      lappend fabric_west $name
    }
    if {[string match fab_rsp_* $bus]} {
      lappend response_x $x
    } elseif {[string match fab_req_* $bus]} {
      lappend request_x $x
    }
  }
  if {$edge in {unplaced inside} || ($want ne "" && $edge ne $want)} {
    lappend misplaced "$name on $edge[expr {$want ne {} ? ", not $want" : {}}]"
  }
  if {[port_layer $bterm] > $top_level} {
    lappend high_pins $name
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
  "ports off their edge: [some $misplaced]"

set order_ok [expr {[llength $response_x] && [llength $request_x] &&
                    [tcl::mathfunc::max {*}$response_x] < [tcl::mathfunc::min {*}$request_x]}]
judge fabric_pins [expr {[llength $fabric_west] == 0 && $order_ok}] \
  "fabric ports in the west half: [some $fabric_west]; responses west of requests: [expr {$order_ok ? yes : no}]"

# Bit i of a bus that crosses the slice leaves at the height it enters
set uneven {}
set missing {}
foreach pair $pairs {
  lassign $pair west_bus east_bus
  set bit 0
  while {1} {
    set west_port [$block findBTerm "$west_bus\[$bit\]"]
    set east_port [$block findBTerm "$east_bus\[$bit\]"]
    if {$west_port eq "NULL" && $east_port eq "NULL"} break
    if {$west_port eq "NULL" || $east_port eq "NULL"} {
      lappend missing "$west_bus/$east_bus\[$bit\]"
    } elseif {[port_edge $west_port] ne "west" || [port_edge $east_port] ne "east" ||
              [lindex [port_centre $west_port] 1] != [lindex [port_centre $east_port] 1]} {
      lappend uneven "$west_bus/$east_bus\[$bit\]"
    }
    incr bit
  }
  if {$bit == 0} {
    lappend missing "$west_bus/$east_bus"
  }
}
judge pin_heights [expr {[llength $uneven] + [llength $missing] == 0}] \
  "bits not at one height on the west and east edges: [some $uneven]; unmatched [some $missing]"

# A wire on a pin's track must clear every supply shape on its layer near
# that edge by the spacing that the technology asks of a shape wider than a
# wire, 72 nm, since the router runs it beside them into the slice.
set wide_spacing [expr {round(0.072 * [$block getDefUnits])}]
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend supply_boxes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set reach [$block getDefUnits]
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [port_edge $bterm]
  if {$edge ni {west east south north}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $supply_boxes $layer]} continue
      set side [expr {$edge in {west east}}]
      set closest ""
      foreach shape [dict get $supply_boxes $layer] {
        lassign $shape x0 y0 x1 y1
        set near [switch $edge {
          west  { expr {$x0 < [$die xMin] + $reach} }
          east  { expr {$x1 > [$die xMax] - $reach} }
          south { expr {$y0 < [$die yMin] + $reach} }
          north { expr {$y1 > [$die yMax] - $reach} }
        }]
        if {!$near} continue
        if {$side} {
          set gap [expr {max($y0 - [$box yMax], [$box yMin] - $y1)}]
        } else {
          set gap [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
        }
        if {$closest eq "" || $gap < $closest} {
          set closest $gap
        }
      }
      if {$closest ne "" && $closest < $wide_spacing} {
        lappend crowded [format "%s %d nm" [$bterm getName] $closest]
      }
    }
  }
}
judge pin_clearance [expr {[llength $crowded] == 0}] \
  "pins closer than [expr {$wide_spacing}] nm to a supply shape on their layer: [some $crowded]"

# ============================================================================
# Scan chains
# ============================================================================

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]
}

proc is_latch {master_name} {
  return [regexp {^D[HL]Lx} $master_name]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

# The scan inputs, latches and scan outputs that a net reaches through
# repeaters, as a list of kind and object
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  set seen  {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[is_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_latch $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chained  {}
set complete 0
set broken   {}
set lengths  {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net    [$input getNet]
  set length 0
  set ending ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set ending "[llength $sinks] scan sinks after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "flop"} {
      if {[dict exists $chained $object]} {
        set ending "a loop after $length flops"
        break
      }
      dict set chained $object $chain
      incr length
      set net [output_net $object]
      continue
    }
    if {$kind eq "latch"} {
      set after [scan_sinks [output_net $object]]
      lassign [lindex $after 0] kind port
      if {[llength $after] == 1 && $kind eq "port" && [$port getName] eq "scan_out\[$chain\]"} {
        set ending ok
      } else {
        set ending "the lockup latch does not reach scan_out\[$chain\]"
      }
      break
    }
    set ending "[$object getName] without a lockup latch after $length flops"
    break
  }
  if {$ending eq "ok" && $length > 0} {
    incr complete
    lappend lengths $length
  } else {
    lappend broken "chain $chain: $ending"
  }
}

set flops 0
set left_out {}
foreach inst $cells {
  if {![is_flop [[$inst getMaster] getName]]} continue
  incr flops
  if {![dict exists $chained $inst]} {
    lappend left_out [$inst getName]
  }
}
set length_text [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" : "none"}]
judge scan_chains [expr {$complete == $scan_chains && [llength $broken] == 0}] \
  "$complete of $scan_chains chains from scan_in to scan_out through a lockup latch, $length_text; broken [some $broken]"
judge scan_flops [expr {$flops > 0 && [llength $left_out] == 0}] \
  "flops off every chain: [some $left_out] of $flops"

# ============================================================================
# Routing layers
# ============================================================================

set settings {}
if {[file exists $config_file]} {
  set channel [open $config_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*[?:]?=\s*(\S+)} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}
set minimum [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
set maximum [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set bottom_level [[$tech findLayer $bottom_layer_min] getRoutingLevel]
set minimum_ok   [expr {$minimum ne "unset" && [$tech findLayer $minimum] ne "NULL" &&
                        [[$tech findLayer $minimum] getRoutingLevel] >= $bottom_level}]
judge routing_settings [expr {$maximum eq $top_layer && $minimum_ok}] \
  "$config_file routes $minimum to $maximum, within $bottom_layer_min to $top_layer"

# Supply straps and pins stay at or below the top layer
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high_wires "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
judge routing_layers [expr {[llength $high_wires] + [llength $high_pins] == 0}] \
  "above $top_layer: supply nets [some [lsort -unique $high_wires]]; ports [some $high_pins]"

# ============================================================================
# Verdict
# ============================================================================

puts "floorplan: $passed passed, $open open, $failed failed"
exit [expr {$failed > 0}]
