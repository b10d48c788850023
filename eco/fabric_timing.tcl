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


# Each buffer or delay cell that a fabric input drives, on a path within the
# margin (ps), takes the next faster threshold voltage, in up to three
# rounds. The footprint and the wires stay. Returns the number of swaps.
proc fabric_faster {block margin} {
  set faster {_R _L _L _SL}
  set swapped 0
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
      set inst   [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^((?:BUF|HB)\w+_ASAP7_75t)(_R|_L)$} $master -> base flavor]} continue
      set cell [lindex [get_lib_cells -quiet */$base[dict get $faster $flavor]] 0]
      if {$cell eq "" || [$inst isDoNotTouch]} continue
      replace_cell [sta::find_instance $name] $cell
      incr changed
      incr swapped
    }
    if {!$changed} break
  }
  return $swapped
}
