# ============================================================================
# eco_closure_threshold.tcl: last setup and hold misses of the routed
# closure, by threshold swaps
# ============================================================================

# After the closure's repair and its route, R62's final report showed four
# endpoints of the completion combiner at up to -4.0 ps (rp_cpl_data, from
# the run registers through OR5, AND3 and OR4 gates, some of them RVT or
# LVT). A cell one threshold faster keeps its footprint, pins and wires, so
# the routed database stays routed. Cells on the paths within the margin go
# one threshold faster where setup through them gains and hold through them
# stays at least the hold margin, or where it was, if less.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set setup_margin 3.0
set hold_margin  5.0
# Paths from a slice take a wider margin: read flat across the levels, the
# line select path from slice 3 into the order scoreboard missed setup by
# 1.2 ps where this stage had read +3.2 ps through the slices' views (run
# R62, make check-flat-timing)
set slice_margin 8.0
set flavors {R L SL}

# Parasitics of this session's extraction, with the platform's via
# resistances, which the technology LEF leaves at zero. Extraction writes
# every wire again without the router's patches, so the new masters go onto
# a fresh copy of the routed database at the end.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set spef $::env(RESULTS_DIR)/5_closure_threshold.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. .. constraints rsc_top.sdc]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Worst slack over every path group
proc worst {type} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $type -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc through {pin type} {
  set slack [get_property $pin slack_$type]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

# Names of the cells whose outputs lie on the paths of a search, the
# search's arguments given whole. Each search frees the paths of the one
# before, so the names are taken first.
proc cells_on_paths {names args} {
  foreach path [find_timing_paths {*}$args -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [$pin instance]]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# The output pin of a cell, for the slack through it
proc output_pin {inst} {
  set name [$inst getName]
  return [lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? [sta::find_pin $name/[[$iterm getMTerm] getName]] : [continue]}
  }] 0]
}

utl::info FLW 1220 [format "routed closure: setup %.1f ps, hold %.1f ps, %d setup endpoints short" \
  [worst max] [worst min] [sta::endpoint_violation_count max]]

set faster 0
set made_faster [dict create]
foreach round {1 2 3 4} {
  set names [cells_on_paths {} -path_delay max -slack_max $setup_margin]
  set names [cells_on_paths $names -path_delay max -slack_max $slice_margin -from [get_cells u_slice*]]
  set changed 0
  foreach name $names {
    set inst [$block findInst $name]
    # The delay cells for hold read flat are sized to paths that this
    # session's timing reads with slack to spare, so they keep their masters
    if {[string match flat_hold_delay* $name]} continue
    if {$inst eq "NULL" || [$inst isDoNotTouch] ||
        ![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} continue
    set old  [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */${stem}[lindex $flavors [expr {[lsearch $flavors $flavor] + 1}]]] 0]
    if {$cell eq ""} continue
    set pin   [output_pin $inst]
    set setup [through $pin max]
    set hold  [through $pin min]
    replace_cell [sta::find_instance $name] $cell
    if {[through $pin max] <= $setup || [through $pin min] < min($hold, $hold_margin)} {
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$old] 0]
      continue
    }
    dict set made_faster $name 1
    incr changed
  }
  incr faster $changed
  utl::info FLW 1222 [format "setup round %d: %d of %d cells one threshold faster, setup %.1f ps, hold %.1f ps" \
    $round $changed [llength $names] [worst max] [worst min]]
  if {!$changed} break
}
utl::info FLW 1223 "$faster cells one threshold faster"

# Hold misses that the route left. R69's closure had a hold margin of
# 5 ps in its repair session, where the nets of its new clock repeater had
# no parasitics yet; routed, the repeater's wires clocked slices_active
# later, and its data pin missed hold by 1.5 ps at FF. Cells on a path
# within the hold target go one threshold slower where hold through them
# gains and setup through them stays at least the setup margin. A cell
# that the setup rounds made faster is left alone.
set hold_target 1.0
set slower 0
foreach round {1 2 3 4} {
  set names [cells_on_paths {} -path_delay min -slack_max $hold_target]
  set changed 0
  foreach name $names {
    set inst [$block findInst $name]
    # A cell made faster for setup above keeps its new master
    if {[dict exists $made_faster $name]} continue
    if {$inst eq "NULL" || [$inst isDoNotTouch] ||
        ![regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem flavor]} continue
    set old  [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */${stem}[lindex $flavors [expr {[lsearch $flavors $flavor] - 1}]]] 0]
    if {$cell eq ""} continue
    set pin  [output_pin $inst]
    set hold [through $pin min]
    replace_cell [sta::find_instance $name] $cell
    if {[through $pin min] <= $hold || [through $pin max] < $setup_margin} {
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$old] 0]
      continue
    }
    incr changed
  }
  incr slower $changed
  utl::info FLW 1226 [format "hold round %d: %d of %d cells one threshold slower, setup %.1f ps, hold %.1f ps" \
    $round $changed [llength $names] [worst max] [worst min]]
  if {!$changed || [worst min] >= $hold_target} break
}
utl::info FLW 1227 "$slower cells one threshold slower"

# The new masters on a fresh copy of the routed database
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_route.odb
set routed_block [[$routed getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
  set copy [$routed_block findInst [$inst getName]]
  if {$copy eq "NULL"} {
    utl::error FLW 1224 "[$inst getName] is not in the routed database"
  }
  if {[[$copy getMaster] getName] ne [[$inst getMaster] getName]} {
    $copy swapMaster [$routed findMaster [[$inst getMaster] getName]]
    incr swapped
  }
}
if {$swapped != $faster + $slower} {
  utl::error FLW 1225 "$swapped masters differ from the routed database, for [expr {$faster + $slower}] swaps"
}
odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb
