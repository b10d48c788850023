# ============================================================================
# scan_reorder.tcl: each chain's top part ordered again by clock leaf
# ============================================================================

# The chains are stitched after global placement in a snake by location
# (scan_stitch.tcl), before the tree exists. Flops side by side then often
# sit on different gates' subtrees: the combiner's twelve slots hold bit i
# of each slot in one spot, so a snake steps from slot to slot. On run R80's
# tree such a step, at FF with the derates, saw its capture clock about 60 ps
# after its launch clock past their common leaf of the gates' tree (31 ps of
# nominal skew and the derates on four levels each), and 11,776 scan inputs
# missed hold after the tree, which took 16,243 buffers. Once the tree is
# built, each chain's run of core flops is ordered again: the flops on one
# leaf net follow each other in their snake order, and the leaves follow
# the snake in the order of their first flop. The chain's first flop, its
# ends and its length stay as they are.

# The cell that drives a pin, through repeaters: {inst} or {} for a port
proc scan_reorder_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [list $driver]
    }
    set iterm [$driver findITerm A]
  }
  return {}
}

proc scan_reorder_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Flops from the chain's start to the terminating pin, first to last
proc scan_reorder_segment {terminal} {
  set order {}
  set iterm $terminal
  while {1} {
    set source [scan_reorder_source $iterm]
    if {[llength $source] == 0 || ![scan_reorder_is_flop [lindex $source 0]]} break
    set flop [lindex $source 0]
    if {[lsearch -exact $order $flop] >= 0} {
      utl::error FLW 1266 "scan chain loop at [$flop getName]"
    }
    set order [linsert $order 0 $flop]
    set iterm [$flop findITerm SI]
  }
  return $order
}

proc scan_reorder_chains {} {
  set block [ord::get_db_block]
  set ::scan_reorder_left {}
  set chains 0
  set flops  0
  set before 0
  set after  0
  foreach latch [$block getInsts] {
    if {![regexp {^scan_(core_)?lockup(\d+)$} [$latch getName] -> core chain]} continue
    # The core part ends at the core lockup latch, or at the slice's lockup
    # latch where the chain has no register port flops
    if {$core eq "" && [$block findInst scan_core_lockup$chain] ne "NULL"} continue
    set terminal [$latch findITerm D]
    set order [scan_reorder_segment $terminal]
    if {[llength $order] < 2} continue

    # Leaves in the order of their first flop, flops in their order
    set leaves {}
    set members [dict create]
    foreach flop $order {
      set net [[$flop findITerm CLK] getNet]
      set leaf [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {![dict exists $members $leaf]} {
        lappend leaves $leaf
      }
      dict lappend members $leaf $flop
    }
    set new_order {}
    foreach leaf $leaves {
      lappend new_order {*}[dict get $members $leaf]
    }
    set new_order [last_not_first_stage $new_order]
    if {[llength $new_order] != [llength $order] || [lindex $new_order 0] ne [lindex $order 0]} {
      utl::error FLW 1267 "scan chain $chain reordered to [llength $new_order] flops from [llength $order]"
    }

    # Changes of leaf along the chain, before and after
    foreach list [list $order $new_order] var {before after} {
      set previous ""
      foreach flop $list {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr $var
        }
        set previous $leaf
      }
    }

    # Stitch again from the first flop's input net
    set previous [[[lindex $order 0] findITerm SI] getNet]
    set link 0
    foreach flop $new_order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne $previous} {
        lappend ::scan_reorder_left [[$si getNet] getName]
        $si disconnect
        $si connect $previous
      }
      set previous [output_net $flop QN scan_chain${chain}_leaf$link]
      incr link
    }
    if {[$terminal getNet] ne $previous} {
      lappend ::scan_reorder_left [[$terminal getNet] getName]
      $terminal disconnect
      $terminal connect $previous
    }
    incr chains
    incr flops [llength $order]
  }
  # Repeaters that drove only a scan input before and now drive nothing
  set removed 0
  foreach name [lsort -unique $::scan_reorder_left] {
    incr removed [remove_idle_repeaters [$block findNet $name] {.}]
  }
  utl::info FLW 1268 [format "scan chains: %d top parts with %d flops ordered by clock leaf; leaf changes along them %d before, %d after; %d repeaters left without load removed" \
    $chains $flops $before $after $removed]
}

source [file join [file dirname [info script]] .. common scan_chain.tcl]
source [file join [file dirname [info script]] clock_delay.tcl]
scan_reorder_chains
