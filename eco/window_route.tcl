# ============================================================================
# window_route.tcl: changed nets routed in windows of the top
# ============================================================================

# The detailed router on the whole routed top grew to 25 GB in the first
# tenth of its first pass, with 594 nets to route (run R56). A window keeps
# only the cells and wires around some changed nets' guides, is routed in a
# copy of the database, and its new wires are copied back.

# ============================================================================
# Changes against a snapshot
# ============================================================================

# Each cell's master, place and pin connections. The setup repair swaps
# the pins of some gates, which changes their nets alone.
proc eco_cell_state {inst} {
  set box  [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient] $pins]
}

proc eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_cell_state $inst]
  }
  return $before
}

# Whether two masters share outline and pin boxes, as the threshold
# voltage flavours of a cell do, so that a swap leaves every wire in place
proc eco_same_footprint {name_a name_b} {
  if {$name_a eq $name_b} {
    return 1
  }
  set db [ord::get_db]
  set a  [$db findMaster $name_a]
  set b  [$db findMaster $name_b]
  if {$a eq "NULL" || $b eq "NULL" || [$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box_a [$mterm getBBox]
    set box_b [$other getBBox]
    if {[$box_a xMin] != [$box_b xMin] || [$box_a yMin] != [$box_b yMin] ||
        [$box_a xMax] != [$box_b xMax] || [$box_a yMax] != [$box_b yMax]} {
      return 0
    }
  }
  return 1
}

# Names of cells new, resized, moved or connected anew since the snapshot,
# fill left out
proc eco_changed_cells {block before} {
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [eco_cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lappend names $name
  }
  return $names
}

# Unchanged cells, and those swapped to a master of the same footprint, are
# held while the detailed placer legalises the rest
proc eco_legalise {block before} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {![eco_same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose wires no longer fit: every signal net of a new, moved or
# reshaped cell, and of any other changed cell only the nets whose pins
# changed, so that a register that gained a hold buffer at its data pin
# keeps its clock net
proc eco_changed_nets {block before} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [eco_cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set pins [lindex $now 4]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {[lrange $was 1 3] eq [lrange $now 1 3] && [eco_same_footprint [lindex $was 0] [lindex $now 0]]} {
        set pins {}
        foreach pin [lindex $now 4] {
          if {$pin ni [lindex $was 4]} {
            lappend pins $pin
          }
        }
        foreach pin [lindex $was 4] {
          if {$pin ni [lindex $now 4]} {
            lappend pins $pin
          }
        }
      }
    }
    foreach pin $pins {
      set net [$block findNet [lindex [split $pin =] 1]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Signal nets of the named cells lose their wires, and the dict of them by
# name comes back. A clock net is never routed again.
# Clock nets are refused unless clocks is 1, as where every wire is routed
# again anyway
proc eco_clear_nets {block cell_names {touched {}} {clocks 0}} {
  foreach name $cell_names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK" && !$clocks} {
      utl::error FLW 1109 "the ECO would route clock net $name again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# ============================================================================
# Guides
# ============================================================================

# The detailed router lays wires for every net that has guides, over any
# wires it already has (slice ECO, runs R18 and R19), so only the changed
# nets keep theirs. Each changed net's guides must reach its die pins.
proc eco_keep_guides {block touched} {
  set cleared 0
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    set guides [$net getGuides]
    if {[llength $guides]} {
      incr cleared
    }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
  }
  dict for {name net} $touched {
    set guides [$net getGuides]
    if {![llength $guides]} {
      utl::error FLW 1121 "changed net $name has no guides"
    }
    foreach bterm [$net getBTerms] {
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set reached 0
      foreach guide $guides {
        set box [$guide getBox]
        if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax]} {
          set reached 1
        }
      }
      if {!$reached} {
        utl::error FLW 1111 "the guides of $name miss its die pin"
      }
    }
  }
  utl::info FLW 1112 "guides of $cleared unchanged nets removed"
}

# Box around a net's guides, {x0 y0 x1 y1}
proc eco_guide_box {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Changed nets in groups, one a window, by the tile of the die that holds
# the centre of each net's guides
proc eco_windows {block names tile_um} {
  set tile [expr {$tile_um * [$block getDefUnits]}]
  set groups [dict create]
  foreach name $names {
    lassign [eco_guide_box [$block findNet $name]] x0 y0 x1 y1
    set key [list [expr {int(($x0 + $x1) / 2 / $tile)}] [expr {int(($y0 + $y1) / 2 / $tile)}]]
    dict lappend groups $key $name
  }
  return [dict values $groups]
}

# Writes the windows, one a line, each the sorted names of its nets, and
# gives their count
proc eco_write_windows {block names tile_um path} {
  set windows [eco_windows $block $names $tile_um]
  set file [open $path w]
  foreach window $windows {
    puts $file [join [lsort $window] " "]
  }
  close $file
  return [llength $windows]
}

# ============================================================================
# Window route
# ============================================================================

# Whether a box misses the window {x0 y0 x1 y1}
proc eco_outside {window x0 y0 x1 y1} {
  lassign $window wx0 wy0 wx1 wy1
  return [expr {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1}]
}

# Whether the box around a wire's points misses the window
proc eco_wire_outside {window wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 1
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [eco_outside $window [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Crops the loaded database to the guides of the named nets, 10 um wider on
# every side, and routes them in detail. Nets whose wires reach the window
# stay whole, with every cell that they connect, since the router checks
# each net's connections at its end. Other cells stay if they lie in the
# window. Nets outside the list lose their guides.
proc eco_route_window {names drc_report maze_log} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getGuides]]} {
      utl::error FLW 1121 "changed net $name has no guides"
    }
    lassign [eco_guide_box $net] net_x0 net_y0 net_x1 net_y1
    set x0 [expr {min($x0, $net_x0)}]
    set y0 [expr {min($y0, $net_y0)}]
    set x1 [expr {max($x1, $net_x1)}]
    set y1 [expr {max($y1, $net_y1)}]
  }
  set margin [expr {10 * $dbu}]
  set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  utl::info FLW 1122 [format "routing window %.1f %.1f to %.1f %.1f um" \
    {*}[lmap value $window {expr {$value / double($dbu)}}]]

  set listed [dict create]
  foreach name $names {
    dict set listed $name 1
  }
  set kept_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {[dict exists $listed [$net getName]] || ($wire ne "NULL" && ![eco_wire_outside $window $wire])} {
      dict set kept_nets [$net getName] 1
    }
  }

  # The crop is a copy whose wires alone are kept: cells and nets held
  # against the resizer may go, or lose connections, in it
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  set kept_cells 0
  foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set keep [expr {![eco_outside $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {!$keep && $net ne "NULL" && [dict exists $kept_nets [$net getName]]} {
        set keep 1
      }
    }
    if {$keep} {
      incr kept_cells
    } else {
      odb::dbInst_destroy $inst
    }
  }
  set relaxed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $kept_nets [$net getName]]} {
      odb::dbNet_destroy $net
    } elseif {![dict exists $listed [$net getName]]} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      # The router holds a kept clock wire to its rule's double spacing
      # at the cell pins too, which the clock route had not been held to,
      # and no pass can mend a wire that it doesn't route. The slice's
      # window of run R63 kept 44 such M1 and M2 violations through five
      # passes, each on a clock net beside a supply rail. Only the crop
      # loses the rule.
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr relaxed
      }
    }
  }
  utl::info FLW 1123 "$kept_cells cells and [dict size $kept_nets] nets kept around [llength $names] changed nets, $relaxed of them without their non-default rule"

  # Only the listed nets have guides, and the router keeps every other wire
  detailed_route -output_drc $drc_report -output_maze $maze_log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1
  set violations [detailed_route_num_drvs]
  utl::info FLW 1124 "$violations detailed route violations left in the window"

  set cells [dict create]
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  set violations [eco_window_violations $drc_report $violations $listed $cells]

  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      utl::error FLW 1125 "changed net $name has no wire after the detailed route"
    }
  }
  return $violations
}

