# ============================================================================
# fabric_timing.tcl: parasitics, constraints and fabric path slack
# ============================================================================

set ::fabric_sdc [file join [file dirname [file normalize [info script]]] rsc_top_eco.sdc]

# The port delays count from the mean clock arrival, so the constraints are
# read on the parasitics, and the parasitics again after the loads
proc read_parasitics {spef} {
  foreach pass {constraints parasitics} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    if {$pass eq "constraints"} {
      set ::clock_tree_built 1
      source $::fabric_sdc
    }
  }
}

# Worst setup and hold slack, in ps, of the paths from and to the fabric
# ports
proc fabric_slack {} {
  set inputs  [get_ports fab* -filter "direction == input"]
  set outputs [get_ports fab* -filter "direction == output"]
  set worst [dict create max 1e6 min 1e6]

  # Each search frees the paths of the one before
  foreach type {max min} {
    foreach ends [list [list -from $inputs] [list -to $outputs]] {
      foreach path [find_timing_paths -path_delay $type {*}$ends -group_path_count 1] {
        dict set worst $type [expr {min([dict get $worst $type], [get_property $path slack])}]
      }
    }
  }
  return $worst
}

proc report_fabric {label} {
  set worst [fabric_slack]
  utl::info FLW 1101 [format "%s: fabric ports at 550 ps, setup %.1f ps, hold %.1f ps" \
    $label [dict get $worst max] [dict get $worst min]]
  report_checks -path_delay max -from [get_ports fab* -filter "direction == input"] -format end \
    -group_path_count 3 -digits 1
  report_checks -path_delay max -to [get_ports fab* -filter "direction == output"] -format end \
    -group_path_count 3 -digits 1
  report_checks -path_delay min -through [get_ports fab*] -format end -group_path_count 3 -digits 1
  return $worst
}

# ============================================================================
# Hold read flat
# ============================================================================

# fabric_flat.tcl lists the hold read flat across the levels through each
# top buffer and delay cell on the fabric paths, from the base. This
# session times the slices by their views, which read hold through a slice
# too well (review row L28), so its own slack does not bound a change.
# What a change takes is counted here instead: a listed cell's hold read
# flat stands at its listed figure less what this session's hold at the
# cell's output has lost since the lists were read. The timer takes that
# loss from the cells' tables at their loads and slews, and it counts every
# change on the cell's paths, its neighbours' too.
proc flat_hold_read {lists} {
  set ::flat_hold_margin [expr {double($::env(ECO_FLAT_HOLD_MARGIN))}]
  set ::flat_hold [dict create]
  foreach list $lists {
    if {![file isfile $list]} {
      utl::error FLW 1150 "the flat hold list $list does not exist"
    }
    set file [open $list r]
    foreach line [split [string trim [read $file]] "\n"] {
      set fields [split $line " "]
      if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
        utl::error FLW 1151 "$list: unreadable line '$line'"
      }
      lassign $fields pin corner mode slack
      if {![dict exists $::flat_hold $pin] || $slack < [dict get $::flat_hold $pin]} {
        dict set ::flat_hold $pin $slack
      }
    }
    close $file
  }
  if {![dict size $::flat_hold]} {
    utl::error FLW 1152 "the flat hold lists [join $lists {, }] name no cell"
  }
  set ::flat_hold_start [dict create]
  dict for {name slack} $::flat_hold {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 1153 "$name of the flat hold lists is not in the design"
    }
    dict set ::flat_hold_start $name [get_property $pin slack_min]
  }
  set ::flat_hold_unlisted 0
  utl::info FLW 1154 [format "hold read flat at %d fabric path cells, margin %.1f ps" \
    [dict size $::flat_hold] $::flat_hold_margin]
}

# Hold read flat at a listed output pin as it stands now. A pin that this
# session leaves untimed keeps its listed figure, and flat_hold_swap
# changes no cell there.
proc flat_hold_now {name} {
  set start [dict get $::flat_hold_start $name]
  set flat  [dict get $::flat_hold $name]
  if {$flat >= 1e20 || $start >= 1e20} {
    return $flat
  }
  return [expr {$flat + [get_property [sta::find_pin $name] slack_min] - $start}]
}

# The cell takes the given master, and keeps it only where its hold read
# flat stays at the margin or above. Returns 1 where the change stands.
proc flat_hold_swap {name cell} {
  set pin $name/Y
  if {![dict exists $::flat_hold $pin]} {
    incr ::flat_hold_unlisted
    utl::warn FLW 1155 "$name is on a fabric path but in no flat hold list, and keeps its master"
    return 0
  }
  if {[dict get $::flat_hold_start $pin] >= 1e20 && [dict get $::flat_hold $pin] < 1e20} {
    return 0
  }
  set inst   [sta::find_instance $name]
  set master [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  replace_cell $inst $cell
  if {[flat_hold_now $pin] >= $::flat_hold_margin} {
    return 1
  }
  replace_cell $inst $master
  return 0
}

# Worst hold read flat over the listed cells; with a path, the figures go
# to a list of the same form for the next session
proc flat_hold_report {label {path ""}} {
  set worst 1e30
  set worst_pin ""
  set lines {}
  dict for {name slack} $::flat_hold {
    set now [flat_hold_now $name]
    lappend lines [format "%s FF both %.1f" $name $now]
    if {$now < $worst} {
      set worst $now
      set worst_pin $name
    }
  }
  if {$path ne ""} {
    set file [open $path w]
    puts $file [join $lines "\n"]
    close $file
  }
  utl::info FLW 1156 [format "%s: hold read flat at the fabric path cells at least %.1f ps (%s)" \
    $label $worst $worst_pin]
}

# Each buffer or delay cell that a fabric input drives, on a path within the
# margin (ps), takes the next faster threshold voltage, in up to three
# rounds, where its hold read flat allows it (flat_hold_swap). The
# footprint and the wires stay. Returns the numbers of swaps made and
# refused.
proc fabric_faster {block margin} {
  set faster {_R _L _L _SL}
  set swapped 0
  set refused {}
  foreach round {1 2 3} {
    set names {}
    foreach path [find_timing_paths -path_delay max -from [get_ports fab* -filter "direction == input"] \
                    -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        lappend names [get_full_name [$pin instance]]
      }
    }
    set changed 0
    foreach name [lsort -unique $names] {
      if {$name in $refused} continue
      set inst   [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^((?:BUF|HB)\w+_ASAP7_75t)(_R|_L)$} $master -> base flavor]} continue
      set cell [lindex [get_lib_cells -quiet */$base[dict get $faster $flavor]] 0]
      if {$cell eq "" || [$inst isDoNotTouch]} continue
      if {[flat_hold_swap $name $cell]} {
        incr changed
        incr swapped
      } else {
        lappend refused $name
      }
    }
    if {!$changed} break
  }
  return [list $swapped [llength $refused]]
}
