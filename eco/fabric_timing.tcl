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

