# ============================================================================
# scan_stitch.tcl: top chains into slice 0, slice 3 to scan_out
# ============================================================================

# Chain k runs from scan_in[k] through a band of the top's flops, a lockup
# latch and then scan_in[k] of slices 0 to 3, which the netlist already
# chains. Slice 3's scan_out[k] then passes a register to the die pin
# scan_out[k].

# The flow sources this file inside a procedure, and the procedures below
# share these variables as globals.
global block db dbu

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] .. common scan_chain.tcl]

proc new_inst {master_name name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net's driver as {port BTERM} or {pin ITERM}, or an empty list
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc row_below {y} {
  return [expr {$y - $y % 270}]
}

# ============================================================================
# Flops by clock domain
# ============================================================================

# Flops of reg_clk end each chain's part in the top, behind a lockup latch,
# because in shift mode both trees are driven from one tester clock but are
# not balanced against each other. They do not lead the chain: scan_in is
# timed against clk, and would cross into reg_clk at the pin.
set register_domain {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set register_domain [[sta::sta_to_db_inst $cell] getName] 1
}

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $register_domain [$inst getName]]} {
    lappend register_flops [list $inst {*}[centre $inst]]
  } else {
    lappend core_flops [list $inst {*}[centre $inst]]
  }
}
set core_flops     [lsort -integer -index 2 $core_flops]
set register_flops [lsort -integer -index 2 $register_flops]

# ============================================================================
# Chain ends at slice 0 and slice 3
# ============================================================================

set first_slice [$block findInst u_slice0]
set last_slice  [$block findInst u_slice3]
if {$first_slice eq "NULL" || $last_slice eq "NULL"} {
  utl::error FLW 934 "u_slice0 or u_slice3 not found"
}

set ends {}
foreach iterm [$first_slice getITerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
  lassign [$iterm getAvgXY] found x y
  lappend ends [list $chain $y $x]
}
set ends   [lsort -integer -index 1 $ends]
set chains [llength $ends]
if {[llength $core_flops] < $chains} {
  utl::error FLW 935 "only [llength $core_flops] core flops for $chains chains"
}

# A band's width from the core's west edge to its eastmost flop, so the
# chain ends at the east side of the column
proc band_width {band} {
  global block dbu
  if {[llength $band] == 0} {
    return 0
  }
  set core [$block getCoreArea]
  return [expr {max($dbu, [lindex [lsort -integer -index 1 $band] end 1] - [$core xMin])}]
}

# ============================================================================
# Chains
# ============================================================================

set core_clock     [[$block findBTerm clk] getNet]
set register_clock [[$block findBTerm reg_clk] getNet]
set core_count     [llength $core_flops]
set register_count [llength $register_flops]

