# ============================================================================
# eco_closure.tcl: slew, hold and setup repair on the routed top
# ============================================================================

# The changed nets are routed in windows by eco_closure_route.tcl, and
# eco_closure_fill.tcl fills the rows and writes the stage's database.

set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir .. .. eco window_route.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc

set block [ord::get_db_block]
set sdc   [file join $hook_dir .. .. constraints rsc_top.sdc]
set fast  [lindex $::env(CORNERS) end]

# ============================================================================
# Parasitics and constraints
# ============================================================================

# Extracted parasitics. Estimates read beside them stop the resizer
# (EST-0104), so the nets that the repair changes are timed without wire.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) .. base 6_final.spef]
}

# Port delays count from the mean clock arrival of the built tree
set ::clock_tree_built 1
source $sdc

# Shift mode times reg_clk against clk, so the hold exceptions between the
# two clocks are lifted first, since sourcing the constraints again adds to
# those already read (as after the tree)
proc closure_mode {mode} {
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set ::SIGNOFF_MODE $mode
  source $::sdc
  unset ::SIGNOFF_MODE
}

proc closure_report {label} {
  set worst [dict create max 1e6 min 1e6]
  foreach type {max min} {
    foreach path [find_timing_paths -path_delay $type -group_path_count 1] {
      dict set worst $type [expr {min([dict get $worst $type], [get_property $path slack])}]
    }
  }
  utl::info FLW 1201 [format "%s: setup %.1f ps, hold %.1f ps, %d slew violations" $label \
    [dict get $worst max] [dict get $worst min] [sta::max_slew_violation_count]]
}

# ============================================================================
# Repair
# ============================================================================

# The snapshot's name is its own: outlet_clock.tcl runs at this level too
# (run R62's first closure lost a snapshot named before to its balance loop,
# so that the legaliser held no cell and every net counted as changed)
set closure_before [eco_snapshot $block]

# The scan outlets' clock branch, balanced again on the extracted
# parasitics, before the cells on clock nets are held. Balanced on the
# global routes, R61's outlets came 110 ps before the mean arrival at SS
# once routed, which failed port skew (limit 50 ps) and output hold at FF
# (-45.9 ps) at sign-off.
set ::outlet_parasitics extracted
source [file join $hook_dir outlet_clock.tcl]
closure_report "after the outlets' clock"

# Cells on a clock net keep their masters and places through every repair,
# so that no clock net is routed again (a leaf's register, run R38's copy)
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
closure_report "routed top, func"

# A register whose clock pin hangs alone on a tree net more than 60 um from
# its driver gets a repeater of the driver's master halfway. The placer
# pulled slices_active, fed by all four slices, into the south channel
# under slice 1 (run R61), 86.5 um from the repeater that clocked it, which
# itself came at the end of a 145 um branch of the register tree: 61.07 ps
# of clock pin slew at TT against 60 (run R67's sign-off; a BUFx24 in the
# repeater's place read 61.8). Placement now keeps that register in the
# west column (reset_place.tcl), where this finds nothing. The step comes
# after the incremental global route starts, so that both of the
# register's clock nets are routed again (inserted before it, R69's first
# repair session left the new net without a global route), and the
# repeater is held with the other cells on clock nets.
# A buffer of the given master on a clock net, driving the given register
# clock pins (iterms of one net), placed at the given point in um. The
# registers are freed for the insertion and held again with the buffer.
# insert_buffer appends a number to the names that it is given, so the new
# buffer is found from the first pin's new net.
proc clock_buffer {sinks master name location} {
  set block [ord::get_db_block]
  set first [lindex $sinks 0]
  set driver_before [[$first getNet] getName]
  set registers {}
  set pins {}
  foreach sink $sinks {
    set register [$sink getInst]
    lappend registers $register [$register isDoNotTouch]
    $register setDoNotTouch 0
    lappend pins [get_pins [$register getName]/[[$sink getMTerm] getName]]
  }
  insert_buffer -buffer_cell $master -load_pins $pins \
    -buffer_name $name -net_name ${name}_net -location $location
  set buffered [$first getNet]
  set buffer ""
  foreach iterm [$buffered getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [$buffered getName] eq $driver_before} {
    utl::error FLW 1218 "no buffer on the clock pin [[$first getInst] getName]"
  }
  $buffered setSigType CLOCK
  [[$buffer findITerm A] getNet] setSigType CLOCK
  foreach {register held} $registers {
    $register setDoNotTouch $held
  }
  global_connect
  $buffer setDoNotTouch 1
  lappend ::held $buffer
  return $buffer
}

