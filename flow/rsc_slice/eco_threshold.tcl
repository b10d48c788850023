# ============================================================================
# eco_threshold.tcl: threshold swaps on the routed slice
# ============================================================================

# Every cell keeps its place, footprint and wires, so the routed slice stays
# routed. The repair of eco.tcl needs a new detailed route of the whole
# slice, whose first pass outgrew the 12 GB that this machine leaves beside
# the top's router (run R37).

source [file join [file dirname [file normalize [info script]]] eco_steps.tcl]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set margin 10

# Parasitics
set eco_spef $::env(RESULTS_DIR)/5_4_eco_threshold.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
read_parasitics $eco_spef

# ============================================================================
# Helpers
# ============================================================================

set flavors {R L SL}

proc flavor {inst} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    return $flavor
  }
  return ""
}

# One step slower or faster, or "" at the end of the list
proc step {flavor direction} {
  set index [expr {[lsearch $::flavors $flavor] + $direction}]
  if {$index < 0 || $index >= [llength $::flavors]} {
    return ""
  }
  return [lindex $::flavors $index]
}

proc swap {inst flavor} {
  # Held cells keep their master: the port buffers of port_buffers.tcl are
  # dont_touch, and run R59's ECO stopped on one (ODB-0368)
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set name [regsub {_(R|L|SL)$} [[$inst getMaster] getName] "_$flavor"]
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    return 0
  }
  replace_cell [sta::find_instance [$inst getName]] $cell
  return 1
}

proc worst {type} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $type]]
}

proc hold_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

proc hold_misses {} {
  return [sta::endpoint_violation_count min]
}

# The line select copies' latest clock arrival after the mean of every
# register, the measure of the sign-off port skew check
proc select_offset {} {
  lassign [::clock_arrival::measure clk] name pins means
  set latest -1e6
  dict for {corner mean} $means {
    dict for {pin corners} $pins {
      if {[string match "line_select*" [sta::get_full_name [$pin instance]]]} {
        set latest [expr {max($latest, [dict get $corners $corner] - $mean)}]
      }
    }
  }
  return [sta::time_sta_ui $latest]
}

proc report_stage {label} {
  puts "ECO $label"
  puts "ECO $label setup [format %.1f [worst max]] ps, hold [format %.1f [worst min]] ps"
  puts "ECO $label line select copies up to [format %.1f [select_offset]] ps after the mean"
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# ============================================================================
# Before
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
report_stage "before"
set setup_start [worst max]
set hold_start  [worst min]

# ============================================================================
# Clock leaves of the line select copies
# ============================================================================

# The select copies hang on two far leaves (run R17). Their leaf buffers and
# the branch buffer above them go to SLVT where that brings the copies
# nearer the mean without a new hold miss.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match "line_select*" [$inst getName]]} continue
  set leaf [driver [$inst findITerm CLK]]
  if {$leaf ne "NULL" && $leaf ni $leaves} {
    lappend leaves $leaf
  }
}
set candidates $leaves
foreach leaf $leaves {
  set branch [driver [$leaf findITerm A]]
  if {$branch ne "NULL" && $branch ni $candidates} {
    lappend candidates $branch
  }
}
# The measure is the latest copy of all, so a leaf whose copies are not
# the latest gains nothing until the others have come forward: run R54c
# left a leaf in RVT behind one in SLVT (at 54.6 ps). The candidates are
# tried again while a pass changes some.
foreach pass {1 2 3} {
  set changed 0
  foreach buffer $candidates {
    if {[flavor $buffer] eq "SL"} continue
    set offset [select_offset]
    set hold   [worst min]
    set misses [hold_misses]
    set old    [flavor $buffer]
    if {![swap $buffer SL]} continue
    set new_offset [select_offset]
    if {$new_offset < $offset - 0.5 && [worst min] >= min($hold, 0.0) && [hold_misses] <= $misses} {
      utl::info FLW 980 "[$buffer getName] to SLVT, select copies [format %.1f $offset] to [format %.1f $new_offset] ps after the mean"
      incr changed
    } else {
      swap $buffer $old
    }
  }
  if {!$changed} break
}

# ============================================================================
# Slew
# ============================================================================

# Scan flops drive the lockup latches over long wires. Their drivers go one
# threshold faster at a time while the slew limit is missed.
foreach round {1 2} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]

  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ni $drivers} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  if {![llength $drivers]} break
  foreach inst $drivers {
    set old    [flavor $inst]
    set faster [step $old 1]
    set pin    [output_pin $inst]
    set hold   [through $pin min]
    if {$faster eq "" || ![swap $inst $faster]} continue
    if {[through $pin min] < min($hold, $margin)} {
      swap $inst $old
      continue
    }
    utl::info FLW 979 "[$inst getName] to $faster for slew"
  }
}

# ============================================================================
# Setup
# ============================================================================

