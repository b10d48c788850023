# ============================================================================
# post_cts.tcl: leaf clocks, slice trunk, setup and hold repair
# ============================================================================

# Each table clock pin and lockup latch joins the leaf net of the nearest
# flop of its clock
set block [ord::get_db_block]

# Whether a tree buffer's net descends from the named net
proc on_tree_of {net root_name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach entry $::top_leaf_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net  NULL
  set best_span 0
  foreach inst [$block getInsts] {
    # Flip-flops only: clock gates and lockup latches hang on the macro tree
    set master [$inst getMaster]
    if {![regexp {^(SDFH|DFFH)} [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net ne "NULL" && $span >= $best_span} continue
    if {[on_tree_of $net $root_name]} {
      set best_net  $net
      set best_span $span
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 992 "no clock leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # A table macro takes a leaf buffer of its own beside its pin, driven from
  # the same net as the nearest leaf's buffer. On that leaf, the macro's two
  # clock pins slowed the edge to 85 ps at the leaf's far flops (run R38).
  set macro [$iterm getInst]
  if {[[$macro getMaster] isBlock]} {
    set leaf_driver NULL
    foreach leaf_iterm [$best_net getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set leaf_driver [$leaf_iterm getInst]
      }
    }
    set leaf_input [[$leaf_driver findITerm A] getNet]
    set name "[$macro getName]_clock"
    set own_net [$block findNet ${name}_leaf]
    if {$own_net eq "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] [string map {/ _} $name]_buffer]
      $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y) - int($pin_y) % 270}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $leaf_input
      set own_net [odb::dbNet_create $block ${name}_leaf]
      $own_net setSigType CLOCK
      [$buffer findITerm Y] connect $own_net
    }
    set best_net $own_net
  }
  $iterm connect $best_net
  utl::info FLW 993 [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best_net getName] [expr {$best_span / double([$block getDefUnits])}]]
}

# Clock gates' registers delayed to the ungated registers' mean, slices on a
# trunk of their own, balanced against the top's registers, reg_clk's tree
# behind delay cells to clk's arrival, and the scan outlets on a branch of
# the trunk
set ::clock_tree_built 1
source [file join [file dirname [info script]] gate_balance.tcl]
source [file join [file dirname [info script]] slice_trunk.tcl]
source $::env(TREE_SDC_FILE)
source [file join [file dirname [info script]] register_clock_delay.tcl]
source [file join [file dirname [info script]] outlet_clock.tcl]

# Each chain's top part in the order of the clock leaves, now that they are
# known (scan_reorder.tcl)
source [file join [file dirname [info script]] scan_reorder.tcl]

# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# Setup first, on the built tree, as the placement stages do (about 2 to 3
# minutes for the worst fifth of the failing endpoints, run R36).
if {[catch {repair_timing_helper -setup} message]} {
  utl::warn FLW 979 "setup repair stopped: $message"
}

# Hold. Scan inputs, 3,300 to 5,200 of them short after the tree, take a
# buffer each round (scan_hold.tcl). The stock repair mended about one
# endpoint an iteration and stopped the stage at its buffer cap (RSZ-0060,
# run R34), so it gets only the rest: port inputs, slice and table pins, and
# the few register paths, under a cap in percent of the instances.
source [file join [file dirname [info script]] scan_hold.tcl]
scan_hold_buffers $::env(HOLD_SLACK_MARGIN) $::env(TOP_SCAN_PORT_HOLD_MARGIN) 6 BUFx2_ASAP7_75t_R
if {$::env(TOP_HOLD_BUFFER_PERCENT) > 0} {
  if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
    utl::warn FLW 980 "hold repair stopped: $message"
  }
}

# Shift mode times reg_clk and clk together, where the register port's
# reg_clk flops feed clk flops and back. With reg_clk's tree delayed to clk's
# arrival, the derates and the rest of the gap leave a few of them short,
# which the functional constraints cannot show. Their exceptions between the
# two clocks are lifted first, since sourcing the constraints again adds to
# those already read.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set ::SIGNOFF_MODE shift
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement
if {[catch {repair_timing_helper -hold -max_buffer_percent 2} message]} {
  utl::warn FLW 969 "shift mode hold repair stopped: $message"
}
unset ::SIGNOFF_MODE
source $::env(TREE_SDC_FILE)

# Slew once more, since timing repair sized up many loads. The request
# table's decode selects reached 0.36 ns at their far pins once routed, with
# up to 119 loads on one buffer (run R38).
estimate_parasitics -placement
repair_design_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_offset.tcl]
