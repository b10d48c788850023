# ============================================================================
# scan_chain.tcl: scan flop order, stitching and idle ties
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Order a band of flops, {inst x y} lowest first, west to east in upright
# strips, alternately up and down. A strip is as wide as the square that
# one flop's share of the band (given width by its height) would fill.
proc snake {band width} {
  if {[llength $band] == 0} {
    return {}
  }
  set block       [ord::get_db_block]
  set dbu         [$block getDefUnits]
  set core        [$block getCoreArea]
  set band_height [expr {[lindex $band end 2] - [lindex $band 0 2] + $dbu}]
  set strip       [expr {max($dbu, int(sqrt(double($width) * $band_height / [llength $band])))}]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {($x - [$core xMin]) / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A synchroniser's first stage may not end a chain or a part of one
proc is_first_stage {inst} {
  return [regexp {(^|[./])stage1(\[|\$|$)} [$inst getName]]
}

proc last_not_first_stage {order} {
  if {[llength $order] == 0 || ![is_first_stage [lindex $order end]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $order $index]]} break
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Stitch a list of flops from a net, return the last output net
proc stitch {order head chain tag} {
  set previous $head
  set link 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN scan_chain${chain}_${tag}$link]
    incr link
  }
  return $previous
}

# Ties that drove the scan outputs and drive nothing now
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set idle 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set idle 0
      }
    }
    if {$idle} {
      odb::dbInst_destroy $inst
    }
  }
}
