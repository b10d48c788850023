# ============================================================================
# register_clock_delay.tcl: reg_clk tree delayed to clk's arrival
# ============================================================================

# In shift mode one tester clock drives both trees, and the register port's
# reg_clk flops feed clk flops. Built alone, reg_clk reached its registers at
# about 210 ps and clk at 833 ps, and shift hold missed by 507.9 ps at SS on
# 254 endpoints (run R36). Buffers ahead of reg_clk's tree bring its mean
# arrival to clk's, with the gaps at SS and FF equal and opposite. The csr
# port budgets follow the tree and move with it.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_delay.tcl]

# SLVT delay cells scale from SS to FF by about 0.63, as clk's insertion
# does (0.64), so one count serves both corners. The flow's tools may not
# choose the HB cells, which are placed here by name.
set ::register_delay_cell HB4xp67_ASAP7_75t_SL
set ::register_delay_count 0

# clk's mean arrival less reg_clk's, in ps, by corner
proc register_clock_gap {} {
  lassign [::clock_arrival::measure clk] name pins core
  lassign [::clock_arrival::measure reg_clk] name pins register
  if {![dict size $core] || ![dict size $register]} {
    utl::error FLW 975 "clk or reg_clk has no propagated arrival"
  }
  set gap {}
  dict for {corner mean} $core {
    dict set gap $corner [expr {[sta::time_sta_ui $mean] - [sta::time_sta_ui [dict get $register $corner]]}]
  }
  return $gap
}

proc mean_gap {gap} {
  set values [dict values $gap]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Count buffers between the reg_clk pin and everything it drove
proc delay_register_clock {count} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set port  [$block findBTerm reg_clk]
  set root  [$port getNet]
  set box   [$port getBBox]
  set x     [expr {[$box xMax] + 2 * $dbu}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set loads {}
    foreach iterm [$root getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    root_delay_cell $::register_delay_cell "register_clock_delay[incr ::register_delay_count]" $x $y $root $loads
  }
  global_connect
  estimate_parasitics -placement
}

# The first cell also takes the tree's load off the clock pin, so its step
# is small. The second gives the step of a cell in the chain, and later
# rounds close the rest.
estimate_parasitics -placement
set gap [register_clock_gap]
utl::info FLW 976 [format "reg_clk %.1f ps early at SS and %.1f at FF" [dict get $gap slow] [dict get $gap fast]]
set count 1
for {set round 0} {$round < 8 && $count > 0} {incr round} {
  set before [mean_gap $gap]
  delay_register_clock $count
  set gap  [register_clock_gap]
  set step [expr {max(1.0, ($before - [mean_gap $gap]) / $count)}]
  set count [expr {$round == 0 ? 1 : round([mean_gap $gap] / $step)}]
  if {$::register_delay_count + $count > 40} {
    utl::error FLW 977 [format "%d reg_clk delay cells of %.1f ps needed" [expr {$::register_delay_count + $count}] $step]
  }
}
utl::info FLW 978 [format "%d reg_clk delay cells, reg_clk %.1f ps early at SS and %.1f at FF" \
  $::register_delay_count [dict get $gap slow] [dict get $gap fast]]
