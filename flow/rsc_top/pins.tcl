# ============================================================================
# pins.tcl: die pins, fabric pins straight below the slice pins
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
dict with geometry {}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Ports by bus, bits in ascending order
# Hooks are sourced inside a procedure, so shared values live in ::top_buses
set ::top_buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ::top_buses $base [list $bit $name]
  } else {
    dict lappend ::top_buses $name [list 0 $name]
  }
}

proc bits {bus} {
  if {![dict exists $::top_buses $bus]} {
    utl::error FLW 961 "rsc_top has no port $bus"
  }
  return [lmap entry [lsort -integer -index 0 [dict get $::top_buses $bus]] { lindex $entry 1 }]
}

proc pin_width {layer_name} {
  return [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / 1000.0}]
}

source [file join [file dirname [info script]] .. common edge_tracks.tcl]

# Free tracks of an edge layer in um
proc free_tracks_um {layer_name edge} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [lmap track [free_tracks $layer_name $edge] { expr {$track / double($dbu)} }]
}

# Spread pins over the free tracks between two positions, in list order
proc spread {pins tracks from to} {
  set usable {}
  foreach track $tracks {
    if {$track >= $from && $track <= $to} {
      lappend usable $track
    }
  }
  if {[llength $usable] < [llength $pins]} {
    utl::error FLW 962 "[llength $pins] pins but [llength $usable] free tracks from $from to $to um"
  }
  set step [expr {double([llength $usable]) / [llength $pins]}]
  set places {}
  set index 0
  foreach pin $pins {
    lappend places [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    incr index
  }
  return $places
}

proc place_south {pin x width} {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.1] -pin_size [list $width 0.2]
}

proc place_side {pin edge y} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? 0.1 : [$die xMax] / double([[ord::get_db_block] getDefUnits]) - 0.1}]
  place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size [list 0.2 [pin_width M4]]
}

# ============================================================================
# South edge, root port
# ============================================================================

# Over the west column and the west half of slice 0, requests then
# completions, each bus from bit 0
set root_port [concat \
  [bits rp_req_valid] [bits rp_req_ready] [bits rp_req_hdr] \
  [bits rp_cpl_valid] [bits rp_cpl_ready] [bits rp_cpl_sop] [bits rp_cpl_eop] \
  [bits rp_cpl_hdr] [bits rp_cpl_data]]
set south_tracks [free_tracks_um M5 south]
set root_port_east [expr {[lindex $slice_x 0] + $slice_width / 2 - 1.0}]
foreach pin $root_port x [spread $root_port $south_tracks 1.0 $root_port_east] {
  place_south $pin $x [pin_width M5]
}

# ============================================================================
# South edge, fabric ports
# ============================================================================

# Each die pin goes straight below the slice pin that its net reaches, on
# the same track and layer, so the net is one straight M5 wire.
set fabric_count 0
foreach inst [instances_of rsc_slice] {
  set origin [[$inst getBBox] xMin]
  foreach entry [slice_edge_pins south] {
    lassign $entry slice_pin x width layer
    set net [[$inst findITerm $slice_pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 963 "[$inst getName]/$slice_pin does not lead to exactly one die pin"
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$layer ne "M5"} {
      utl::error FLW 964 "[$inst getName]/$slice_pin is on $layer, not M5"
    }
    place_south [$bterm getName] [expr {$origin / double($dbu) + $x}] $width
    incr fabric_count
  }
}

# ============================================================================
# West edge
# ============================================================================

# Above the table macros, north to south: the core clock and the controls
# that run along the north channel, then the register port and scan inputs.
set west_pins [concat \
  [bits clk] [bits rst_n] [bits scan_en] [bits test_mode] \
  [bits reg_clk] [bits reg_rst_n] [bits csr_req] [bits csr_ack] [bits csr_write] \
  [bits csr_addr] [bits csr_wdata] [bits csr_rdata] [bits scan_in]]
set west_top    [expr {[lindex $core 3] - 1.0}]
set west_bottom [expr {$table_top + 2.0}]
set south_first [lreverse $west_pins]
foreach pin $south_first y [spread $south_first [free_tracks_um M4 west] $west_bottom $west_top] {
  place_side $pin west $y
}

# ============================================================================
# East edge
# ============================================================================

# Scan outputs level with the east slice's chain ends where the net reaches
# them, otherwise spread over the slice height
set east_tracks [free_tracks_um M4 east]
set scan_outputs [bits scan_out]
set spread_y [spread $scan_outputs $east_tracks $slice_y [expr {$slice_y + $slice_height}]]
foreach pin $scan_outputs fallback $spread_y {
  set y $fallback
  set net [[$block findBTerm $pin] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "rsc_slice"} continue
      lassign [$iterm getAvgXY] found x_centre y_centre
      if {$found} {
        set y [lindex [spread [list $pin] $east_tracks [expr {$y_centre / double($dbu) - 0.1}] \
          [expr {$y_centre / double($dbu) + 0.1}]] 0]
      }
    }
  }
  place_side $pin east $y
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
  utl::error FLW 965 "[llength $unplaced] pins have no place, such as [lrange $unplaced 0 4]"
}
utl::info FLW 966 "placed [llength $root_port] root port, $fabric_count fabric, [llength $west_pins] west and [llength $scan_outputs] east pins"