set clock_repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] != 1 || [llength [$net getBTerms]]} continue
  set sink [lindex $sinks 0]
  if {[[[$sink getInst] getMaster] isBlock] || [[$sink getMTerm] getName] ne "CLK"} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$sink getAvgXY] found sink_x sink_y
  set dbu [$block getDefUnits]
  if {abs($driver_x - $sink_x) + abs($driver_y - $sink_y) <= 60 * $dbu} continue
  incr clock_repeaters
  set repeater [clock_buffer [list $sink] [[[$driver getInst] getMaster] getName] clock_repeater$clock_repeaters \
    [list [expr {($driver_x + $sink_x) / 2.0 / $dbu}] [expr {($driver_y + $sink_y) / 2.0 / $dbu}]]]
  utl::info FLW 1216 [format "%s/CLK: repeater %s halfway, %.1f um from %s" [[$sink getInst] getName] \
    [$repeater getName] [expr {(abs($driver_x - $sink_x) + abs($driver_y - $sink_y)) / double($dbu)}] \
    [[$driver getInst] getName]]
}
utl::info FLW 1217 "$clock_repeaters clock repeaters added"

# Setup read flat, by a later clock. The func session at SS of
# eco_closure_flat.tcl lists the top register data pins below the flat
# setup margin; the slices' views read the worst of them, the order
# scoreboard's ready_hit registers at the end of the line bus through all
# four slices, about 14 ps better than flat timing, and their top cells were
# already SLVT (run R69: -11.1 ps flat at SS on 15 registers). Such a
# register takes its clock through a BUFx2 on its tree net, one for the
# registers of each net, up to three in a row, until the later capture
# that this session reads at the data pin covers its flat need. A register
# qualifies where its data pin keeps the room of the flat sessions' lists
# in hold read flat (none of them lists it: at least 30 ps in both modes at
# SS and FF), and the paths that it launches keep twice the need, read
# here.
# The flat lists name cells as the timer does; the database escapes the
# brackets in its names, so a cell is found through the timer
proc closure_inst {name} {
  set inst [sta::find_instance $name]
  return [expr {$inst eq "" || $inst eq "NULL" ? "NULL" : [sta::sta_to_db_inst $inst]}]
}
set skew_margin [expr {double($::env(TOP_CLOSURE_FLAT_SETUP_MARGIN))}]
# Only where this session reads the endpoint at least 3 ps better than
# flat timing: a miss that the views see as well is the setup repair's
# (R61's base listed 156 pins, among them the completion combiner's
# rp_cpl_data registers at -11.3 ps both here and flat).
set skew_need [dict create]
set skew_seen 0
set file [open $::env(RESULTS_DIR)/5_closure_flat_setup_ends.txt r]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign [split $line " "] pin slack
  set register [file dirname $pin]
  set here [get_property [sta::find_pin $pin] slack_max]
  if {![string is double -strict $here] || $here - $slack < 3.0} {
    incr skew_seen
    continue
  }
  set need [expr {$skew_margin - $slack}]
  if {![dict exists $skew_need $register] || $need > [dict get $skew_need $register]} {
    dict set skew_need $register $need
  }
}
close $file
set rooms [glob -nocomplain $::env(RESULTS_DIR)/5_closure_room_*_??.txt]
if {[llength $rooms] != 4} {
  utl::error FLW 1228 "the flat hold room lists of both modes at SS and FF are missing"
}
set tight [dict create]
foreach list $rooms {
  set file [open $list r]
  foreach line [split [string trim [read $file]] "\n"] {
    # Scan inputs are timed within the top alone, and the hold repair
    # below mends them through this session's timing
    set pin [lindex [split $line " "] 0]
    if {$line ne "" && [file tail $pin] ne "SI"} {
      dict set tight [file dirname $pin] 1
    }
  }
  close $file
}
# The registers of each clock net that qualify, with their setup read here
set skew_nets [dict create]
set skew_left 0
dict for {register need} $skew_need {
  set inst [closure_inst $register]
  if {$inst eq "NULL" || ![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    utl::warn FLW 1229 [format "%s needs %.1f ps for setup read flat, and is no flip-flop of the top" $register $need]
    incr skew_left
    continue
  }
  if {[dict exists $tight $register]} {
    utl::warn FLW 1229 [format "%s needs %.1f ps for setup read flat, and its hold read flat leaves no room for a later clock" \
      $register $need]
    incr skew_left
    continue
  }
  # A register with a path from or to a die pin keeps its clock, since
  # port skew holds the port registers to within 50 ps of their mean
  if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to [sta::find_pin $register/D]]] ||
      [llength [find_timing_paths -from [sta::find_pin $register/CLK] -to [all_outputs]]]} {
    utl::warn FLW 1229 [format "%s needs %.1f ps for setup read flat, and is a port register" $register $need]
    incr skew_left
    continue
  }
  set clock [$inst findITerm CLK]
  set launched 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin $register/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack]} {
        set launched [expr {min($launched, $slack)}]
      }
    }
  }
  if {$clock eq "NULL" || $launched < 2 * $need} {
    utl::warn FLW 1229 [format "%s needs %.1f ps for setup read flat, and the paths it launches leave %.1f ps" \
      $register $need $launched]
    incr skew_left
    continue
  }
  dict lappend skew_nets [[$clock getNet] getName] $register
}
set skew_buffers 0
set dbu [$block getDefUnits]
dict for {net_name registers} $skew_nets {
  set before [dict create]
  foreach register $registers {
    dict set before $register [get_property [sta::find_pin $register/D] slack_max]
  }
  foreach round {1 2 3} {
    set sinks {}
    set x 0
    set y 0
    foreach register $registers {
      set iterm [[closure_inst $register] findITerm CLK]
      lappend sinks $iterm
      lassign [$iterm getAvgXY] found sink_x sink_y
      set x [expr {$x + $sink_x / double($dbu) / [llength $registers]}]
      set y [expr {$y + $sink_y / double($dbu) / [llength $registers]}]
    }
    incr skew_buffers
    clock_buffer $sinks BUFx2_ASAP7_75t_R flat_setup_clock$skew_buffers [list $x $y]
    set short 0
    foreach register $registers {
      set gain [expr {[get_property [sta::find_pin $register/D] slack_max] \
        - [dict get $before $register]}]
      if {$gain < [dict get $skew_need $register]} {
        set short 1
      }
    }
    if {!$short} break
  }
  foreach register $registers {
    set gain [expr {[get_property [sta::find_pin $register/D] slack_max] \
      - [dict get $before $register]}]
    utl::info FLW 1230 [format "%s: clock %.1f ps later for a flat need of %.1f ps, %d buffers" $register $gain \
      [dict get $skew_need $register] $round]
  }
}
utl::info FLW 1231 [format "%d clock buffers for setup read flat on %d nets; %d registers left, %d pins read as short here" \
  $skew_buffers [dict size $skew_nets] $skew_left $skew_seen]