set position 0
foreach end $ends {
  lassign $end chain pin_y pin_x
  set slice_pin [$first_slice findITerm scan_in\[$chain\]]

  # The chain's head is the net from the scan_in pin, or its port buffer,
  # that the netlist leads straight to slice 0
  set head [$slice_pin getNet]
  if {$head eq "NULL" || [llength [driver_of $head]] == 0} {
    utl::error FLW 936 "u_slice0/scan_in\[$chain\] has no driver"
  }
  $slice_pin disconnect
  if {[lindex [driver_of $head] 0] eq "port"} {
    set inner [odb::dbNet_create $block scan_in_buffer${chain}_net]
    set buffer [new_inst BUFx2_ASAP7_75t_R scan_in_buffer$chain \
      [expr {[[$block getCoreArea] xMin] + $dbu / 2}] [row_below [lindex [centre [lindex $core_flops 0 0]] 1]]]
    [$buffer findITerm A] connect $head
    [$buffer findITerm Y] connect $inner
    set head $inner
  }

  # Core flops
  set first [expr {$position * $core_count / $chains}]
  set last  [expr {($position + 1) * $core_count / $chains - 1}]
  set band  [lrange $core_flops $first $last]
  set order [last_not_first_stage [snake $band [band_width $band]]]
  set tail  [stitch $order $head $chain core]
  set core_links [llength $order]
  set tail_clock $core_clock
  set last_flop  [lindex $order end]

  # Register port flops behind a lockup latch on the core clock
  set first [expr {$position * $register_count / $chains}]
  set last  [expr {($position + 1) * $register_count / $chains - 1}]
  set band  [lrange $register_flops $first $last]
  set order [last_not_first_stage [snake $band [band_width $band]]]
  set register_links [llength $order]
  if {$register_links} {
    set latch [new_inst DLLx1_ASAP7_75t_R scan_core_lockup$chain {*}[centre [lindex $order 0]]]
    [$latch findITerm D]   connect $tail
    [$latch findITerm CLK] connect $core_clock
    set head [odb::dbNet_create $block scan_chain${chain}_core_out]
    [$latch findITerm Q] connect $head
    set tail [stitch $order $head $chain register]
    set tail_clock $register_clock
    set last_flop  [lindex $order end]
  }

  # Lockup latch on the last flop's clock, beside that flop, so that it joins
  # a leaf of its tree close by: placed beside slice 0's scan input, up to
  # 239 um from a reg_clk leaf, its clock pin saw 103 ps of slew (run R36).
  # The latch opens while its clock is low, so the slice's first flop
  # captures the value of the cycle before, and the wire has half a period.
  set latch [new_inst DLLx1_ASAP7_75t_R scan_lockup$chain {*}[centre $last_flop]]
  [$latch findITerm D]   connect $tail
  [$latch findITerm CLK] connect $tail_clock
  set into_slice [odb::dbNet_create $block scan_chain${chain}_into_slice]
  [$latch findITerm Q] connect $into_slice
  $slice_pin connect $into_slice

  utl::info FLW 937 "scan chain $chain: $core_links core and $register_links register port flops"
  incr position
}

# ============================================================================
# Outlets from slice 3
# ============================================================================

# Slice 3's chains end on lockup latches that open on the falling edge, which
# leaves half a period for the latch, the wire to the east edge and the
# output budget (scan_out missed by 95.8 ps at placement, run R36). Each
# scan_out pin therefore takes a rising-edge register on the core clock in the
# east channel, then a port buffer, in place of the tie that drove it. The
# register adds one shift cycle and one inversion to each chain.
set core_east [[$block getCoreArea] xMax]
set outlet_width [[$db findMaster DFFHQNx1_ASAP7_75t_R] getWidth]
foreach iterm [$last_slice getITerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
  lassign [$iterm getAvgXY] found x y
  set from_slice [$iterm getNet]
  if {$from_slice eq "NULL"} {
    set from_slice [odb::dbNet_create $block scan_chain${chain}_out]
    $iterm connect $from_slice
  }

  set outlet [new_inst DFFHQNx1_ASAP7_75t_R scan_outlet$chain \
    [expr {$core_east - $dbu - 2 * $outlet_width}] [row_below $y]]
  [$outlet findITerm D]   connect $from_slice
  [$outlet findITerm CLK] connect $core_clock
  set outlet_net [odb::dbNet_create $block scan_outlet${chain}_q]
  [$outlet findITerm QN] connect $outlet_net

  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  set buffered 0
  if {$port_net ne "NULL"} {
    lassign [driver_of $port_net] kind driver
    if {$kind eq "pin" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $outlet_net
      [$driver getInst] setLocation [expr {$core_east - $dbu}] [row_below $y]
      set buffered 1
    }
  }
  if {!$buffered} {
    if {$port_net ne "NULL"} {
      $port disconnect
    }
    set outer [odb::dbNet_create $block scan_out_buffer${chain}_net]
    $port connect $outer
    set buffer [new_inst BUFx2_ASAP7_75t_R scan_out_buffer$chain [expr {$core_east - $dbu}] [row_below $y]]
    [$buffer findITerm A] connect $outlet_net
    [$buffer findITerm Y] connect $outer
  }
}

remove_idle_ties

utl::info FLW 938 "stitched $core_count core and $register_count register port flops into $chains chains through the slices and $chains outlet registers"
