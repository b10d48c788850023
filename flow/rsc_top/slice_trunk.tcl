# ============================================================================
# slice_trunk.tcl: clock trunk to the slices, top tree delayed to match
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] clock_delay.tcl]

set geometry [top_geometry]
dict with geometry {}
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set ::top_hooks_dir  [file dirname [info script]]
set ::top_trunk_cell BUFx24_ASAP7_75t_R

# The delay buffers are SLVT, whose delay scales from SS to FF by about
# 0.66, as the slice's own tree does, where RVT scales by 0.56
set ::top_delay_cell BUFx24_ASAP7_75t_SL
set trunk_segment    70.0

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Trunk buffer at a place in um
proc clock_buffer {name x y input} {
  return [clock_cell $::top_trunk_cell $name [to_dbu $x] [to_dbu $y] $input]
}

# ============================================================================
# Trunk
# ============================================================================

# From the clock pin along the north channel to a centre between slices 1
# and 2, then an H of two branches, each ending midway between two slice
# clock pins, so every slice pin is reached through the same stages.
set root [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set pin_x {}
foreach iterm $::top_slice_clocks {
  lassign [$iterm getAvgXY] found x y
  lappend pin_x [expr {$x / double($dbu)}]
}
set trunk_y    [expr {$slice_y + $slice_height + $north_channel / 2}]
set west_mid   [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set east_mid   [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
set centre     [expr {($west_mid + $east_mid) / 2}]

set spine_start 1.0
set stages  [expr {int(ceil(($centre - $spine_start) / $trunk_segment))}]
set step    [expr {($centre - $spine_start) / $stages}]
set net     $root
for {set stage 0} {$stage <= $stages} {incr stage} {
  set net [clock_buffer slice_clock_spine$stage [expr {$spine_start + $stage * $step}] \
    [expr {$stage == 0 ? $port_y : $trunk_y}] $net]
}
set ::top_trunk_head [[$block findInst slice_clock_spine0] findITerm A]

foreach side {west east} mid [list $west_mid $east_mid] pins [list [lrange $::top_slice_clocks 0 1] [lrange $::top_slice_clocks 2 3]] {
  set branch [clock_buffer slice_clock_${side} $mid $trunk_y $net]
  foreach iterm $pins {
    $iterm connect $branch
  }
}
global_connect
utl::info FLW 985 [format "slice clock trunk: %d spine stages of %.1f um, branches at %.1f and %.1f um" \
  [expr {$stages + 1}] $step $west_mid $east_mid]

# ============================================================================
# Balance
# ============================================================================

# The slices' own tree scales less from SS to FF than the top's buffers, so
# the slices come out later at FF than at SS. Whichever side is early gets
# delay buffers at its root, the top's tree behind the clock pin or the
# trunk, until the offsets at SS and FF are equal and opposite. The first
# buffer also takes the tree's load off the clock pin, which speeds the
# trunk up, so the step of a buffer is measured again after each round.
proc mean_offset {corner} {
  set values [dict values [dict get $::top_slice_offsets $corner]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc delay_root {side count} {
  set block [ord::get_db_block]
  set root  [[$block findBTerm clk] getNet]
  set box   [[$block findBTerm clk] getBBox]
  set x     [expr {[$box xMax] / double([$block getDefUnits]) + 2.0}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
  for {set index 0} {$index < $count} {incr index} {
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} continue
      set on_trunk [expr {$iterm eq $::top_trunk_head}]
      if {($side eq "top") != $on_trunk} {
        lappend loads $iterm
      }
    }
    set inst [root_delay_cell $::top_delay_cell "${side}_clock_delay[incr ::top_delay_count]" \
      [to_dbu $x] [to_dbu $y] $root $loads]
    if {$side eq "trunk"} {
      set ::top_trunk_head [$inst findITerm A]
    }
  }
  global_connect
  estimate_parasitics -placement
  source [file join $::top_hooks_dir clock_offset.tcl]
}

set ::top_delay_count 0
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_offset.tcl]
set slow [mean_offset slow]
set fast [mean_offset fast]
set side [expr {$slow + $fast > 0 ? "top" : "trunk"}]
utl::info FLW 986 [format "slice offsets %+.1f ps at SS and %+.1f at FF before balance" $slow $fast]

set count 1
set step  0.0
for {set round 0} {$round < 6 && $count > 0} {incr round} {
  set before [expr {$slow + $fast}]
  delay_root $side $count
  set slow [mean_offset slow]
  set fast [mean_offset fast]
  set step [expr {abs($before - $slow - $fast) / $count}]
  set count [expr {$side eq "top" ? round(($slow + $fast) / max($step, 1.0)) : round(-($slow + $fast) / max($step, 1.0))}]
  if {$::top_delay_count + $count > 60} {
    utl::error FLW 987 [format "%d delay buffers of %.1f ps needed" [expr {$::top_delay_count + $count}] $step]
  }
}
utl::info FLW 988 [format "%d delay buffers ahead of the %s, slice offsets %+.1f ps at SS and %+.1f at FF" \
  $::top_delay_count $side [mean_offset slow] [mean_offset fast]]
