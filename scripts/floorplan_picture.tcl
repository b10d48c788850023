# ============================================================================
# floorplan_picture.tcl: dump the top's floorplan for its picture
# ============================================================================

set odb_file  [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : ""}]
set dump_file [expr {[info exists ::env(PICTURE_DUMP)] ? $::env(PICTURE_DUMP) : ""}]

if {![file isfile $odb_file]} {
  puts "ERROR  database '$odb_file' does not exist"
  exit 1
}
if {$dump_file eq ""} {
  puts "ERROR  PICTURE_DUMP is not set"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

proc box_um {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set dump [open $dump_file w]
puts $dump "# [file normalize $odb_file]"
puts $dump "die [box_um [$block getDieArea]]"

# ============================================================================
# Instances
# ============================================================================

set units {
  u_request_splitter u_request_table u_credit_pool u_order_scoreboard
  u_completion_combiner u_register_port u_reset_control
}

set counts [dict create]
set unknown 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }

  # Partitions and macros
  if {$type eq "BLOCK"} {
    switch -- [$master getName] {
      rsc_slice          { set kind slice }
      fakeregfile_128x64 { set kind macro }
      default {
        puts "ERROR  block $name of unknown master [$master getName]"
        incr unknown
        continue
      }
    }
    puts $dump "$kind $name [box_um [$inst getBBox]]"
    dict incr counts $kind
    continue
  }

  # Cells by unit, the rest by the name the flow gave them
  if {[regexp {^(u_[a-z_]+)/} $name -> prefix]} {
    if {$prefix ni $units} {
      puts "ERROR  cell $name in unknown unit $prefix"
      incr unknown
      continue
    }
    set group [string range $prefix 2 end]
  } elseif {[regexp {^(clkbuf|clkload|delaybuf)|clock} $name]} {
    set group clock_tree
  } elseif {[string match scan_* $name]} {
    set group scan
  } elseif {[string match spare_* $name]} {
    set group spare
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set group port_buffer
  } else {
    set group other
  }
  puts $dump "cell $group [box_um [$inst getBBox]]"
  dict incr counts $group
}

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^rp_} $name]} {
    set group root_port
  } elseif {[regexp {^fab([0-9])_} $name -> slice]} {
    set group fabric$slice
  } elseif {[regexp {^csr_} $name]} {
    set group register_port
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    set group scan_test
  } elseif {$name in {clk rst_n reg_clk reg_rst_n}} {
    set group clock_reset
  } else {
    puts "ERROR  pin $name in no group"
    incr unknown
    continue
  }

  # A pin is on the edge that its box touches
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } else {
    puts "ERROR  pin $name is not on the die edge"
    incr unknown
    continue
  }
  puts $dump "pin $group $edge [box_um $box]"
  dict incr counts pin
}
close $dump

dict for {group count} $counts {
  puts [format "%-22s %7d" $group $count]
}
if {$unknown > 0} {
  puts "ERROR  $unknown objects could not be placed in a group"
  exit 1
}
puts "wrote $dump_file"
