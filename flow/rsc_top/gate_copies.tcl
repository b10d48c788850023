# ============================================================================
# gate_copies.tcl: large clock gates split by location
# ============================================================================

# A clock gate is clocked ahead of its registers by its own delay and the
# tree below it, about 190 ps at SS for 512 registers, and its enable path
# loses that time. A gate of more than 64 registers is split into copies
# of at most 48 registers each, every copy beside its registers, so that
# below each copy the tree is one leaf. Every copy takes the gate's clock,
# enable and test enable.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set gate_limit 64
set copy_size  48

proc load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {iterm x y} into count groups by halving along the wider
# side of each group's box
proc split_loads {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap entry $loads { lindex $entry 1 }]
  set ys [lmap entry $loads { lindex $entry 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set west_count [expr {$count / 2}]
  set west_size  [expr {round([llength $loads] * double($west_count) / $count)}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$west_size - 1}]] $west_count] \
    [split_loads [lrange $sorted $west_size end] [expr {$count - $west_count}]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split  0
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lappend loads [list $iterm {*}[load_centre $iterm]]
  }
  if {[llength $loads] <= $gate_limit} continue

  set groups [split_loads $loads [expr {int(ceil([llength $loads] / double($copy_size)))}]]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x [expr {$y - $y % 270}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr split
}
global_connect
utl::info FLW 998 "$split clock gates split into $copies more copies"
