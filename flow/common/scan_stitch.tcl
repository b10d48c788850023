# ============================================================================
# scan_stitch.tcl: scan chains by location, each with a lockup latch
# ============================================================================

# The flow sources this file inside a procedure, and the procedures below
# share these variables as globals.
global block db dbu

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] scan_chain.tcl]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A port buffer between a port and the rest of its net
proc buffer_port {bterm name x y} {
  global block db
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ============================================================================
# Chains
# ============================================================================

# Chain ends, lowest first
set ends {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set pin_box [$bterm getBBox]
  lappend ends [list $chain [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}
set ends [lsort -integer -index 1 $ends]
set chains [llength $ends]

# Scan flops, lowest first
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "only $count scan flops for $chains chains"
}

# Each chain takes an equal band of flops by height, and runs west to east
# through it in upright strips, alternately up and down.
set core       [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set clock_net  [[$block findBTerm clk] getNet]
set wire_total 0

set position 0
foreach end $ends {
  lassign $end chain pin_y
  set first [expr {$position * $count / $chains}]
  set last  [expr {($position + 1) * $count / $chains - 1}]
  set order [last_not_first_stage [snake [lrange $flops $first $last] $core_width]]

  # Stitch
  set previous [stitch $order [port_net scan_in\[$chain\]] $chain link]

  # Wire between flops
  set previous_place ""
  foreach inst $order {
    set place [centre $inst]
    if {$previous_place ne ""} {
      set wire_total [expr {$wire_total + abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
    }
    set previous_place $place
  }

  # Lockup latch on the root clock, open while the clock is low, next to the
  # chain's output pin
  set row_y [expr {$pin_y - $pin_y % 270}]
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup$chain]
  [$latch findITerm D]   connect $previous
  [$latch findITerm CLK] connect $clock_net
  set latch_output [odb::dbNet_create $block scan_chain${chain}_out]
  [$latch findITerm Q] connect $latch_output
  $latch setLocation [expr {[$core xMax] - 3 * $dbu}] $row_y
  $latch setPlacementStatus PLACED

  # The output port now takes the latch in place of its tie, through the
  # port buffer where there is one
  set out_port [$block findBTerm scan_out\[$chain\]]
  set out_net  [$out_port getNet]
  set buffered 0
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer_input [[$iterm getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $latch_output
        set buffered 1
      }
    }
  }
  if {!$buffered} {
    if {$out_net ne "NULL"} {
      $out_port disconnect
    }
    $out_port connect $latch_output
    buffer_port $out_port scan_out_buffer$chain [expr {[$core xMax] - $dbu}] $row_y
  }

  # Input port buffer
  buffer_port [$block findBTerm scan_in\[$chain\]] scan_in_buffer$chain [expr {[$core xMin] + $dbu / 2}] $row_y

  utl::info FLW 932 "scan chain $chain: [llength $order] flops"
  incr position
}

remove_idle_ties

utl::info FLW 933 "stitched $count scan flops into $chains chains, [format %.0f [expr {$wire_total / double($dbu)}]] um between flops"
