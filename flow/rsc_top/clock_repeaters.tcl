# ============================================================================
# clock_repeaters.tcl: a repeater for a register clock pin far from its leaf
# ============================================================================

# A register whose clock pin lies more than 60 um from the leaf buffer of
# the register tree that drives it (clkbuf_leaf_*) gets a repeater of that
# buffer's master halfway, which drives its pin alone. Placement puts
# slices_active under slice 0 (reset_place.tcl), and R83's tree hung it on a
# leaf in the channel west of slice 0, 84 um away, with an event register 46
# um north and a dummy load: before repair its clock came with a slew that
# gave 377 ps from clock to output at SS. The closure's own step of this
# kind (eco_closure.tcl) takes only registers alone on their net. The gated
# subtrees' own buffers are left as the tree builder made them: on R83's
# tree 35 registers of the combiner's runs and the splitter's admission lay
# 60 to 86 um from theirs, inside their balanced groups, and 6 scan outlets
# as far from the outlet branch's driver, which outlet_clock.tcl balances.
# This runs before the global route, so the new nets are routed with the
# rest.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set reach [expr {60 * $dbu}]

set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found sink_x sink_y
    set span [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]
    if {$span > $reach} {
      lappend far [list $iterm [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
        [expr {($driver_x + $sink_x) / 2.0 / $dbu}] [expr {($driver_y + $sink_y) / 2.0 / $dbu}] \
        [expr {$span / double($dbu)}]]
    }
  }
}

set added 0
foreach entry $far {
  lassign $entry sink driver_name master x y span
  set register [$sink getInst]
  set held [$register isDoNotTouch]
  $register setDoNotTouch 0
  set before [[$sink getNet] getName]
  incr added
  insert_buffer -buffer_cell $master -load_pins [get_pins [$register getName]/CLK] \
    -buffer_name leaf_repeater$added -net_name leaf_repeater${added}_net -location [list $x $y]
  $register setDoNotTouch $held
  set net [$sink getNet]
  if {[$net getName] eq $before} {
    utl::error FLW 1276 "no repeater on the clock pin of [$register getName]"
  }
  $net setSigType CLOCK
  utl::info FLW 1277 [format "%s/CLK: a %s halfway, %.1f um from %s" [$register getName] $master $span $driver_name]
}
if {$added} {
  global_connect
  detailed_placement
  utl::info FLW 1278 "placement violations after the leaf repeaters: [check_placement -verbose]"
}
utl::info FLW 1279 "$added clock leaf repeaters added"