# Tie nets. The design repair leaves a tie cell's net alone, and a
# spare group's single tie cell drove 30 cells across a slice's width, at a
# slew of up to 0.391 ns (run R55's global route). Every cell but the
# nearest on a tie net of more than four inputs gets a tie cell of its own
# beside it. The flow's spare cells now have a tie cell each, so this finds
# nothing on a database of the current flow.
set ties 0
foreach net [$block getNets] {
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]] || [llength $loads] <= 4} continue
  set tie_master [$driver getMaster]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }
  lassign [$driver getLocation] tie_x tie_y
  set nearest ""
  set shortest 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest  [$iterm getInst]
      set shortest $distance
    }
  }
  set by_cell [dict create]
  foreach iterm $loads {
    if {[$iterm getInst] ne $nearest} {
      dict lappend by_cell [[$iterm getInst] getName] $iterm
    }
  }
  dict for {name iterms} $by_cell {
    set inst [$block findInst $name]
    set tie  [odb::dbInst_create $block $tie_master ${name}_tie]
    set low  [odb::dbNet_create $block ${name}_low]
    [$tie findITerm $tie_pin] connect $low
    lassign [$inst getLocation] x y
    $tie setOrient [$inst getOrient]
    $tie setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $low
    }
    $inst setDoNotTouch $held_inst
    $tie setDoNotTouch 1
    incr ties
  }
}
global_connect
utl::info FLW 1205 "$ties tie cells added beside the loads of wide tie nets"
closure_report "after tie cells"