# A violation between shapes that the window neither routed nor connects
# (a kept wire that it doesn't route, and a pin whose net the crop removed)
# lies in the routed database unchanged, which routed clean, and comes from
# the crop alone. The slice's third window of run R66 kept one such M4
# end-of-line keep-out through 30 passes, between an unchanged net and a
# tracker macro pin whose net lay outside the crop. Gives the count of the
# report's violations that touch a listed net, or a pin of a cell in cells,
# which must add up with the others to the router's count.
proc eco_window_violations {drc_report count listed cells} {
  set own 0
  set crop 0
  if {$count} {
    set file [open $drc_report r]
    foreach line [split [read $file] "\n"] {
      if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
      set mine 0
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          set known $listed
        } elseif {[regexp {^iterm:(.*)/[^/]+$} $source -> name]} {
          set known $cells
        } else {
          continue
        }
        if {[dict exists $known $name] || [dict exists $known [string map {\\ ""} $name]]} {
          set mine 1
        }
      }
      if {$mine} {
        incr own
      } else {
        incr crop
        utl::warn FLW 1128 "crop violation left, on shapes that the window neither routed nor connects: $sources"
      }
    }
    close $file
  }
  if {$own + $crop != $count} {
    utl::error FLW 1129 "$drc_report lists [expr {$own + $crop}] violations, the router $count"
  }
  return $own
}

# ============================================================================
# Splice
# ============================================================================

# The window keeps the ids of every cell, pin and net that it kept, so each
# wire is copied as it is, with its pin connections. The copied nets'
# guides have served their purpose.
proc eco_splice {block window names} {
  set copied 0
  foreach name $names {
    set net    [$block findNet $name]
    set source [[$window findNet $name] getWire]
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 1131 "$name already has a wire"
    }
    if {$source eq "NULL"} {
      utl::error FLW 1132 "$name has no wire in the routed window"
    }
    set wire [odb::dbWire_create $net]
    $wire append $source
    if {[$wire length] != [$source length]} {
      utl::error FLW 1133 "$name copied with [$wire length] of [$source length] dbu of wire"
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    incr copied
  }
  utl::info FLW 1134 "$copied net wires copied from the routed window"
}

# Net names, one a line, from a file that must hold some
proc eco_read_names {path} {
  set file [open $path r]
  set names [split [string trim [read $file]] "\n"]
  close $file
  if {![llength $names]} {
    utl::error FLW 1126 "$path lists no nets"
  }
  return $names
}

# One window of a windows file routed in a crop of the database at splice,
# and its wires copied into that database, which is written again. Net
# names may hold backslashes (event_east\[180\]), so a line is split at its
# spaces and never read as a list. Gives the window's violations.
proc eco_route_window_step {windows_path index splice drc_report maze_log} {
  set file  [open $windows_path r]
  set names [split [lindex [split [string trim [read $file]] "\n"] $index] " "]
  close $file
  if {![llength $names] || $names eq [list {}]} {
    utl::error FLW 1127 "routing window $index of $windows_path lists no nets"
  }
  read_db $splice
  set whole_db [odb::dbDatabase_create]
  odb::read_db $whole_db $splice
  set whole [[$whole_db getChip] getBlock]

  set violations [eco_route_window $names $drc_report $maze_log]
  eco_splice $whole [ord::get_db_block] $names
  odb::write_db $whole_db $splice.new
  file rename -force $splice.new $splice
  return $violations
}
