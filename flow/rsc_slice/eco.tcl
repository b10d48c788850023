# ============================================================================
# eco.tcl: clock and timing repair on the routed slice
# ============================================================================

# The flow's repair after global routing works from estimated wires, and the
# routed slice missed setup, hold, a slew limit and the port skew once
# extracted (run R17). This stage takes the routed and filled database,
# mends the tree first and the data paths second, from extracted
# parasitics, and global-routes the slice again for eco_route.tcl. The
# flow's run target sources it with the stage's variables.

set hooks [file dirname [file normalize [info script]]]
source $hooks/eco_steps.tcl

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Supply pins of cells that the floorplan scripts added
global_connect

set block [ord::get_db_block]
set eco_rules $::env(RCX_RULES)
set eco_spef  $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X

# One set of extraction rules serves every corner
proc extract_all {} {
  global eco_rules eco_spef
  extract_parasitics -ext_model_file $eco_rules
  write_spef $eco_spef
  read_parasitics $eco_spef
}

proc report_stage {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner $::env(CORNERS) {
    puts "ECO $label mean clock arrival $corner [format %.1f [mean_clock_arrival clk $corner]] ps"
  }

  # Line select copies against the mean
  lassign [::clock_arrival::measure clk] name pins means
  dict for {corner mean} $means {
    set offsets {}
    dict for {pin corners} $pins {
      if {[string match "line_select*" [sta::get_full_name [$pin instance]]]} {
        lappend offsets [expr {[dict get $corners $corner] - $mean}]
      }
    }
    set latest [tcl::mathfunc::max {*}$offsets]
    puts "ECO $label line select copies up to [format %.1f [sta::time_sta_ui $latest]] ps after the mean at $corner"
  }
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# A trial (ECO_TRIAL=1) stops after the timing repair with its figures,
# before the detailed route, and writes nothing.
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]

# The detailed router does not keep a routed net whose neighbours change.
# Given guides for every net it laid track wires over the routed ones, and
# given guides for the changed nets alone it broke the unguided wires around
# them: 256 violations after its first pass for the four moved clock nets,
# about 900,000 for 357 nets spread over the slice (runs R18 and R19). Every
# signal wire is therefore removed, and the slice is routed afresh from the
# global route of this session, which sees the changed cells, with the line
# bus ports on their straight guides as in the flow's route stage.
proc remove_wires {nets} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::info FLW 995 "[llength $nets] nets changed, wires of $removed nets removed"
}

# ============================================================================
# Global route
# ============================================================================

# The incremental global route of the changed nets starts from a whole
# global route of this session. Started on a database read from disk, it
# gave guides that miss the pins of untouched nets (run R18).
remove_fillers
source $hooks/route_capacity.tcl
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

extract_all
report_stage "before repair"