# Slew at the completion combiner's and request table's wide fanouts
repair_design_helper
closure_report "after slew repair"

# Setup, within a pass limit, since the whole repair after the tree took
# 25 minutes (run R38)
repair_timing -setup -setup_margin 0 -repair_tns $::env(TOP_CLOSURE_TNS_PERCENT) \
  -max_passes $::env(TOP_CLOSURE_SETUP_PASSES) -skip_last_gasp -verbose
closure_report "after setup repair"

# Hold in both modes. Registers take hold buffers at their data pins, so
# they are free again, while the other cells on clock nets stay held.
set held_names [dict create]
foreach inst $held {
  dict set held_names [$inst getName] 1
}
foreach register [all_registers] {
  set inst [sta::sta_to_db_inst $register]
  if {[dict exists $held_names [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Hold across the levels. eco_closure_flat.tcl lists, from the base's
# final netlists read flat with the slices', each top pin where a delay
# cell mends a path that misses hold, which this session's timing through
# the slices' views cannot see. Each pin gets the smallest delay cell whose
# delay at FF and SS covers its worst miss in either mode and the margin,
# or HB4 and a second cell, where setup, timed here and read flat at SS,
# has room for their SS delay at the load that they drive.
set flat_slack [dict create]
set flat_setup [dict create]
foreach list [glob -nocomplain $::env(RESULTS_DIR)/5_closure_flat_*_??.txt] {
  set file [open $list r]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line " "] pin corner mode slack
    set key [list $pin $corner]
    if {![dict exists $flat_slack $key] || $slack < [dict get $flat_slack $key]} {
      dict set flat_slack $key $slack
    }
  }
  close $file
}
set file [open $::env(RESULTS_DIR)/5_closure_flat_setup.txt r]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line " "] pin setup
  dict set flat_setup $pin $setup
}
close $file
if {[llength [glob -nocomplain $::env(RESULTS_DIR)/5_closure_flat_*_??.txt]] != 4} {
  utl::error FLW 1211 "the flat hold lists of both modes at SS and FF are missing"
}

# Delay in ps at FF and SS with the early derate, at 0.36 fF and 10 ps of
# input slew, the faster of rise and fall
set flat_cells {
  HB1xp67_ASAP7_75t_R {12.5 23.0}
  HB2xp67_ASAP7_75t_R {18.8 35.7}
  HB3xp67_ASAP7_75t_R {25.7 49.8}
  HB4xp67_ASAP7_75t_R {33.5 65.3}
}
# Delay in ps at SS with the late derate and output slew in ps, the slower
# of rise and fall, at 20 ps of input slew and each load in fF (the kit's
# SS Liberty)
set flat_loads {0.36 0.72 1.44 2.88 5.76 11.52 23.04}
set flat_slow_cells {
  HB1xp67_ASAP7_75t_R {{31.9 35.5 41.8 55.8 84.9 142.9 258.7} {15.1 22.3 37.0 67.0 127.5 248.9 491.9}}
  HB2xp67_ASAP7_75t_R {{52.2 56.8 64.4 77.2 101.4 159.4 275.3} {18.8 26.1 40.6 69.9 129.7 250.6 493.5}}
  HB3xp67_ASAP7_75t_R {{75.4 80.9 89.7 104.1 128.7 178.4 294.4} {23.5 30.4 45.0 74.0 133.0 253.0 495.2}}
  HB4xp67_ASAP7_75t_R {{101.0 107.2 117.2 133.2 159.5 206.1 315.9} {28.5 34.9 49.6 78.6 137.1 256.2 497.6}}
}
# One cell, or HB4 and a second one where HB4 alone falls short
set flat_choices {}
foreach cell [dict keys $flat_cells] {
  lappend flat_choices [list $cell]
}
foreach cell [dict keys $flat_cells] {
  lappend flat_choices [list HB4xp67_ASAP7_75t_R $cell]
}
proc flat_delay {cells} {
  set sums {0 0}
  foreach cell $cells {
    set sums [lmap sum $sums delay [dict get $::flat_cells $cell] {expr {$sum + $delay}}]
  }
  return $sums
}