# The resizer's own threshold move stops in the global router's callback
# on a database without global routes (signal 11), so the cells on each
# path within the setup margin go one threshold faster here, while no path
# through them falls short of hold.
set faster_cells 0
foreach round {1 2 3 4} {
  set cells {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[flavor $inst] in {R L} && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }

  set changed 0
  foreach inst $cells {
    set pin   [output_pin $inst]
    set setup [through $pin max]
    if {$setup >= $margin} continue
    set hold  [through $pin min]
    set old   [flavor $inst]
    if {![swap $inst [step $old 1]]} continue
    if {[through $pin min] < min($hold, $margin) || [through $pin max] <= $setup} {
      swap $inst $old
      continue
    }
    incr changed
  }
  incr faster_cells $changed
  utl::info FLW 976 "setup round $round: $changed of [llength $cells] cells one threshold faster, setup [format %.1f [worst max]] ps"
  if {!$changed} break
}

# ============================================================================
# Hold
# ============================================================================

# Cells on paths within the hold margin go one threshold slower while every
# path through them keeps the given setup margin. The fabric inputs' port
# buffers are LVT delay cells.
proc hold_round {setup_margin} {
  set slowed 0
  foreach round {1 2 3} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -slack_max $::margin -group_path_count 2000 -endpoint_path_count 1] {
      lappend ends $end
    }
    set cells {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin  [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {[$inst findITerm CLK] eq "NULL" && [flavor $inst] ne "R" && $inst ni $cells} {
            lappend cells $inst
          }
        }
      }
    }
    set changed 0
    foreach inst $cells {
      set pin    [output_pin $inst]
      set hold   [through $pin min]
      if {$hold >= $::margin} continue
      set old    [flavor $inst]
      set slower [step $old -1]
      if {$slower eq "" || ![swap $inst $slower]} continue
      if {[through $pin max] < $setup_margin || [through $pin min] <= $hold} {
        swap $inst $old
        continue
      }
      incr changed
    }
    incr slowed $changed
    if {!$changed} break
  }
  utl::info FLW 978 "$slowed cells one threshold slower for hold, setup margin $setup_margin ps"
}

hold_round $margin

# ============================================================================
# Hold at the input ports: capture leaves
# ============================================================================

# An input port's hold budget counts from the register nearest the mean, so
# a port register on a late leaf needs that lateness in delay cells. Run
# R59's fabric response registers hung on a leaf 40 ps after that register
# at FF, and with one HB4 delay cell their inputs missed hold by up to
# 9.1 ps at sign-off (41 endpoints). The leaf buffers of the port registers
# that miss hold go one threshold faster, which brings those registers
# nearer the mean, where that mends hold without a new setup miss or more
# hold misses.
# This session reads setup about 3 ps better than sign-off does (run R59b:
# +0.6 ps here, -2.2 ps at sign-off), so a swap keeps setup_guard.
set setup_guard 4.0
set port_leaves 0
foreach pass {1 2} {
  set leaves {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} continue
    set reg [sta::sta_to_db_inst [[get_property $end endpoint] instance]]
    set clock_pin [$reg findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set leaf [driver $clock_pin]
    if {$leaf ne "NULL" && $leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
  set changed 0
  foreach leaf $leaves {
    set old    [flavor $leaf]
    set faster [step $old 1]
    set hold   [worst min]
    set total  [hold_tns]
    set misses [hold_misses]
    set setup  [worst max]
    if {$faster eq "" || ![swap $leaf $faster]} continue
    if {[hold_tns] > $total + 0.1 && [worst min] >= $hold && [hold_misses] <= $misses &&
        [worst max] >= min($setup, $setup_guard)} {
      utl::info FLW 1030 "[$leaf getName] to $faster for input hold, hold TNS [format %.1f $total] to [format %.1f [hold_tns]] ps, worst [format %.1f [worst min]] ps"
      incr changed
    } else {
      swap $leaf $old
    }
  }
  incr port_leaves $changed
  if {!$changed} break
}
utl::info FLW 1031 "$port_leaves clock leaves one threshold faster for input hold"

# The hold misses that remain go to data cells again, now down to the
# setup guard: an input port's window between the SS setup budget and the
# FF hold budget is a few ps wide where its register's leaf moves against
# the reference register between the corners (run R59b: setup -2.2 ps and
# hold -5.3 ps on fabric response inputs)
hold_round $setup_guard

report_stage "after"

# ============================================================================
# Checks
# ============================================================================

# Not one cell may move or change its outline
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 977 "$moved cells moved or changed outline, [llength [$block getInsts]] cells against [dict size $before]"
}

# Extraction wrote every wire again in its own order and dropped the
# router's patches, so the new masters go onto a fresh copy of the routed
# database, whose wires stay as routed.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_3_fillcell.odb
set routed_block [[$routed getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set copy   [$routed_block findInst [$inst getName]]
  if {[[$copy getMaster] getName] ne $master} {
    $copy swapMaster [$routed findMaster $master]
    incr swapped
  }
}
utl::info FLW 975 "$swapped cells given another threshold"

odb::write_db $routed $::env(RESULTS_DIR)/5_4_eco_threshold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_threshold.sdc
