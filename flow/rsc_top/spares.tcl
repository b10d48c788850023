# ============================================================================
# spares.tcl: spare gates and flops south of slices 2 and 3
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
dict with geometry {}
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# One group under each of the two slices whose response pins the ECO moves
set spare_mix {
  BUFx4f_ASAP7_75t_R  4
  INVx2_ASAP7_75t_R   4
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R  3
  AND2x2_ASAP7_75t_R  2
  OR2x2_ASAP7_75t_R   2
  XOR2x1_ASAP7_75t_R  2
  AO21x1_ASAP7_75t_R  2
  OA21x2_ASAP7_75t_R  2
  DFFHQNx1_ASAP7_75t_R 6
}

set created 0
set held {}
foreach slice {2 3} {
  set west  [expr {[lindex $slice_x $slice] + 2.0}]
  set east  [expr {[lindex $slice_x $slice] + $slice_width - 2.0}]
  set row_y [list [expr {[lindex $core 1] + 2.0}] [expr {[lindex $core 1] + 6.0}]]

  set cells {}
  foreach {master_name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master_name
    }
  }
  set step [expr {($east - $west) / ([llength $cells] / 2.0)}]
  set index 0
  foreach master_name $cells {
    set master [$db findMaster $master_name]
    regexp {^([A-Za-z0-9]+)_} $master_name -> short
    set inst [odb::dbInst_create $block $master spare_slice${slice}_${index}_$short]

    # Inputs low from a tie cell of the spare's own: one tie cell for each
    # group of 30, on a net across the slice's width, gave its inputs a
    # slew of up to 0.391 ns at the global route (run R55)
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_slice${slice}_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_slice${slice}_${index}_low]
    [$tie findITerm L] connect $tie_net
    lappend held $tie

    # Inputs low, outputs open
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }

    set x [expr {$west + ($index / 2 + 0.5) * $step}]
    set y [lindex $row_y [expr {$index % 2}]]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    $tie setLocation [expr {round($x * $dbu) + [$master getWidth]}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED

    # A spare flop under dont_touch stops the clock tree builder, so only
    # gates are held
    if {![$master isSequential]} {
      lappend held $inst
    }
    incr index
    incr created
  }
}

# Supplies first: global_connect skips cells under dont_touch
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 981 "$created spare cells south of slices 2 and 3"
