# ============================================================================
# fabric_pins.tcl: response pins of slices 2 and 3 moved west
# ============================================================================

# The changed nets are routed in detail by fabric_route.tcl, in a window of
# the top without the timer and its parasitics, and fabric_splice.tcl copies
# their wires back.

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow rsc_top geometry.tcl]
source [file join $eco_dir fabric_timing.tcl]
source [file join $eco_dir window_route.tcl]
source [file join $eco_dir channel_supply.tcl]

# The base revision is the closure ECO's final database (variant closure)
set base_variant $::env(ECO_BASE_VARIANT)
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$base_variant/6_final.odb ../$base_variant/6_final.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set base_spef [file join [file dirname $::env(RESULTS_DIR)] $base_variant 6_final.spef]

# ============================================================================
# Parasitics and constraints
# ============================================================================

read_parasitics $base_spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_fabric "base pins"

# ============================================================================
# Snapshot
# ============================================================================

# Each cell's master and place, to find what the repair changes
set before [eco_snapshot $block]

# ============================================================================
# Pin moves
# ============================================================================

set m5     [$tech findLayer M5]
set grid_x [[$block findTrackGrid $m5] getGridX]
set pitch  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set shift  [expr {round($::top_eco_shift * $dbu / $pitch) * $pitch}]
utl::info FLW 1102 "response pins move [expr {$shift / double($dbu)}] um west, [expr {$shift / $pitch}] M5 tracks"

# M5 spans of the south edge that a moved pin must keep a pitch away from:
# every other die pin, and the supply shapes within 1 um of the edge
set moving [get_ports {fab2_rsp_* fab3_rsp_*}]
set moving_names [lmap port $moving {get_full_name $port}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $moving_names} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMin] == 0} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box yMin] < $dbu} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Pins of each slice in base order, west to east
set moved_nets {}
foreach slice {2 3} {
  set inst  [$block findInst u_slice$slice]
  set west  [[$inst getBBox] xMin]
  set half  [expr {([[$inst getBBox] xMax] - $west) / 2}]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {![string match fab${slice}_rsp_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pins [list [$bterm getName] [$box xMin] [$box xMax] [$box yMax]]
  }
  set pins [lsort -integer -index 1 $pins]

  set last -1
  foreach pin $pins {
    lassign $pin name x_min x_max y_max
    set new_min [expr {$x_min - $shift}]
    set new_max [expr {$x_max - $shift}]

    # In the free west half of the slice's south span, clear of other pins
    # and supply shapes, and in base order
    if {$new_min < $west || $new_max > $west + $half} {
      utl::error FLW 1103 "$name would leave the west half of u_slice$slice"
    }
    foreach span $taken {
      lassign $span from to
      if {$new_max + $pitch > $from && $new_min - $pitch < $to} {
        utl::error FLW 1104 "$name at [expr {$new_min / double($dbu)}] um is within a pitch of another M5 shape"
      }
    }
    if {$new_min <= $last} {
      utl::error FLW 1105 "$name is out of order"
    }
    set last $new_max

    place_pin -pin_name $name -layer M5 \
      -location [list [expr {($new_min + $new_max) / 2.0 / $dbu}] [expr {$y_max / 2.0 / $dbu}]] \
      -pin_size [list [expr {($x_max - $x_min) / double($dbu)}] [expr {$y_max / double($dbu)}]]

    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] != $new_min || [$box xMax] != $new_max || [$box getTechLayer] ne $m5} {
      utl::error FLW 1106 "$name did not land at [expr {$new_min / double($dbu)}] um on M5"
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 1} {
      utl::error FLW 1107 "[$net getName] is not a port net with one load"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend moved_nets $net
  }
}
utl::info FLW 1108 "[llength $moved_nets] response pins moved"

# Supply stubs in the gaps between the moved pins (channel_supply.tcl),
# while the moved nets have no wires
channel_supply_stubs $block {2 3} $moving_names