# Late delay and output slew of a cell at a load, from the table
proc flat_late {cell load} {
  set loads $::flat_loads
  set index 0
  while {$index < [llength $loads] - 2 && $load > [lindex $loads [expr {$index + 1}]]} {
    incr index
  }
  set low  [lindex $loads $index]
  set high [lindex $loads [expr {$index + 1}]]
  set part [expr {max(0.0, ($load - $low) / ($high - $low))}]
  set figures {}
  foreach row [dict get $::flat_slow_cells $cell] {
    set first [lindex $row $index]
    lappend figures [expr {$first + $part * ([lindex $row [expr {$index + 1}]] - $first)}]
  }
  return $figures
}

# Setup in ps that a chain of cells takes from a path, where the last
# cell drives the given load (fF) and the first takes the given input slew
# (ps). Each cell but the last drives the next one's input and 0.5 fF of
# wire. A slower input slew costs a cell or the pin's own next cell up to
# 0.4 ps a ps (the steepest slope of the kit's buffer and delay cell
# tables at SS), so each cell's input slew beyond the table's 20 ps, and
# the last cell's output slew beyond the slew that its load had before,
# count at that rate.
proc flat_cost {cells load slew} {
  set cost 0.0
  set input $slew
  foreach cell $cells next [lrange $cells 1 end] {
    set drives $load
    if {$next ne ""} {
      set drives [expr {[get_property [lindex [get_lib_pins */$next/A] 0] capacitance] + 0.5}]
    }
    lassign [flat_late $cell $drives] delay output
    set cost [expr {$cost + $delay + 0.4 * max(0.0, $input - 20.0)}]
    set input $output
  }
  return [expr {$cost + 0.4 * max(0.0, $input - $slew)}]
}

# A pin below the flat margin takes a cell. So does a pin below the wider
# sibling margin on a net where another load takes one, since that net is
# then routed again with the rest, and its other loads see other wires: in
# R69, 12 completion combiner registers on slice outputs whose other loads
# had taken cells lost 6.6 to 10.3 ps of hold read flat at FF between the
# base (+5.1 to +8.7 ps) and the routed closure (-2.1 to -0.1 ps), such as
# 5.7 ps less wire delay and 2.0 ps more hold time at a sharper slew on
# data_q[320] of slot 3, whose net fell from 16.1 to 13.1 fF. The flat
# sessions list every pin within the sibling margin.
#
# A pin below the flat margin takes a cell sized for the wider size margin,
# since the whole route after the closure changes the wires of the cell's
# nets: in R72, with cells sized for 5 ps, the route took up to 6.8 ps of
# flat hold at FF from 8 of 3,961 such pins (all HB1 cells on combiner
# registers of bus 1), and data_q[308] of slot 1 missed by 0.3 ps; the
# route took 3.4 ps or less from 99% of them (a flat session on R72's
# final netlists against the closure's pre-pass lists).
set flat_margin [expr {double($::env(TOP_CLOSURE_FLAT_MARGIN))}]
set size_margin [expr {max($flat_margin, double($::env(TOP_CLOSURE_FLAT_SIZE_MARGIN)))}]
set sibling_margin [expr {double($::env(TOP_CLOSURE_FLAT_SIBLING_MARGIN))}]
set flat_cells_added 0
set flat_pins [lsort -unique [lmap key [dict keys $flat_slack] {lindex $key 0}]]
proc flat_worst {pin_name} {
  set worst 1e6
  foreach corner {FF SS} {
    if {[dict exists $::flat_slack [list $pin_name $corner]]} {
      set worst [expr {min($worst, [dict get $::flat_slack [list $pin_name $corner]])}]
    }
  }
  return $worst
}
set pin_margin [dict create]
set core_pins [dict create]
foreach pin_name $flat_pins {
  if {[flat_worst $pin_name] < $flat_margin} {
    dict set pin_margin $pin_name $size_margin
    dict set core_pins $pin_name 1
  }
}
set flat_core [dict size $pin_margin]
foreach pin_name $flat_pins {
  if {[dict exists $pin_margin $pin_name] || [flat_worst $pin_name] >= $sibling_margin} continue
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == input"] {
    set load_name [get_full_name $load]
    if {$load_name ne $pin_name && [dict exists $core_pins $load_name]} {
      dict set pin_margin $pin_name $sibling_margin
      break
    }
  }
}
utl::info FLW 1232 [format "%d pins below %.1f ps of hold read flat, sized for %.1f ps, %d more below %.1f ps beside them" \
  $flat_core $flat_margin $size_margin [expr {[dict size $pin_margin] - $flat_core}] $sibling_margin]
