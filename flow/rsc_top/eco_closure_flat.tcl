# ============================================================================
# eco_closure_flat.tcl: hold across the levels, for the closure ECO
# ============================================================================

# The slices' Liberty views give each output one clock-to-output arc, the
# latest of its internal paths, so the top reads hold through a slice as if
# its fastest path were its slowest. At FF, line data from a slice's
# register reached the completion combiner 90 ps sooner than slice 0's
# view of line_even_out[507] gave (run R62): hold -29.3 ps read flat, +57.0
# ps through the view. This session reads both levels flat, one corner and
# mode a session, and lists each top pin where a delay cell mends a flat
# hold miss: the register's data pin at the top, or the slice input pin
# through which a path enters its endpoint's slice.

source [file join [file dirname [file normalize [info script]]] .. .. scripts flat_design.tcl]

set margin [setting FLAT_HOLD_MARGIN 5]
set output $::env(FLAT_HOLD_LIST)

# The top's functional exception on the scan inputs of slices 1 to 3,
# applied through the slice pins as the flat check applies it
if {$mode eq "func"} {
  set scan_pins {}
  for {set index 1} {$index < $slice_count} {incr index} {
    lappend scan_pins {*}[get_pins u_slice$index/scan_in*]
  }
  set_false_path -through $scan_pins
}

# The slice input pin through which a path enters the slice of its
# endpoint, found from the first pin inside that slice: the net on that pin
# is the port's own net inside the slice
proc entry_pin {path slice} {
  set previous ""
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set name [get_full_name $pin]
    if {[string match $slice/* $name] && $previous ne "" && ![string match $slice/* $previous]} {
      set net  [get_full_name [get_nets -of_objects $pin]]
      set port [sta::find_pin $net]
      if {$port eq "" || ![$port is_hierarchical]} {
        return ""
      }
      return $net
    }
    set previous $name
  }
  return ""
}

# A top register whose data pins all keep this much hold read flat, in
# both modes at SS and FF, may take a later clock for setup read flat
# (eco_closure.tcl). Each session lists the top register pins with less.
set room [setting FLAT_SKEW_ROOM 30]
set room_file ""
if {[info exists ::env(FLAT_ROOM_LIST)]} {
  set room_file [open $::env(FLAT_ROOM_LIST) w]
}

set file [open $output w]
set listed_pins {}
set listed 0
set unplaced 0
foreach path [find_timing_paths -path_delay min -slack_max [expr {max($margin, $room)}] \
                -group_path_count 1000000 -endpoint_path_count 1] {
  set end   [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {$room_file ne "" && $slack < $room && [string first / $end] > 0 && ![string match u_slice* $end]} {
    puts $room_file [format "%s %.1f" $end $slack]
  }
  if {$slack >= $margin} continue
  if {[regexp {^(u_slice[0-9]+)/} $end -> slice]} {
    set pin [entry_pin $path $slice]
  } elseif {[string first / $end] > 0} {
    set pin $end
  } else {
    set pin ""
  }
  if {$pin eq ""} {
    puts "WARNING no top pin for a delay cell on the path to $end ([format %.1f $slack] ps)"
    incr unplaced
    continue
  }
  puts $file [format "%s %s %s %.1f %s" $pin $corner $mode $slack $end]
  lappend listed_pins $pin
  incr listed
}
close $file
if {$room_file ne ""} {
  close $room_file
}
puts [format "flat hold at %s in %s: %d endpoints within %.1f ps, %d without a top pin" \
        $corner $mode $listed $margin $unplaced]

# Top registers short of setup read flat. The slices' views read the line
# select paths from slice 3 through the line bus feedthroughs of all four
# slices into the order scoreboard about 14 ps better than flat timing
# (run R69: -11.1 ps flat at SS on 15 ready_hit registers, whose top cells
# were already SLVT), so a setup repair through the views leaves them. The
# func session at SS lists each top register data pin below the setup
# margin, with its slack read flat; the closure gives those registers a
# later clock where their hold allows.
if {[info exists ::env(FLAT_SETUP_ENDS)]} {
  set setup_margin [setting FLAT_SETUP_MARGIN 10]
  set file [open $::env(FLAT_SETUP_ENDS) w]
  set ends 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[string first / $name] < 0 || [string match u_slice* $name]} continue
    puts $file [format "%s %.1f" $name [get_property $path slack]]
    incr ends
  }
  close $file
  puts [format "flat setup at %s in %s: %d top register pins within %.1f ps" $corner $mode $ends $setup_margin]
}

# Setup read flat, of every pin that this list or the others name, since
# the slices' views read some paths through all four slices with more setup
# than they have: R67's closure gave 15 scoreboard registers delay cells
# that the views had room for, and flat timing then read setup -12.4 ps at
# SS. The func session at SS writes it, after the other three.
if {[info exists ::env(FLAT_SETUP_LIST)]} {
  set pins $listed_pins
  foreach other $::env(FLAT_SETUP_PINS) {
    set file [open $other r]
    foreach line [split [string trim [read $file]] "\n"] {
      if {$line ne ""} {
        lappend pins [lindex [split $line " "] 0]
      }
    }
    close $file
  }
  # A slice pin's setup is the worst of the cell pins that its net reaches
  # inside the slice
  set file [open $::env(FLAT_SETUP_LIST) w]
  foreach name [lsort -unique $pins] {
    set pin   [sta::find_pin $name]
    set loads [list $pin]
    if {[$pin is_hierarchical]} {
      set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    }
    set setup 1e6
    foreach load $loads {
      set slack [get_property $load slack_max]
      if {[string is double -strict $slack]} {
        set setup [expr {min($setup, $slack)}]
      }
    }
    puts $file [format "%s %.1f" $name $setup]
  }
  close $file
  puts "flat setup at $corner in $mode of [llength [lsort -unique $pins]] pins"
}
