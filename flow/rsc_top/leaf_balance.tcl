# ============================================================================
# leaf_balance.tcl: free register leaves padded to the gated branches
# ============================================================================

# The tree builder balances each clock gate by the tree below it but leaves
# out the gate's own delay, so registers behind the 296 gates come out
# about 30 ps later than the free ones on average. Free leaf nets that are
# earlier than the gated registers' mean by over half a buffer get one
# buffer of the leaf's own type between the leaf driver and its registers.
set block [ord::get_db_block]

proc slow_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Whether a clock gate lies between a net and the clock pin
proc behind_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
}

# Leaf nets and their register arrivals at SS
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
sta::worst_slack_cmd max
set gated {}
set free  {}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set arrival [slow_arrival $clock_pin]
  if {$arrival eq ""} continue
  if {[behind_gate $net]} {
    lappend gated $arrival
  } else {
    lappend free $arrival
    dict lappend leaves [$net getName] $arrival
  }
}
set gated_mean [mean $gated]
set free_mean  [mean $free]

# A leaf stage of the tree takes about 35 ps at SS
set padded 0
set step 35.0
dict for {name arrivals} $leaves {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {$gated_mean - [mean $arrivals] < $step / 2} continue

  # Only nets without a clock gate among their loads
  set loads {}
  set plain 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getInst] eq $driver} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set plain 0
    }
    lappend loads $iterm
  }
  if {!$plain} continue

  set pad [odb::dbInst_create $block [$driver getMaster] clock_pad$padded]
  lassign [$driver getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_pad${padded}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $output
  incr padded
}
global_connect

estimate_parasitics -placement
sta::worst_slack_cmd max
set after {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL" || [behind_gate [$clock_pin getNet]]} continue
  set arrival [slow_arrival $clock_pin]
  if {$arrival ne ""} {
    lappend after $arrival
  }
}
utl::info FLW 989 [format "%d free leaves padded: free registers %.1f to %.1f ps at SS, gated %.1f" \
  $padded $free_mean [mean $after] $gated_mean]