set before      [cell_places]
set pins_before [net_pins]

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder hung the leaves of the line select copies, which stand in
# the channel between the upper macros, on a branch buffer 40 to 100 um south
# of them, and gave each a dummy load: those registers came 55 to 66 ps after
# the mean arrival at SS (run R17). Each such leaf moves up one level, onto
# the nearest buffer that its branch's grandparent drives, and loses its
# dummy load. Leaves that also clock other registers stay.
set select_leaves {}
foreach inst [$block getInsts] {
  if {![string match "line_select*" [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set leaf [driver $clock_pin]
  if {$leaf eq "NULL" || $leaf in $select_leaves} continue
  set others 0
  foreach iterm [[$clock_pin getNet] getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match "line_select*" $load] && ![string match "clkload*" $load]} {
      incr others
    }
  }
  if {!$others} {
    lappend select_leaves $leaf
  }
}
if {![llength $select_leaves]} {
  utl::error FLW 992 "no clock leaf serves the line select registers alone"
}

global_route -start_incremental

set clock_nets {}
foreach leaf $select_leaves {
  set input  [$leaf findITerm A]
  set branch [driver $input]
  set parent [driver [$branch findITerm A]]
  set above  [driver [$parent findITerm A]]
  lassign [point [$leaf getBBox]] leaf_x leaf_y

  set nearest  NULL
  set shortest 0
  foreach iterm [[[$above findITerm Y] getNet] getITerms] {
    set candidate [$iterm getInst]
    if {$candidate eq $above || [[$candidate getMaster] getName] ne [[$parent getMaster] getName]} continue
    lassign [point [$candidate getBBox]] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$nearest eq "NULL" || $distance < $shortest} {
      set nearest  $candidate
      set shortest $distance
    }
  }

  set old_net [$input getNet]
  set new_net [[$nearest findITerm Y] getNet]
  $input disconnect
  $input connect $new_net
  utl::info FLW 993 "[$leaf getName] moved from [$branch getName] to [$nearest getName], [expr {$shortest / 1000.0}] um away"

  set leaf_net [[$leaf findITerm Y] getNet]
  foreach iterm [$leaf_net getITerms] {
    set load [$iterm getInst]
    if {[string match "clkload*" [$load getName]]} {
      utl::info FLW 994 "dummy load [$load getName] removed from [$leaf getName]"
      odb::dbInst_destroy $load
    }
  }
  foreach net [list $old_net $new_net $leaf_net] {
    if {$net ni $clock_nets} {
      lappend clock_nets $net
    }
  }
}

# The moved clock nets are timed on star estimates until they are routed,
# at the platform's clock wire values (51 ohm and 0.145 fF a micron)
set estimated_spef $::env(RESULTS_DIR)/5_4_eco_estimated.spef
utl::info FLW 996 "[spef_with_stars $eco_spef $estimated_spef $clock_nets 51.0 0.145e-3] moved clock nets estimated"
read_parasitics $estimated_spef
report_stage "after the clock repair, before routing"

# ============================================================================
# Timing repair
# ============================================================================

# Sign-off read setup up to 7 ps worse than this extraction, and flat timing
# at the top reads hold inside the slice 4 to 6 ps worse than the slice
# alone, so both repairs aim 10 ps past zero.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# Hold repair leaves some registers behind their fabric inputs (RSZ-0064).
# Each register input still within the margin, and with setup slack to
# spare, gets a delay cell of its own, for up to three rounds.
set delay_cells 0
foreach round {1 2 3} {
  # Each search frees the paths of the one before, so names come first
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $end endpoint]]
  }
  set short {}
  foreach name $ends {
    if {[string first "/" $name] < 0} continue
    set pin [sta::find_pin $name]
    if {[get_property $pin direction] ne "input"} continue
    set setup [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    if {$setup ne "" && [get_property $setup slack] < 60} continue
    lappend short $name
  }
  if {![llength $short]} break
  foreach name $short {
    incr delay_cells
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [sta::find_pin $name] \
      -buffer_name hold_delay_$delay_cells -net_name hold_delay_net_$delay_cells
  }
}
utl::info FLW 998 "$delay_cells delay cells added at register inputs"

if {$trial} {
  report_stage "after repair, before routing"
  report_checks -path_delay max -group_path_count 5 -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
  exit
}

legalize_changed $before

# Nets of every new, resized or moved cell, and nets whose pins changed
lassign [touched_nets $before $pins_before] changed touched
utl::info FLW 991 "ECO: $changed cells new, resized or moved; [dict size $touched] nets to route again"

remove_wires [dict values $touched]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
source $hooks/line_guides.tcl

# Every net with two pins or more must reach the router with guides
set unguided [unguided_count [$block getNets]]
if {$unguided} {
  utl::error FLW 990 "$unguided nets without guides after the global route"
}

# ============================================================================
# Result
# ============================================================================

# The detailed route runs in a session of its own (eco_route.tcl): with the
# timer and three corners of parasitics loaded beside it, it would need
# about 5 GB more.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