# Each moved pin gets a buffer beside it, ahead of the port net's loads,
# so that the 40 um jog back to the base's port buffers is driven from
# inside the top and not by the outside driver (a BUFx2 in the
# constraints). Without it, R71's extracted session read 42.3 ps at the
# port and 38.6 ps in the first buffer, with 83 ps of slew, on
# fab3_rsp_data[69] (13.3 fF of jog), and -13.4 ps of setup, where the
# global routes had read +30.0 ps. The buffers are new cells, so no base
# cell moves; each is legalised with every unchanged cell held, ahead of
# the global route.
#
# The buffers go above their pins, spread over the south channel's rows
# in turn, west to east: a pin's buffer takes the row of its place in the
# order, modulo the rows used. The channel's rows take their supply from
# M5 stubs of the grid, which leave a span of about 50 um free in each
# slice's west half for the moved pins; on the rows nearest the pins,
# R71's 594 buffers drew their current along the M1 and M2 rails of three
# rows across those spans, and the sign-off read 11.7% of drop on VDD and
# 14.2% on VSS there (limit 2.4%). On 32 rows, R73's sign-off read 2.57% on
# VSS at a buffer in the middle of slice 3's span, where R72's base already
# drops 6.8 mV. On 40 rows (run R74) it read 3.63% on VDD and 3.32% on VSS:
# the upper rows hold the base's delay cells, and the legaliser piled 35 of
# the buffers of that span onto the highest rail (y 9.72 um). A copy of
# R73 with its buffers moved onto 40 rows had read 1.76%, but moving cells
# without routing them again cut their wires' load, and so their power, to
# 0.39 mW from R74's 0.97 mW, so that trial did not stand for the layout.
# The spans now take supply stubs between the moved pins (above), and the
# buffers stay on 32 rows.
set pin_buffer BUFx4f_ASAP7_75t_SL
set pin_buffer_rows 32
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set pin_buffers 0
set order 0
foreach net $moved_nets {
  set bterm [lindex [$net getBTerms] 0]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set slice_bottom [[[$block findInst u_slice[string index [$bterm getName] 3]] getBBox] yMin]
  set y    [expr {$core_bottom + (1 + $order % $pin_buffer_rows) * $row_height}]
  if {$y + 2 * $row_height > $slice_bottom} {
    utl::error FLW 1148 "[$bterm getName]'s buffer row at [expr {$y / double($dbu)}] um meets the slice"
  }
  incr order
  set load [lindex [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }] 0]
  insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins $load] \
    -buffer_name fabric_pin_buffer -net_name fabric_pin_net -location [list $x [expr {$y / double($dbu)}]]
  incr pin_buffers
}
global_connect
remove_fillers
eco_legalise $block $before
filler_placement $::env(FILL_CELLS)
check_placement -verbose
utl::info FLW 1145 "$pin_buffers $pin_buffer buffers beside the moved pins"

# ============================================================================
# Global route
# ============================================================================

# Every net is routed globally on the moved pins, and the fabric paths are
# timed on those routes. Only the changed nets keep their guides below.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
set worst [report_fabric "moved pins, global routes"]

# ============================================================================
# Repair
# ============================================================================

