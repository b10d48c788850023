# ============================================================================
# gate_balance.tcl: each clock gate's registers delayed to the register tree
# ============================================================================

# The tree builder hangs the clock gates on a tree of their own and builds
# each gate's subtree apart. Its own latency balance between the two trees
# works at the fast corner with RVT delay buffers, which scale from SS to FF
# by 0.55 against the gates' 0.70: on R79's first tree it put 12 of them
# (396 ps at SS) ahead of the ungated registers, which then came 80 to 100
# ps after the gated ones at SS and level with them at FF. Those buffers
# (delaybuf_*) come out here, and the trees are balanced on the mean of both
# corners with SLVT cells. On run R78's tree the splitter's head
# page registers, behind 8 gates, came at 794 ps at SS against 840 ps for the
# ungated registers and 833 ps for the mean, its port registers at 767 ps and
# its command registers at 770 ps. The credit pool's flags, on the ungated
# tree, feed the head registers through the cut and the handover select, and
# 1,154 endpoints missed setup after the tree's repair, by up to 60.8 ps.
# The target is the latest group's mean. On R79's second tree the target
# was the mean of all gated registers, and the twelve combiner slots' 6,156
# registers, on gates with three levels below them, stayed 25 to 32 ps after
# it while most link gates sat on it. Delay cells ahead of the ungated
# tree's root, and between each early gate's clock pin and its tree net,
# bring each group's mean to the target. This runs before the slice trunk is
# balanced, which measures the slices' offsets against the mean that
# results.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_delay.tcl]

# A small SLVT buffer, whose delay scales from SS to FF about as the tree's
# insertion does. The delay cell of the other clock balances (HB4xp67, in
# register_clock_delay.tcl) took 40 ps a step at a gate's pin, more than
# the gaps of most gates.
set ::gate_delay_cell BUFx2_ASAP7_75t_SL
set ::gate_delay_count 0
# A gate is left alone within this many ps of the ungated mean
set ::gate_balance_tolerance 6.0

proc gate_balance_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc gate_balance_is_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# The clock gate whose subtree holds a register clock pin, or "" for the
# ungated tree, traced up through the tree's buffers and inverters
proc gate_balance_gate_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[gate_balance_is_gate $driver]} {
      return $driver
    }
    if {![gate_balance_is_repeater $driver]} {
      return ""
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# {gate name {corner mean ps}} of every gate's registers, and the ungated
# registers' means under the name "", by corner
proc gate_balance_means {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $pins]} {
    utl::error FLW 1254 "clk has no propagated arrival at its registers"
  }
  set block [ord::get_db_block]
  set sums   [dict create]
  set counts [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set gate [gate_balance_gate_of $iterm]
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    dict incr counts $key
    dict for {corner seconds} $corners {
      set sum [expr {[dict exists $sums $key $corner] ? [dict get $sums $key $corner] : 0.0}]
      dict set sums $key $corner [expr {$sum + [sta::time_sta_ui $seconds]}]
    }
  }
  if {![dict exists $counts ""]} {
    utl::error FLW 1255 "no register of clk on the ungated tree"
  }
  set result [dict create]
  dict for {key corners} $sums {
    dict for {corner sum} $corners {
      dict set result $key $corner [expr {$sum / [dict get $counts $key]}]
    }
  }
  return [list $result $counts]
}

# Mean over the corners of a group's mean arrival
proc gate_balance_level {means key} {
  set total 0.0
  set count 0
  dict for {corner mean} [dict get $means $key] {
    set total [expr {$total + $mean}]
    incr count
  }
  return [expr {$total / $count}]
}

proc gate_balance_gap {means key} {
  return [expr {$::gate_balance_target - [gate_balance_level $means $key]}]
}

# The ungated tree's root buffer, which drives the tree builder's register
# net. Traced up from a register, the chain reaches the clock port through
# the wire buffers that both trees share.
proc gate_balance_ungated_root {} {
  set net [[ord::get_db_block] findNet clk_regs]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  utl::error FLW 1259 "no root buffer of the ungated register tree (net clk_regs) found"
}

# One more delay cell between a gate's clock pin, or the ungated tree's root
# buffer's input, and its net, placed at the cell, which the detailed
# placement of the tree's hook legalises
proc gate_balance_delay {key} {
  set block [ord::get_db_block]
  if {$key eq ""} {
    set inst [gate_balance_ungated_root]
    set pin  [$inst findITerm A]
  } else {
    set inst [$block findInst $key]
    set pin  [$inst findITerm CLK]
  }
  set box [$inst getBBox]
  root_delay_cell $::gate_delay_cell "gate_clock_delay[incr ::gate_delay_count]" \
    [$box xMin] [$box yMin] [$pin getNet] [list $pin]
}

# The tree builder's delay buffers out, each output net's loads back on its
# input net
set block   [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]] && ![string match */delaybuf_* [$inst getName]]} continue
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  incr removed
}
utl::info FLW 1260 "$removed delay buffers of the tree builder removed"


# Clock gates hung on a far leaf. On R79's second tree the tree builder put
# the gate of one combiner slot, at (96.2, 172.0) um, on a leaf in the south
# channel at (198.0, 9.7) um beside three link gates; the wire repair put two
# buffers on the 190 um between, and the slot's 513 registers came 164 ps
# after the other slots' at SS. A gate whose tree buffer lies farther than
# the reach below moves to the nearest leaf that drives other gates, and
# the wire buffers left without a load come out.
set ::gate_leaf_reach 40.0

proc gate_balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The wire repair's buffers on a clock net (wireN, max_lengthN)
proc gate_balance_is_wire_buffer {inst} {
  return [regexp {(^|/)(wire|max_length)\d+$} [$inst getName]]
}

