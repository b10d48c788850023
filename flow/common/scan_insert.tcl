# ============================================================================
# scan_insert.tcl: swap every flop for its scan twin
# ============================================================================

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold voltage, with the
# same name. Scan inputs stay open until the chains are stitched after global
# placement; scan enables go to scan_en at once.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive threshold]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left_out "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]

  # Record and rebuild
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 911 "scan flops: $swapped"
foreach entry $left_out {
  utl::warn FLW 912 "no scan twin, left out of the chains: $entry"
}
