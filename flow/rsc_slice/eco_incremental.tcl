# ============================================================================
# eco_incremental.tcl: feed-through and hold repair on the routed slice
# ============================================================================

# Each line bus bit crosses the slice from its east pin through an input
# buffer at the channel's east side, an OR gate and an output buffer at the
# channel's west side. The external driver, the input buffer and the channel
# wire took 139 ps of the 120 ps that the plan gives the crossing (run R37).
# Where a crossing misses its budget, the input buffer is taken out and the
# pin drives the gate on its own M6 track. Registers still short of hold get
# a delay cell at their input. Only the changed nets are routed again.

set hooks [file dirname [file normalize [info script]]]
source $hooks/eco_steps.tcl
source $hooks/port_guides.tcl
source [file join $hooks .. .. eco window_route.tcl]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_threshold.odb 5_4_eco_threshold.sdc
global_connect

set block    [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_5_eco_incremental.spef
set star_spef $::env(RESULTS_DIR)/5_5_eco_incremental_estimated.spef

set setup_margin 10
set hold_margin  8

# A trial (ECO_TRIAL=1) stops after the repair with its figures
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]

# ============================================================================
# Parasitics
# ============================================================================

# The clock port gets sign-off's driver: without it the fabric and command
# inputs read hold 18 ps better at SS than sign-off did (run R39). The
# constraints written for the flow leave it out again.
set clock_driver BUFx2_ASAP7_75t_R

# Changed nets are timed as a star of M6 wire from the driver to each load.
# 0.28 fF and 12 ohm a micron are the extracted values of the line bus
# ports' own M6 tracks.
set star_ohms   12.0
set star_farads 0.28e-3

proc crossing_misses {} {
  set count 0
  foreach end [find_timing_paths -path_delay max -to [get_ports {line_even_out* line_odd_out*}] \
                 -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    incr count
  }
  return $count
}

