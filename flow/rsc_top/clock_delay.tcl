# ============================================================================
# clock_delay.tcl: placed clock cells and delay cells at a root
# ============================================================================

# Cell driven from a net, placed on the row at or below y (dbu), its output
# on a new clock net named after the cell unless a name is given
proc clock_cell {master name x y input {output_name ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x [expr {$y - $y % 270}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  if {$output_name eq ""} {
    set output_name ${name}_clock
  }
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Delay cell between a root net and the given loads, which move to its
# output, placed as clock_cell places it
proc root_delay_cell {master name x y root loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x [expr {$y - $y % 270}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK

  # Loads first, then the cell's own pins
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $output
  return $inst
}

# Buffers whose instance name matches the pattern, removed from the net
# upwards while each drives nothing else; returns how many came out
proc remove_idle_repeaters {net pattern} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] || ![regexp $pattern [$buffer getName]]} break
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}