proc gate_balance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gate_balance_retap {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set reach [expr {$::gate_leaf_reach * $dbu}]

  # Leaves of the gates' tree: tree builder buffers that drive a gate
  set leaves {}
  set gates  {}
  foreach inst [$block getInsts] {
    if {![gate_balance_is_gate $inst]} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} continue
    lappend gates $inst
    set driver [gate_balance_driver [$clock getNet]]
    if {$driver ne "NULL" && [string match clkbuf_* [$driver getName]]} {
      dict set leaves [[$clock getNet] getName] [gate_balance_centre $driver]
    }
  }

  set moved 0
  set removed 0
  set farthest 0.0
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set net   [$clock getNet]
    set driver [gate_balance_driver $net]
    for {set depth 0} {$depth < 8 && $driver ne "NULL" && [gate_balance_is_wire_buffer $driver]} {incr depth} {
      set driver [gate_balance_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL"} continue
    lassign [gate_balance_centre $gate]   gate_x gate_y
    lassign [gate_balance_centre $driver] x y
    set span [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$span <= $reach} continue

    set best_net  ""
    set best_span 0
    dict for {leaf centre} $leaves {
      if {$leaf eq [$net getName]} continue
      lassign $centre x y
      set leaf_span [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best_net eq "" || $leaf_span < $best_span} {
        set best_net  $leaf
        set best_span $leaf_span
      }
    }
    if {$best_net eq "" || $best_span >= $span} continue
    $clock disconnect
    $clock connect [$block findNet $best_net]
    incr moved
    set farthest [expr {max($farthest, $span / double($dbu))}]
    utl::info FLW 1262 [format "%s moved from a tree buffer %.1f um away to %s, %.1f um away" \
      [$gate getName] [expr {$span / double($dbu)}] $best_net [expr {$best_span / double($dbu)}]]

    # Wire buffers that now drive nothing
    incr removed [remove_idle_repeaters $net {(^|/)(wire|max_length)\d+$}]
  }
  utl::info FLW 1261 [format "%d clock gates moved to a nearer leaf (the farthest was %.1f um from its tree buffer), %d wire buffers removed" \
    $moved $farthest $removed]
}
gate_balance_retap

set block [ord::get_db_block]
lassign [gate_balance_means] means counts
set gated_sum   0.0
set gated_count 0
dict for {key count} $counts {
  if {$key eq ""} continue
  set gated_sum [expr {$gated_sum + $count * [gate_balance_level $means $key]}]
  incr gated_count $count
}
# The target is the latest group's level, since cells only delay a group
set ::gate_balance_target [gate_balance_level $means ""]
set latest "the ungated registers"
dict for {key count} $counts {
  if {$key eq ""} continue
  set level [gate_balance_level $means $key]
  if {$level > $::gate_balance_target} {
    set ::gate_balance_target $level
    set latest $key
  }
}
utl::info FLW 1263 [format "target %.1f ps set by %s; gated registers' mean %.1f ps" \
  $::gate_balance_target $latest [expr {$gated_count > 0 ? $gated_sum / $gated_count : 0.0}]]
utl::info FLW 1256 [format "%d clock gates; %d ungated registers at %.1f ps at SS and %.1f at FF; target %.1f ps, the mean of both corners" \
  [expr {[dict size $counts] - 1}] [dict get $counts ""] [dict get $means "" slow] [dict get $means "" fast] \
  $::gate_balance_target]

# Every early group takes one cell, its step is measured, and the later
# rounds close the gap at that group's own step
set steps  [dict create]
set wanted [dict create]
set before [dict create]
dict for {key count} $counts {
  set gap [gate_balance_gap $means $key]
  if {$gap > $::gate_balance_tolerance} {
    dict set wanted $key 1
    dict set before $key $gap
  }
}
for {set round 0} {$round < 10 && [dict size $wanted] > 0} {incr round} {
  dict for {key count} $wanted {
    for {set index 0} {$index < $count} {incr index} {
      gate_balance_delay $key
    }
  }
  if {$::gate_delay_count > 4000} {
    utl::error FLW 1257 "$::gate_delay_count gate delay cells needed"
  }
  lassign [gate_balance_means] means counts
  set next [dict create]
  dict for {key count} $wanted {
    set gap [gate_balance_gap $means $key]
    if {![dict exists $steps $key]} {
      dict set steps $key [expr {max(1.0, ([dict get $before $key] - $gap) / $count)}]
    }
    # Seven tenths of the cells the step asks for, since a first cell that
    # takes the load off a net measures short, and no cell comes out again
    set more [expr {max(1, int(0.7 * $gap / [dict get $steps $key]))}]
    if {$gap > $::gate_balance_tolerance / 2.0} {
      dict set next $key $more
    }
  }
  set wanted $next
}

set early 0
set late  0
set worst_early 0.0
set worst_late  0.0
dict for {key count} $counts {
  set gap [gate_balance_gap $means $key]
  if {$gap > $::gate_balance_tolerance} {
    incr early
  } elseif {$gap < -$::gate_balance_tolerance} {
    incr late
  }
  set worst_early [expr {max($worst_early, $gap)}]
  set worst_late  [expr {max($worst_late, -$gap)}]
}
utl::info FLW 1258 [format "%d gate delay cells; ungated registers at %.1f ps at SS and %.1f at FF; beyond %.0f ps of the target, %d groups early (earliest by %.1f ps) and %d late (latest by %.1f ps)" \
  $::gate_delay_count [dict get $means "" slow] [dict get $means "" fast] $::gate_balance_tolerance \
  $early $worst_early $late $worst_late]
