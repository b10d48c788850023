# ============================================================================
# outlet_clock.tcl: scan outlet registers clocked from the slice trunk
# ============================================================================

# The scan outlet registers stand at the east edge, 300 um from the top's
# other registers. As sinks of the top's tree they stretched it to the east
# edge and put 250 to 320 ps of wire into its upper levels (run R38b). They
# take instead a branch of their own from the trunk's east buffer: a tap
# beside it, delay cells, and a driver among the registers. Delay cells go in
# until the registers' mean arrival equals the top's other registers' at SS
# and FF alike, as for reg_clk (register_clock_delay.tcl).
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set ::outlet_delay_cell HB4xp67_ASAP7_75t_SL
set ::outlet_delay_count 0

proc outlet_cell {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x [expr {$y - $y % 270}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Tap on the east branch, driver at the registers' centre
set branch [$block findNet slice_clock_east_clock]
if {$branch eq "NULL" || [llength $::top_outlet_clocks] == 0} {
  utl::error FLW 1012 "no east trunk branch or no outlet clock pins"
}
foreach iterm [$branch getITerms] {
  if {[$iterm isOutputSignal]} {
    set branch_box [[$iterm getInst] getBBox]
  }
}
set branch_x [$branch_box xMin]
set branch_y [$branch_box yMin]
set sum_x 0
set sum_y 0
foreach iterm $::top_outlet_clocks {
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $::top_outlet_clocks]}]
set centre_y [expr {$sum_y / [llength $::top_outlet_clocks]}]

set tap    [outlet_cell BUFx4_ASAP7_75t_R outlet_clock_tap $branch_x $branch_y $branch]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] outlet_clock_driver]
$buffer setLocation $centre_x [expr {$centre_y - $centre_y % 270}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $tap
set leaf [odb::dbNet_create $block outlet_clock_leaf]
$leaf setSigType CLOCK
[$buffer findITerm Y] connect $leaf
foreach iterm $::top_outlet_clocks {
  $iterm connect $leaf
}

# Mean arrival of the top's registers less the outlets', in ps, by corner
proc outlet_gap {} {
  lassign [::clock_arrival::measure clk] name pins core
  set gap {}
  dict for {corner mean} $core {
    set times {}
    foreach iterm $::top_outlet_clocks {
      set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend times [sta::time_sta_ui [dict get $rising clk $corner]]
    }
    dict set gap $corner [expr {[sta::time_sta_ui $mean] - [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $gap
}

# One delay cell at the driver's input, behind those already there
proc delay_outlets {count} {
  set block  [ord::get_db_block]
  set driver [$block findInst outlet_clock_driver]
  set box    [$driver getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set input [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    set output [outlet_cell $::outlet_delay_cell "outlet_clock_delay[incr ::outlet_delay_count]" \
      [$box xMin] [$box yMin] $input]
    [$driver findITerm A] connect $output
  }
  global_connect
  estimate_parasitics -placement
}

global_connect
estimate_parasitics -placement
set gap [outlet_gap]
utl::info FLW 1013 [format "scan outlets %.1f ps early at SS and %.1f at FF" [dict get $gap slow] [dict get $gap fast]]
set count 2
for {set round 0} {$round < 8 && $count > 0} {incr round} {
  set before [expr {([dict get $gap slow] + [dict get $gap fast]) / 2}]
  delay_outlets $count
  set gap   [outlet_gap]
  set after [expr {([dict get $gap slow] + [dict get $gap fast]) / 2}]
  set step  [expr {max(1.0, ($before - $after) / $count)}]
  set count [expr {round($after / $step)}]
  if {$::outlet_delay_count + $count > 30} {
    utl::error FLW 1014 [format "%d outlet delay cells of %.1f ps needed" [expr {$::outlet_delay_count + $count}] $step]
  }
}
utl::info FLW 1011 [format "%d scan outlet delay cells, outlets %.1f ps early at SS and %.1f at FF" \
  $::outlet_delay_count [dict get $gap slow] [dict get $gap fast]]