set flat_count 0
set flat_short 0
set flat_ahead 0
foreach pin_name $flat_pins {
  if {![dict exists $pin_margin $pin_name]} continue
  set margin [dict get $pin_margin $pin_name]
  set need [dict create FF 0 SS 0]
  foreach corner {FF SS} {
    if {[dict exists $flat_slack [list $pin_name $corner]]} {
      dict set need $corner [expr {$margin - [dict get $flat_slack [list $pin_name $corner]]}]
    }
  }
  set pin [get_pins $pin_name]
  set setup [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  set room [expr {$setup eq "" ? 1e6 : [get_property $setup slack] - 10}]
  if {![dict exists $flat_setup $pin_name]} {
    utl::error FLW 1215 "$pin_name has no setup read flat"
  }
  set room [expr {min($room, [dict get $flat_setup $pin_name] - 10)}]
  # The fabric ECO tightens the fabric budgets from 450 to 550 ps on this
  # database, so a slice's fabric input keeps that setup for it. R68 on
  # R67, whose cells had taken it, read -69.2 ps at 550 ps on the fabric
  # response paths.
  if {[string match u_slice*/fab_* $pin_name]} {
    set room [expr {$room - $::env(TOP_CLOSURE_FABRIC_RESERVE)}]
  }
  # A pin driven by a buffer of which it is the only load takes its cells
  # ahead of that buffer, which then still drives the pin's net. A cell
  # that drives the pin itself takes the pin's whole load: in R76 an HB4 at
  # a slice's fabric input took 191.3 ps into the view's 10.15 fF, where
  # the table at 1.44 fF had given 88.8 ps, and at its 190 ps slew the
  # slice's own input cell took 146.8 ps. Flat setup missed by 3.5 ps.
  set target $pin
  set location {}
  set ahead 0
  set net     [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] == 1 && [llength $loads] == 1 && ![llength [get_ports -quiet -of_objects $net]]} {
    set driver_cell [get_cells -of_objects $drivers]
    set driver_inst [closure_inst [get_full_name $driver_cell]]
    set buffer_input [sta::find_pin [get_full_name $driver_cell]/A]
    if {[string match BUF* [get_property $driver_cell ref_name]] && $driver_inst ne "NULL" &&
        ![$driver_inst isDoNotTouch] && $buffer_input ne "" && $buffer_input ne "NULL"} {
      set target $buffer_input
      set box [$driver_inst getBBox]
      set location [list -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
      set ahead 1
    }
  }

  # Setup cost of each choice at the load that its last cell drives, the
  # target pin's Liberty capacitance and 0.5 fF of wire
  set load [expr {[get_property [$target liberty_port] capacitance] + 0.5}]
  set slew [get_property $target slew_max]
  set chosen ""
  foreach choice $flat_choices {
    lassign [flat_delay $choice] fast_delay slow_delay
    if {[flat_cost $choice $load $slew] > $room} break
    set chosen $choice
    if {$fast_delay >= [dict get $need FF] && $slow_delay >= [dict get $need SS]} break
  }
  if {$chosen eq ""} {
    utl::warn FLW 1212 [format "%s needs %.1f ps more at FF for hold read flat, and setup leaves no room for a delay cell" \
      $pin_name [dict get $need FF]]
    incr flat_short
    continue
  }
  lassign [flat_delay $chosen] fast_delay slow_delay
  if {$fast_delay < [dict get $need FF] || $slow_delay < [dict get $need SS]} {
    utl::warn FLW 1213 [format "%s gets %s, short of its hold need of %.1f ps at FF and %.1f ps at SS" \
      $pin_name [join $chosen " and "] [dict get $need FF] [dict get $need SS]]
    incr flat_short
  }
  incr flat_count
  incr flat_ahead $ahead
  set index 0
  foreach cell $chosen {
    incr index
    insert_buffer -buffer_cell $cell -load_pins $target \
      -buffer_name flat_hold_delay${flat_count}_$index -net_name flat_hold_net${flat_count}_$index {*}$location
    incr flat_cells_added
  }
}
utl::info FLW 1214 "$flat_cells_added delay cells on $flat_count pins for hold read flat, $flat_short pins short of their need"
utl::info FLW 1233 "$flat_ahead pins take their delay cells ahead of a buffer that drives them alone"
closure_report "after the delay cells for hold read flat"

set hold_margin $::env(TOP_CLOSURE_HOLD_MARGIN)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
closure_report "after func hold repair"

# Shift mode times a 10 ns period, so its hold repair may delay a path
# that is short of hold in shift mode alone but close to its setup limit in
# func: on R38's database it put two 110 ps delay cells after the reset
# bypass on the path into slices_active, which then missed func setup by
# 188 ps. The nets of every func path within 120 ps of its setup limit are
# held while shift mode is repaired; a shift miss behind them is left to
# the report.
set guarded {}
foreach path [find_timing_paths -path_delay max -slack_max 120 -group_path_count 1000000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
}
utl::info FLW 1206 "[llength $guarded] nets of func paths within 120 ps of setup held through the shift repair"
closure_mode shift
closure_report "shift"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
closure_report "after shift hold repair"
foreach net $guarded {
  $net setDoNotTouch 0
}
closure_mode func
closure_report "func, after shift hold repair"

# Each scan outlet drives its scan_out pin through one port buffer. An
# outlet that hold repair leaves short gets a delay cell ahead of that
# buffer, up to three.
set delays 0
foreach round {1 2 3} {
  set short {}
  foreach path [find_timing_paths -path_delay min -to [get_ports scan_out*] -corner $fast \
                  -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path endpoint]]
  }
  if {![llength $short]} break
  foreach port $short {
    regexp {\[(\d+)\]} $port -> bit
    set box    [[$block findInst scan_out_buffer$bit] getBBox]
    set dbu    [$block getDefUnits]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins scan_out_buffer$bit/A] \
      -buffer_name scan_out_delay${bit}_$round -net_name scan_out_delayed${bit}_$round \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr delays
  }
}
utl::info FLW 1202 "$delays delay cells ahead of the scan_out buffers"
closure_mode shift
closure_report "shift, after every repair"
closure_mode func
closure_report "func, after every repair"