proc report_stage {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  foreach corner $::env(CORNERS) {
    puts "ECO $label hold at $corner [format %.1f [signoff_hold $corner]] ps against the sign-off reference"
  }
  report_tns -digits 1
  puts "ECO $label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints short, [crossing_misses] line bus crossings"
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

read_parasitics $eco_spef $clock_driver 1

# Sign-off times each corner alone on the same extraction, and its port
# delays then count from the register nearest that corner's mean, where
# this session takes the one nearest the mean at every corner. Paths from
# an input are judged for hold with that difference, 3.5 ps at SS (run R39).
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
# The session's -min port delays count from the register that sign-off
# takes at FF (source_by_corner in eco_steps.tcl), so the offset is nil
# there and is the one of that register against TT's own at TT.
set session_reference [dict get $::eco_reference min]
set reference_offset [dict create]
foreach corner $::env(CORNERS) {
  set mean    [dict get $clock_means $corner]
  set nearest ""
  dict for {pin corners} $clock_pins {
    if {[string match "scan_lockup*" [get_full_name [$pin instance]]]} continue
    set off [expr {abs([dict get $corners $corner] - $mean)}]
    if {$nearest eq "" || $off < $nearest_off} {
      set nearest $pin
      set nearest_off $off
    }
  }
  set offset [expr {[dict get $clock_pins $session_reference $corner] - [dict get $clock_pins $nearest $corner]}]
  dict set reference_offset $corner [sta::time_sta_ui $offset]
  utl::info FLW 967 "port delays at $corner count from [get_full_name $session_reference], [format %.1f [sta::time_sta_ui $offset]] ps after [get_full_name $nearest], the sign-off reference"
}

# Worst hold as sign-off reads it, at one corner
proc signoff_hold {corner} {
  set worst 1e6
  foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max [expr {$::hold_margin + [dict get $::reference_offset $corner]}]] {
    set slack [get_property $path slack]
    if {[[get_property $path startpoint] is_top_level_port]} {
      set slack [expr {$slack - [dict get $::reference_offset $corner]}]
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

report_stage "before repair"

# ============================================================================
# Snapshot
# ============================================================================

# Each cell's master and place, and each net's pins, before the repair
set before      [cell_places]
set pins_before [net_pins]

# ============================================================================
# Line bus crossings
# ============================================================================

# Each crossing within the setup margin loses its input buffer, and the pin
# net takes the buffer's loads: the OR gate's input at the channel's west
# side.
set crossings {}
foreach end [find_timing_paths -path_delay max -to [get_ports {line_even_out* line_odd_out*}] \
               -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $end startpoint]]
  if {[regexp {^(line_even|line_odd)_in\[([0-9]+)\]$} $start -> bus bit]} {
    lappend crossings [list $bus $bit]
  }
}

set pin_nets {}
set removed_nets {}
foreach crossing $crossings {
  lassign $crossing bus bit
  set buffer [$block findInst "${bus}_in_buffer$bit"]
  if {$buffer eq "NULL"} {
    utl::error FLW 970 "${bus}_in\[$bit\] has no input buffer"
  }
  set pin_net    [[$buffer findITerm A] getNet]
  set buffer_net [[$buffer findITerm Y] getNet]
  set loads      [$buffer_net getITerms]
  if {[llength [$pin_net getBTerms]] != 1 || [llength [$pin_net getITerms]] != 1} {
    utl::error FLW 971 "${bus}_in\[$bit\] drives more than its input buffer"
  }

  # The flow holds the port buffers and their nets (feedthroughs.tcl), and
  # the pin net stays held after the change.
  foreach object [list $buffer $pin_net $buffer_net] {
    $object setDoNotTouch 0
  }
  foreach iterm $loads {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $pin_net
  }
  lappend removed_nets [$buffer_net getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  $pin_net setDoNotTouch 1
  lappend pin_nets $pin_net
}
utl::info FLW 972 "[llength $pin_nets] line bus input buffers taken out"

# ============================================================================
# Global route
# ============================================================================

# The incremental global route of the changed nets starts from a whole
# global route of this session. Started on a database read from disk, it
# gave guides that miss the pins of untouched nets (run R18). It starts
# after the input buffers are gone: a net destroyed while it runs stops it
# in its callback (signal 11 in GlobalRouter::updateDirtyRoutes, run R39).
remove_fillers
source $hooks/route_capacity.tcl
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_incremental_congestion.rpt
global_route -start_incremental

# Nets whose pins changed, which are timed on star estimates until they are
# routed again
proc changed_nets {} {
  set nets {}
  dict for {name pins} [net_pins] {
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
      lappend nets [[ord::get_db_block] findNet $name]
    }
  }
  return $nets
}

spef_with_stars $eco_spef $star_spef [changed_nets] $star_ohms $star_farads $removed_nets
read_parasitics $star_spef $clock_driver 1

# ============================================================================
# Setup
# ============================================================================

# A few command and event bus crossings and register paths are left within
# the margin. Their cells go one size up where that gains setup and keeps
# hold. The resizer's own repair stopped in the global router's callback
# after the input buffers had gone (run R39).
set upsizes {
  HB1xp67 BUFx2 HB2xp67 BUFx2 HB3xp67 BUFx2 HB4xp67 BUFx2
  BUFx2 BUFx3 BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx10 BUFx10 BUFx12f
  AO21x1 AO21x2 OR2x2 OR2x4 OR2x4 OR2x6 AND2x2 AND2x4 AND2x4 AND2x6 INVx1 INVx2 INVx2 INVx3 INVx3 INVx4
}

proc path_slack {pin type} {
  set path [lindex [find_timing_paths -path_delay $type -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

# Gives a cell another master, and keeps it where the test, an expression
# read in the caller's scope, holds; gives whether it was kept
proc try_master {name cell test} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  replace_cell [sta::find_instance $name] $cell
  if {[uplevel 1 [list expr $test]]} {
    return 1
  }
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
  return 0
}

set sized 0
foreach round {1 2 3} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -slack_max 5 -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]]
  }
  set changed 0
  foreach end $ends {
    lassign $end name pins
    set end_pin [sta::find_pin $name]
    if {$end_pin eq ""} {
      set end_pin [get_ports $name]
    }
    foreach pin_name $pins {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "" || [$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> kind flavor]} continue
      if {![dict exists $upsizes $kind]} continue
      set cell [lindex [get_lib_cells -quiet */[dict get $upsizes $kind]_ASAP7_75t_$flavor] 0]
      if {$cell eq ""} continue
      set setup [path_slack $end_pin max]
      set hold  [through $pin min]
      if {![try_master [$inst getName] $cell {[path_slack $end_pin max] > $setup && [through $pin min] >= min($hold, $hold_margin)}]} continue
      incr changed
      incr sized
    }
  }
  if {!$changed} break
}
utl::info FLW 966 "$sized cells one size up for setup"
report_stage "after setup repair"

