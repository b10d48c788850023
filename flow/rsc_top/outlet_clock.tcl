# ============================================================================
# outlet_clock.tcl: scan outlet registers clocked from the slice trunk
# ============================================================================

# The scan outlet registers stand at the east edge, 300 um from the top's
# other registers. As sinks of the top's tree they stretched it to the east
# edge and put 250 to 320 ps of wire into its upper levels (run R38b). They
# take instead a branch of their own from the trunk's east buffer: a tap
# beside it, delay cells, and a driver among the registers.
#
# Delay cells go in or come out until the outlets' mean arrival equals that
# of the top's other port registers, the reference of sign-off's port skew.
# Balanced against all of the top's registers instead, they came 75 ps
# before the port registers and missed output hold at FF by 28.6 ps (run
# R38). The tree stage builds the branch and balances it on placement
# parasitics; the global route stage sources this file again and balances
# it on the global routes.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_delay.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set ::outlet_delay_cell HB4xp67_ASAP7_75t_SL
if {![info exists ::outlet_parasitics]} {
  set ::outlet_parasitics -placement
}

# Clock pins of the registers that an input port loads or that drive an
# output port, test controls and the outlets aside
proc port_register_clocks {} {
  set controls {scan_en test_mode rst_n reg_rst_n}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $controls} {
      lappend inputs $port
    }
  }
  set instances {}
  foreach pin [concat [sta::get_fanout -from $inputs -endpoints_only -flat] \
                      [sta::get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[catch {$pin instance} inst] || $inst eq "NULL" || $inst eq ""} continue
    set name [get_full_name $inst]
    if {[string match scan_outlet* $name]} continue
    set cell [get_property $inst ref_name]
    if {![regexp {^(SDFH|DFFH)} $cell]} continue
    dict set instances $name 1
  }
  return [lmap name [dict keys $instances] { sta::find_pin $name/CLK }]
}

# Mean arrival of clk at a list of clock pins, in ps, by corner. Registers
# of reg_clk are left out.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sums  {}
  set count 0
  foreach pin $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising clk]} continue
    incr count
    dict for {corner seconds} [dict get $rising clk] {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + [sta::time_sta_ui $seconds]}]
    }
  }
  if {$count == 0} {
    utl::error FLW 1015 "no register of clk among [llength $pins] clock pins"
  }
  return [dict map {corner sum} $sums { expr {$sum / $count} }]
}

# Port registers' mean arrival less the outlets', in ps, by corner
proc outlet_gap {} {
  set outlets [lmap iterm $::top_outlet_clocks { sta::find_pin "[[$iterm getInst] getName]/CLK" }]
  set ports   [mean_arrival $::outlet_reference]
  set own     [mean_arrival $outlets]
  return [dict map {corner mean} $ports { expr {$mean - [dict get $own $corner]} }]
}

# Delay cells at the driver's input, added behind those already there, or
# for a negative count taken out from the driver's side
proc delay_outlets {count} {
  set block  [ord::get_db_block]
  set driver [$block findInst outlet_clock_driver]
  set box    [$driver getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set input [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    set output [clock_cell $::outlet_delay_cell "outlet_clock_delay[incr ::outlet_delay_count]" \
      [$box xMin] [$box yMin] $input]
    [$driver findITerm A] connect $output
  }
  for {set index 0} {$index > $count} {incr index -1} {
    set net  [[$driver findITerm A] getNet]
    set cell NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq "NULL" || [[$cell getMaster] getName] ne $::outlet_delay_cell} break
    set input [[$cell findITerm A] getNet]
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    [$driver findITerm A] connect $input
    incr ::outlet_delay_count -1
  }
  global_connect
  estimate_parasitics $::outlet_parasitics
}

# Branch, once. A later stage finds the outlets and the delay cells by name.
if {[$block findInst outlet_clock_driver] ne "NULL"} {
  set ::top_outlet_clocks {}
  set ::outlet_delay_count 0
  foreach inst [$block getInsts] {
    if {[string match scan_outlet* [$inst getName]]} {
      lappend ::top_outlet_clocks [$inst findITerm CLK]
    } elseif {[string match outlet_clock_delay* [$inst getName]]} {
      incr ::outlet_delay_count
    }
  }
} else {
  set ::outlet_delay_count 0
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

  set tap  [clock_cell BUFx4_ASAP7_75t_R outlet_clock_tap $branch_x $branch_y $branch]
  set leaf [clock_cell BUFx12_ASAP7_75t_R outlet_clock_driver $centre_x $centre_y $tap outlet_clock_leaf]
  foreach iterm $::top_outlet_clocks {
    $iterm connect $leaf
  }
}

# Balance
global_connect
estimate_parasitics $::outlet_parasitics
set ::outlet_reference [port_register_clocks]
set gap [outlet_gap]
utl::info FLW 1013 [format "scan outlets %.1f ps early at SS and %.1f at FF against %d port registers" \
  [dict get $gap slow] [dict get $gap fast] [llength $::outlet_reference]]
# About 36 ps a delay cell, 45 at SS and 27 at FF (run R38)
set count [expr {round(([dict get $gap slow] + [dict get $gap fast]) / 2 / 36.0)}]
for {set round 0} {$round < 8 && $count != 0} {incr round} {
  set before [expr {([dict get $gap slow] + [dict get $gap fast]) / 2}]
  delay_outlets $count
  set gap   [outlet_gap]
  set after [expr {([dict get $gap slow] + [dict get $gap fast]) / 2}]
  set step  [expr {max(1.0, abs($before - $after) / abs($count))}]
  set count [expr {round($after / $step)}]
  if {$::outlet_delay_count + $count > 30} {
    utl::error FLW 1014 [format "%d outlet delay cells of %.1f ps needed" [expr {$::outlet_delay_count + $count}] $step]
  }
}
utl::info FLW 1011 [format "%d scan outlet delay cells, outlets %.1f ps early at SS and %.1f at FF" \
  $::outlet_delay_count [dict get $gap slow] [dict get $gap fast]]
