# ============================================================================
# scan_hold.tcl: delay buffers on scan inputs short of hold
# ============================================================================

# After the tree, 3,302 scan inputs inside the top missed hold by up to
# 46.7 ps at FF, and 14 more behind scan_in by up to 94.2 ps (run R35c, 4 ps
# margin). The stock hold repair mended about one endpoint an iteration and
# stopped at its buffer cap (run R34). A scan input has one load on its net,
# so a buffer in front of it delays nothing else: each round puts one buffer
# in front of every scan input still short, then times again.
#
# Paths from the scan_in pins missed hold by up to 29.1 ps at FF once
# extracted, where the flow's estimate had met a margin of 4 ps (run R36), so
# they keep a margin of their own.
proc scan_hold_buffers {margin port_margin rounds cell} {
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr {max($margin, $port_margin)}]] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] ne "SI"} continue
      set from_port [string match scan_in* [get_full_name [get_property $path startpoint]]]
      if {$from_port || [get_property $path slack] < $margin} {
        lappend short $pin
      }
    }
    if {[llength $short] == 0} break

    foreach pin $short {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set dbu [$block getDefUnits]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_hold_buffer
      incr added
    }
    estimate_parasitics -placement
    utl::info FLW 970 [format "scan hold round %d: %d scan inputs short, %d buffers in all" \
      $round [llength $short] $added]
  }
  return $added
}