# ============================================================================
# Hold
# ============================================================================

# Register inputs within the hold margin at any corner, as sign-off reads
# them against its own reference at each corner
proc hold_short_ends {} {
  set ends {}
  foreach corner $::env(CORNERS) {
    set offset [dict get $::reference_offset $corner]
    foreach end [find_timing_paths -scenes $corner -path_delay min -slack_max [expr {$::hold_margin + max($offset, 0)}] \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {[[get_property $end startpoint] is_top_level_port]} {
        set slack [expr {$slack - $offset}]
      }
      if {$slack < $::hold_margin} {
        lappend ends [get_full_name [get_property $end endpoint]]
      }
    }
  }
  return [lsort -unique $ends]
}

# Worst hold of one pin over the corners, against the same reference
proc end_hold {pin} {
  set worst 1e6
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -scenes $corner -path_delay min -to $pin -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {[[get_property $path startpoint] is_top_level_port]} {
      set slack [expr {$slack - [dict get $::reference_offset $corner]}]
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Each register input still within the hold margin, and with setup slack
# to spare for a delay cell (up to 40 ps at SS), gets one of its own, for
# up to three rounds.
set delay_cells 0
set estimated [changed_nets]
foreach round {1 2 3} {
  # Each search frees the paths of the one before, so names come first
  set short {}
  foreach name [hold_short_ends] {
    if {[string first "/" $name] < 0} continue
    set pin [sta::find_pin $name]
    if {[get_property $pin direction] ne "input"} continue
    if {[string match eco_hold_delay_* [get_full_name [$pin instance]]]} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne "" && [string match eco_hold_delay_* [get_full_name [$driver instance]]]} continue
    set setup [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    if {$setup ne "" && [get_property $setup slack] < $setup_margin + 40} {
      utl::warn FLW 973 "$name short of hold with [format %.1f [get_property $setup slack]] ps of setup, left"
      continue
    }
    lappend short $name
  }
  if {![llength $short]} break
  foreach name $short {
    incr delay_cells
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [sta::find_pin $name] \
      -buffer_name eco_hold_delay_$delay_cells -net_name eco_hold_delay_net_$delay_cells
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    lappend estimated $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend estimated [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  spef_with_stars $eco_spef $star_spef [lsort -unique $estimated] $star_ohms $star_farads $removed_nets
  read_parasitics $star_spef $clock_driver 1
}
utl::info FLW 974 "$delay_cells delay cells added at register inputs"

# A register still short behind its own delay cell gets the next larger
# one (HB1 to HB4), where setup keeps its margin and hold gains. In R63,
# one HB1 each left the fabric response inputs at +1.9 ps, and a second
# cell on each was refused for setup.
set grown 0
foreach round {1 2 3} {
  set changed 0
  foreach name [hold_short_ends] {
    if {[string first "/" $name] < 0} continue
    set pin    [sta::find_pin $name]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || ![string match eco_hold_delay_* [get_full_name [$driver instance]]]} continue
    set cell   [get_full_name [$driver instance]]
    set master [[[$block findInst $cell] getMaster] getName]
    if {![regexp {^HB([1-3])xp67_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} continue
    set larger [lindex [get_lib_cells */HB[expr {$size + 1}]xp67_ASAP7_75t_$flavor] 0]
    set hold   [end_hold $pin]
    if {![try_master $cell $larger {[path_slack $pin max] >= $setup_margin && [end_hold $pin] > $hold}]} continue
    incr changed
  }
  incr grown $changed
  if {!$changed} break
}
utl::info FLW 1039 "$grown delay cells one size larger for hold"

# A delay cell on a path that now misses the setup margin goes one
# threshold faster at a time, where hold through it stays met: the check
# above reads setup before the cell, and R63's first trial left two paths
# at -14.8 ps after its 60 cells
set trimmed 0
foreach round {1 2} {
  set names {}
  foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [$pin instance]]
      if {[string match eco_hold_delay_* $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  set changed 0
  foreach name $names {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} continue
    set faster [lindex [get_lib_cells */${stem}[dict get {R L L SL} $flavor]] 0]
    set pin    [sta::find_pin $name/Y]
    set setup  [through $pin max]
    if {![try_master $name $faster {[through $pin min] >= 1.0 && [through $pin max] > $setup}]} continue
    incr changed
  }
  incr trimmed $changed
  if {!$changed} break
}
utl::info FLW 1038 "$trimmed delay cells one threshold faster for setup"
report_stage "after repair, before routing"

if {$trial} {
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_checks -path_delay max -to [get_ports {line_even_out* line_odd_out*}] -group_path_count 2 -digits 1
  exit
}

# ============================================================================
# Placement
# ============================================================================

legalize_changed $before

# ============================================================================
# Changed nets
# ============================================================================

# Nets of every new or moved cell, and nets whose pins changed
lassign [touched_nets $before $pins_before] changed touched
utl::info FLW 975 "ECO: $changed cells new, resized or moved; [dict size $touched] nets to route again"


dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_incremental_congestion.rpt

# The incremental global route takes the wires off every net whose pins it
# saw change, also where a trial swap was taken back and the net is as it
# was. Run R66's first pass left two such nets (event_out[28] and net586)
# without wires or guides, open at sign-off's LVS.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
    incr unwired
  }
}
utl::info FLW 1040 "$unwired unchanged nets without wires after the global route, routed again with the changed ones"

# ============================================================================
# Guides
# ============================================================================

# The detailed router lays track wires for every net that has guides, over
# any wires that it already has (runs R18 and R19), so only the changed
# nets keep theirs.
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} continue
  set guides [$net getGuides]
  if {[llength $guides]} {
    incr cleared
  }
  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }
}

