# ============================================================================
# outlet_clock.tcl: scan outlet registers clocked from the slice trunk
# ============================================================================

# The scan outlet registers stand at the east edge, 300 um from the top's
# other registers. As sinks of the top's tree they stretched it to the east
# edge and put 250 to 320 ps of wire into its upper levels (run R38b). They
# take instead a branch of their own from the trunk's east buffer: a tap
# beside it, delay cells, and a driver among the registers.
#
# Delay cells go in or come out until the outlets' mean arrival equals the
# mean arrival of all of clk's registers, macros aside, which is what
# sign-off's port skew measures each port register against (its clocks
# check, and ::clock_arrival::measure, which the constraints' port budgets
# use too). Runs R55 to R61 balanced them against the port registers' mean
# instead, on the global routes: R61 read 10.5 ps late at SS there, and
# 110 ps early at sign-off once routed. Estimates read the long trunk and
# branch wires slow: on R61's routed database the outlet tap's input came
# 65 ps earlier at SS than on its global routes. The tree stage builds the
# branch and balances it on placement parasitics, the global route stage on
# the global routes, and the closure ECO (eco_closure.tcl) balances it once
# more on the routed database's extracted parasitics (::outlet_parasitics
# set to extracted, which keeps them).
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_delay.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set ::outlet_delay_cell HB4xp67_ASAP7_75t_SL
if {![info exists ::outlet_parasitics]} {
  set ::outlet_parasitics -placement
}

# Timing after a change: estimates again, or the extracted parasitics kept,
# where the new short nets of the delay cells stacked at the driver are
# timed without wire
proc outlet_parasitics_update {} {
  if {$::outlet_parasitics ne "extracted"} {
    estimate_parasitics $::outlet_parasitics
  }
}

# Mean arrival of clk at a list of clock pins, in ps, by corner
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

# The mean arrival of clk's registers less the outlets', in ps, by corner
proc outlet_gap {} {
  set outlets [lmap iterm $::top_outlet_clocks { sta::find_pin "[[$iterm getInst] getName]/CLK" }]
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    utl::error FLW 1016 "clk is not propagated, so it has no mean arrival"
  }
  set ::outlet_reference_count [dict size $pins]
  set own [mean_arrival $outlets]
  return [dict map {corner seconds} $means { expr {[sta::time_sta_ui $seconds] - [dict get $own $corner]} }]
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
  outlet_parasitics_update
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
outlet_parasitics_update
set gap [outlet_gap]
utl::info FLW 1013 [format "scan outlets %.1f ps early at SS and %.1f at FF against the mean of %d registers" \
  [dict get $gap slow] [dict get $gap fast] $::outlet_reference_count]
# About 36 ps a delay cell, 45 at SS and 27 at FF (run R38)
set count [expr {round(([dict get $gap slow] + [dict get $gap fast]) / 2 / 36.0)}]
for {set round 0} {$round < 8 && $count != 0} {incr round} {
  set gap_before [expr {([dict get $gap slow] + [dict get $gap fast]) / 2}]
  delay_outlets $count
  set gap   [outlet_gap]
  set gap_after  [expr {([dict get $gap slow] + [dict get $gap fast]) / 2}]
  set step  [expr {max(1.0, abs($gap_before - $gap_after) / abs($count))}]
  set count [expr {round($gap_after / $step)}]
  if {$::outlet_delay_count + $count > 30} {
    utl::error FLW 1014 [format "%d outlet delay cells of %.1f ps needed" [expr {$::outlet_delay_count + $count}] $step]
  }
}
utl::info FLW 1011 [format "%d scan outlet delay cells, outlets %.1f ps early at SS and %.1f at FF" \
  $::outlet_delay_count [dict get $gap slow] [dict get $gap fast]]