# ============================================================================
# Legalisation and global routes
# ============================================================================

foreach inst $held {
  $inst setDoNotTouch 0
}
eco_legalise $block $closure_before
set changed_cells [eco_changed_cells $block $closure_before]
# Routed whole, the clock nets that the outlets' delay cells and the moved
# registers change are routed again with all the others
set touched [eco_clear_nets $block {} [eco_changed_nets $block $closure_before] \
  [expr {$::env(TOP_CLOSURE_ROUTE) eq "whole"}]]
set clock_nets [llength [lmap {name net} $touched { expr {[$net getSigType] eq "CLOCK" ? $name : [continue]} }]]
utl::info FLW 1210 "$clock_nets of the changed nets are clock nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_closure_congestion.rpt
utl::info FLW 1203 "[llength $changed_cells] cells new, resized or moved; [dict size $touched] nets to route again"

set file [open $::env(RESULTS_DIR)/5_closure.cells w]
puts $file [join [lsort $changed_cells] "\n"]
close $file

# ============================================================================
# Routes
# ============================================================================

# Two ways to route the changes. In windows, only the changed nets are
# routed, each window in a crop of the top (eco_closure_route.tcl). On R38's
# database a window of 1,092 nets held 66,458 cells, took 21 GB, and
# stopped in its first pass on a pin of an unchanged net without an access
# point (DRT-1231). Whole, every net keeps its global route, every wire is
# taken out, and the stock detailed route and fill stages route the top
# again from 5_1_grt.odb of this variant, as the base's own route did.
if {$::env(TOP_CLOSURE_ROUTE) eq "windows"} {
  eco_keep_guides $block $touched
  set windows [eco_write_windows $block [dict keys $touched] $::env(TOP_CLOSURE_WINDOW_UM) \
    $::env(RESULTS_DIR)/5_closure.windows]
  utl::info FLW 1204 "$windows routing windows"
  write_db $::env(RESULTS_DIR)/5_closure_grt.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_closure_grt.sdc
} elseif {$::env(TOP_CLOSURE_ROUTE) eq "whole"} {
  set wires 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 1207 "[llength $unguided] nets have no global route, such as [lrange $unguided 0 4]"
  }
  utl::info FLW 1208 "$wires nets lose their wires; every net keeps its global route"
  write_db $::env(RESULTS_DIR)/5_1_grt.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
} else {
  utl::error FLW 1209 "TOP_CLOSURE_ROUTE is $::env(TOP_CLOSURE_ROUTE), neither windows nor whole"
}
