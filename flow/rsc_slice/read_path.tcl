# ============================================================================
# read_path.tcl: line output register on its bits' rows
# ============================================================================

# Each line output bit feeds the crossing gates of its line bus bits, which
# stand in the central channel on the row of the bit's pins. The global
# placer pulls the register towards the bank read pins at the foot of each
# macro, and a quarter of the lower half spilt below the macros, where its
# read and output wires doubled the vertical demand at the channel's mouth.
# Each bit's register and its two-gate read multiplexer are moved here to
# the row of its bus pins, and the detailed placer legalises them.

global block dbu

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Channel
# ============================================================================

set west_edge ""
set east_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {$west_edge eq "" ? [$box xMax] : max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {$east_edge eq "" ? [$box xMin] : min($east_edge, [$box xMin])}]
  }
}
if {$west_edge eq "" || $east_edge eq ""} {
  utl::error FLW 971 "no buffer macro columns to find the central channel by"
}
set centre [expr {($west_edge + $east_edge) / 2}]

# ============================================================================
# Register bits and their gates
# ============================================================================

# A gate of the bit's own cone drives only that bit
proc single_load_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads 0
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock]} {
    return ""
  }
  return $driver
}

proc move_to {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {u_line_reader\.line_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue

  set bterm [$block findBTerm "line_even_out\[$bit\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 972 "no line bus pin for line output bit $bit"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  move_to $inst $centre $y
  incr moved

  # Read multiplexer, up to three gates deep
  set cone [list $inst]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach gate $cone {
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set driver [single_load_driver $iterm]
        if {$driver eq ""} continue
        move_to $driver $centre $y
        lappend next $driver
        incr moved
      }
    }
    set cone $next
  }
}

if {$moved < 512} {
  utl::error FLW 973 "only $moved line output cells found"
}
utl::info FLW 974 "line output register and read multiplexer: $moved cells moved to their bits' rows"
