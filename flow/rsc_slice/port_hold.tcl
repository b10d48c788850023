# ============================================================================
# port_hold.tcl: delay cells behind input ports short of hold
# ============================================================================

# The fabric response and command inputs are captured by registers whose
# leaves come up to 40 ps after the mean arrival that the port budgets count
# from. The stock hold repair put one delay cell on such a path and stopped,
# and 720 endpoints were short after the global route, by up to 17.2 ps at FF
# once extracted (run R54). A register data pin behind an input port gets a
# delay cell of its own in front of it here, where its setup slack allows, so
# no other load of the port's net is slowed. The cell is sized to the hold
# shortfall from the delays at FF below; one round is made a stage, since the
# timer crashed when its paths were asked for again after the insertion.
set ::port_hold_cells {
  HB1xp67_ASAP7_75t_R 15
  HB2xp67_ASAP7_75t_R 22
  HB3xp67_ASAP7_75t_R 31
  HB4xp67_ASAP7_75t_R 40
}

proc port_hold_delays {margin setup_reserve parasitics} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  # The hold paths are read whole before any setup query, which frees them
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin lib_pin_name] ni {D SI}} continue
    lappend candidates [list $pin [expr {$margin - [get_property $path slack]}]]
  }
  set short {}
  foreach entry $candidates {
    set setup [get_property [lindex $entry 0] slack_max]
    if {$setup eq "INF" || $setup < $setup_reserve} continue
    lappend short $entry
  }

  set added 0
  foreach entry $short {
    lassign $entry pin shortfall
    foreach {cell delay} $::port_hold_cells {
      if {$delay >= $shortfall} break
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_hold_delay
    incr added
  }
  estimate_parasitics $parasitics
  utl::info FLW 971 "port hold: $added delay cells behind input ports"
  return $added
}
