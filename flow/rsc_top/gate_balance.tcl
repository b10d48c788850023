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
# The target is the later of the ungated registers' mean and the mean of
# all gated registers. Delay cells ahead of the ungated tree's root, and
# between each early gate's clock pin and its tree net, bring each group's
# mean to the target. Gates whose registers come later keep their tree. This runs before the slice trunk is balanced, which
# measures the slices' offsets against the mean that results.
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

set block [ord::get_db_block]
lassign [gate_balance_means] means counts
set gated_sum   0.0
set gated_count 0
dict for {key count} $counts {
  if {$key eq ""} continue
  set gated_sum [expr {$gated_sum + $count * [gate_balance_level $means $key]}]
  incr gated_count $count
}
set ::gate_balance_target [gate_balance_level $means ""]
if {$gated_count > 0} {
  set ::gate_balance_target [expr {max($::gate_balance_target, $gated_sum / $gated_count)}]
}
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
  if {$::gate_delay_count > 2000} {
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