# Each changed pin net gets the straight corridor on its pin's gcell row and
# a via stack down to the gate's pin, as line_guides.tcl gives the flow's
# port nets: the global router counts M6 by gcell and may take it round
# over the macros.
foreach net $pin_nets {
  straight_guides $net [[lindex [$net getBTerms] 0] getBBox] [[lindex [$net getITerms] 0] getBBox]
}
utl::info FLW 976 "guides of $cleared unchanged nets removed, [llength $pin_nets] pin nets given straight guides"

# Every changed net with two pins or more must reach the router with guides
set unguided [unguided_count [dict values $touched]]
if {$unguided} {
  utl::error FLW 977 "$unguided changed nets without guides after the global route"
}

# ============================================================================
# Result
# ============================================================================

# The detailed route runs in a session of its own, without the timer and
# three corners of parasitics beside it
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_incremental_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_incremental_grt.sdc
set sdc_file [open $::env(RESULTS_DIR)/5_5_eco_incremental_grt.sdc r]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set sdc_file [open $::env(RESULTS_DIR)/5_5_eco_incremental_grt.sdc w]
foreach line $sdc_lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{?clk\}?\]} $line]} continue
  puts $sdc_file $line
}
close $sdc_file

# The changed nets are routed in windows of the slice, each in a cropped
# copy (eco_incremental_window.tcl): the detailed route of the whole slice
# with only the changed nets' guides took over 15 GB and had not finished
# after 40 minutes (run R39). Windows group the nets by the tile of
# SLICE_ECO_WINDOW_UM that holds their centre.
set windows [eco_write_windows $block [dict keys $touched] $::env(SLICE_ECO_WINDOW_UM) \
  $::env(RESULTS_DIR)/5_5_eco_incremental.windows]
utl::info FLW 1035 "$windows routing windows for [dict size $touched] nets"
