# ============================================================================
# eco_steps.tcl: steps shared by the slice's ECO forms
# ============================================================================

# ============================================================================
# Parasitics
# ============================================================================

# The port delays count from the mean clock arrival, so the constraints are
# read on the parasitics, and the parasitics again after them, since a load
# set after the parasitics is timed wrongly until they are read again. A
# clock driver given here is set on the clock port after the constraints.
# With by_corner, the port budgets count by corner (source_by_corner).
proc read_parasitics {spef {clock_driver ""} {by_corner 0}} {
  foreach pass {constraints parasitics} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    if {$pass eq "constraints"} {
      set ::clock_tree_built 1
      if {$by_corner} {
        source_by_corner $::env(TREE_SDC_FILE)
      } else {
        source $::env(TREE_SDC_FILE)
      }
      if {$clock_driver ne ""} {
        set_driving_cell -lib_cell $clock_driver -pin Y [get_ports clk]
      }
    }
  }
}

# Port budgets by corner. Sign-off times one corner a session, and at each
# corner its port budgets count from the register nearest that corner's
# mean arrival (at_mean_arrival). With several corners loaded,
# at_mean_arrival takes the register nearest the mean at all of them
# together, which on R59's slice read setup 3 ps better than sign-off did
# (run R59b). Here the budgets that bind count from the register that
# sign-off takes at their corner: -max delays (setup, at SS) from the slow
# corner's, -min delays (hold, at FF) from the fast corner's. Hold at TT
# then counts from the fast corner's register, which may differ from TT's
# own. Used by the incremental form; the threshold form keeps the one
# register of R59, whose result it was.
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 1032 "$clock has no mean arrival at corner $corner"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    utl::error FLW 1033 "no register of $clock reached upright at corner $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
}

proc source_by_corner {sdc} {
  source /opt/signoff/sdc.tcl
  set ::eco_reference {}
  foreach {side corner} {max slow min fast} {
    lassign [corner_reference clk $corner] off name pin
    dict set ::eco_reference $side $pin
    utl::info FLW 1034 [format "%s port delays count from %s, %.1f ps from the mean at %s" \
      $side $name [sta::time_sta_ui $off] $corner]
  }
  foreach command {set_input_delay set_output_delay} {
    rename $command ::eco_sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
      set at [lsearch -exact $args -reference_pin]
      if {$at >= 0} {
        foreach side {max min} {
          if {"-$side" in $args} {
            lset args [expr {$at + 1}] [dict get $::eco_reference $side]
          }
        }
      }
      uplevel 1 [list ::eco_sdc_COMMAND {*}$args]
    }]
  }
  set failed [catch {uplevel #0 [list source $sdc]} message]
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename ::eco_sdc_$command $command
  }
  if {$failed} {
    error $message
  }
}

proc spef_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&}]
}

proc point {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A copy of the extracted parasitics in which the given nets, whose wires
# are not yet routed again, are a star of wires from the driver to each
# load, at the given ohms and farads a micron. Nets named in dropped have
# their parasitics left out. Returns the number of nets left out.
proc spef_with_stars {source target nets ohms farads {dropped_names {}}} {
  set wanted [dict create]
  foreach net $nets {
    dict set wanted [$net getName] 1
  }
  foreach name $dropped_names {
    dict set wanted $name 1
  }
  set dropped [dict create]
  set in  [open $source r]
  set out [open $target w]
  set skip 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name] && [dict exists $wanted [string map {\\ {}} $name]]} {
      dict set dropped $index 1
    } elseif {[regexp {^\*D_NET \*([0-9]+) } $line -> index]} {
      set skip [dict exists $dropped $index]
    }
    if {!$skip} {
      puts $out $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $in

  foreach net $nets {
    set driver ""
    set loads  {}
    foreach bterm [$net getBTerms] {
      set name [spef_name [$bterm getName]]
      set entry [list $name [point [$bterm getBBox]] [$bterm getIoType]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $entry
      } else {
        lappend loads $entry
      }
    }
    foreach iterm [$net getITerms] {
      set name "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
      set entry [list $name [point [$iterm getBBox]] [expr {[$iterm isOutputSignal] ? "O" : "I"}]]
      if {[$iterm isOutputSignal]} {
        set driver $entry
      } else {
        lappend loads $entry
      }
    }
    lassign $driver driver_name driver_point driver_type
    lassign $driver_point driver_x driver_y
    set caps {}
    set resistors {}
    set total 0.0
    foreach load $loads {
      lassign $load name load_point
      lassign $load_point x y
      set length [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
      set half [expr {$farads * $length / 2}]
      lappend caps [list $driver_name $half] [list $name $half]
      lappend resistors [list $driver_name $name [expr {max($ohms * $length, 0.1)}]]
      set total [expr {$total + 2 * $half}]
    }
    puts $out "\n*D_NET [spef_name [$net getName]] $total"
    puts $out "*CONN"
    foreach entry [concat [list $driver] $loads] {
      lassign $entry name entry_point type
      if {[string match "*:*" $name]} {
        puts $out "*I $name [expr {$type eq "O" ? "O" : "I"}]"
      } else {
        puts $out "*P $name [expr {$type eq "INPUT" ? "I" : "O"}]"
      }
    }
    puts $out "*CAP"
    set count 0
    foreach cap $caps {
      puts $out "[incr count] [join $cap]"
    }
    puts $out "*RES"
    set count 0
    foreach resistor $resistors {
      puts $out "[incr count] [join $resistor]"
    }
    puts $out "*END"
  }
  close $out
  return [dict size $dropped]
}

# ============================================================================
# Cells and pins
# ============================================================================

proc driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# Worst slack of the paths through a pin
proc through {pin type} {
  set slack [get_property $pin slack_$type]
  if {![string is double -strict $slack]} {
    return 1e6
  }
  return $slack
}

# ============================================================================
# Changes
# ============================================================================

# Each cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }
  return $places
}

# Each net's pins, to find the nets that a repair rewired
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Only new and resized cells move in legalisation
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Count of new, resized or moved cells, and a dict of their nets and of the
# nets whose pins changed, by name
proc touched_nets {before pins_before} {
  set block [ord::get_db_block]
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    set now  [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  return [list $changed $touched]
}

# Signal nets of two pins or more that have no route guides
proc unguided_count {nets} {
  set unguided 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
  return $unguided
}

# ============================================================================
# Routed result
# ============================================================================

proc check_and_fill {violations_id unrouted_id unrouted_message} {
  set violations [detailed_route_num_drvs]
  if {$violations} {
    utl::error FLW $violations_id "$violations detailed route violations left"
  }
  if {![design_is_routed]} {
    utl::error FLW $unrouted_id $unrouted_message
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  report_design_area
}