# The base's delay cells for hold read flat across the slices sit on the
# fabric response paths as well, sized within the setup room of the base's
# 450 ps budget. On a path that misses setup at 550 ps they step down a
# size at a time (HB4 to HB1), which gives back part of the flat hold that
# they were added for. R68's first session read -69.2 ps on these paths
# before any step.
#
# Both the steps and the threshold swaps below work to a setup margin on
# the global routes, since the routes' estimate undercounts the moved
# pins' jogs: on R69, the session read +1.6 ps after its swaps where the
# extracted session read -25.8 ps on the same paths (run R71).
#
# A step or a swap stands only where the cell keeps its hold read flat
# (flat_hold_swap, from the base's flat lists of fabric_flat.tcl); this
# session's timing through the slices' views does not bound them.
flat_hold_read [list $::env(RESULTS_DIR)/5_eco_flat_hold_func.txt $::env(RESULTS_DIR)/5_eco_flat_hold_shift.txt]
set setup_margin 30.0
set stepped 0
set step_refused {}
foreach round {1 2 3} {
  set names {}
  foreach path [find_timing_paths -path_delay max -to [get_pins u_slice*/fab_rsp_*] -slack_max $setup_margin \
                  -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[string match flat_hold_delay* $name] && $name ni $names && $name ni $step_refused} {
        lappend names $name
      }
    }
  }
  set changed 0
  foreach name $names {
    set master [[[$block findInst $name] getMaster] getName]
    if {![regexp {^HB([2-4])xp67_ASAP7_75t_R$} $master -> size]} continue
    if {[flat_hold_swap $name [lindex [get_lib_cells */HB[expr {$size - 1}]xp67_ASAP7_75t_R] 0]]} {
      incr changed
    } else {
      lappend step_refused $name
    }
  }
  incr stepped $changed
  if {!$changed} break
}
utl::info FLW 1140 [format "%d size steps down on the delay cells of fabric response paths short of setup, %d refused by the flat hold bound" \
  $stepped [llength $step_refused]]
set worst [report_fabric "after the delay cells' steps"]

# A fabric path that still misses its budget takes faster threshold
# voltages on its buffers and delay cells (fabric_faster), which keeps
# every footprint. The resizer's repair_timing is not used here: on R67's
# database it stopped in its buffer removal (signal 11 in
# Resizer::stitchTrees), and with buffer removal skipped it stopped on
# EST-0104 ("inconsistent parasitics state") in four trial sessions
# (build/scratch/s14/eco_est_v1.tcl to v4.tcl: extracted parasitics read or
# not, the incremental global route started before the repair or not, the
# estimate made again after the size steps or not).
set swapped 0
if {[dict get $worst max] < $setup_margin} {
  lassign [fabric_faster $block $setup_margin] swapped swap_refused
  utl::info FLW 1143 "$swapped fabric port buffers and delay cells on a faster threshold voltage, $swap_refused refused by the flat hold bound"
  set worst [report_fabric "after the threshold swaps"]
}
if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
  utl::warn FLW 1144 [format "fabric paths miss on the global routes: setup %.1f ps, hold %.1f ps" \
    [dict get $worst max] [dict get $worst min]]
}
utl::info FLW 1158 "$::flat_hold_unlisted fabric path cells in no flat hold list"
flat_hold_report "after the steps and swaps" $::env(RESULTS_DIR)/5_eco_grt_flat_hold.txt

# The stepped delay cells are narrower, so the rows are legalised and
# filled again with every unchanged cell held, and the nets that the
# legaliser moves get new global routes
if {$stepped} {
  global_route -start_incremental
  remove_fillers
  eco_legalise $block $before
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
  report_fabric "after legalisation"
}

# ============================================================================
# Changed nets
# ============================================================================

# Nets of every new, resized or moved cell, and the moved pins' nets
set touched [dict create]
foreach net $moved_nets {
  dict set touched [$net getName] $net
}
set changed_cells [eco_changed_cells $block $before]
set touched [eco_clear_nets $block {} [dict merge $touched [eco_changed_nets $block $before]]]
utl::info FLW 1110 "[llength $changed_cells] cells new, resized or moved; [dict size $touched] nets to route again"

# Nets that lost their wires in the session without a change of their own.
# R71's third pass left 597 such nets without a wire (among them
# slices_active's output and the inputs of delay cells that only changed
# threshold), which its sign-off found without parasitics; the session's
# incremental global route is the likely cause, as in the slice's ECO
# (FLW-1040), but it was not traced. They are routed again with the
# changed nets.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  dict set touched [$net getName] $net
  incr unwired
}
utl::info FLW 1146 "$unwired unchanged nets without a wire, routed again with the changed nets"

# ============================================================================
# Guides
# ============================================================================

eco_keep_guides $block $touched

# ============================================================================
# Result
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_grt.sdc
set file [open $::env(RESULTS_DIR)/5_eco_grt.nets w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
