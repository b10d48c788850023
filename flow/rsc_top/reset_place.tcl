# ============================================================================
# reset_place.tcl: reset control at the centre of its loads, in the column
# ============================================================================

# The reset control's registers are the only free-running registers that
# the placer pulls out of the west column, toward the slices' port gates.
# One of them at the far end of the die stretched the register tree over
# the whole die, which clocked its neighbours in the column up to 330 ps
# apart (run R33). Beside the clock port, in the column's north-west corner
# (run R34), the core reset took 690 ps through its buffers to the credit
# pool and missed setup at 905 registers (run R35). The cells therefore go
# to the centre of the standard cell pins that their nets drive, held inside
# the column west of slice 0, where the other free-running registers are.
# The register slices_active, fed by all four slices, was pulled the same
# way to the south channel under slice 1, where its clock came at the end of
# a 145 um branch of the register tree with 61.07 ps of slew at TT (run R67),
# so it went to the centre of its own loads in the same way. Its load after
# synthesis is an inverter and the timing-driven placer's buffers, which
# the placer had left in that channel, so the register went back to the
# column while the inverter stayed 185 um east of it: the path to
# rp_req_ready ran out to the inverter and back to the splitter's port gate
# and missed setup by 104.6 ps at placement (run R77). Moved with its
# inverter and buffers to the port gate, at the column's mid-height, the
# register met that path by 9.8 ps, and its input, from the gate that ANDs
# the slices' fab_active outputs under slice 2 and reaches it 741.6 ps into
# the cycle through slice 3, missed by 76.4 ps over the 416 um back (the
# third pass of R77). The register therefore goes beside the gate that
# drives it, held in the column at the die's south-west corner, and the
# inverters and buffers between that gate and the register and out to the
# first logic gate it feeds move with it; the port gate's side keeps about
# 250 ps for the 226 um from there.
source [file join [file dirname [info script]] geometry.tcl]

# An inverter or buffer of the library: one input, one output
proc reset_place_is_repeater {inst} {
  return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

# Traced back from an input pin through inverters and buffers, up to eight
# deep: the first logic gate that drives it and the repeaters on the way
proc reset_place_driver {iterm} {
  set repeaters {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list {} $repeaters]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return [list {} $repeaters]
    }
    if {![reset_place_is_repeater $driver]} {
      return [list $driver $repeaters]
    }
    lappend repeaters $driver
    set iterm {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm eq {}} {
      return [list {} $repeaters]
    }
  }
  return [list {} $repeaters]
}

# mode loads: the cells go to the centre of their loads; mode driver: the
# register goes beside the gate that drives its D input, and the repeaters
# on both sides of it go with it
proc place_at_loads {pattern label {follow 0} {mode loads} {gate_x ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set control {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend control $inst
    }
  }
  if {[llength $control] == 0} {
    utl::error FLW 982 "no $label cells found"
  }

  # Centre of the loads of every net the cells drive; with follow set,
  # inverters and buffers are passed through, up to eight deep, and join
  # the cells that move, and scan inputs are left out, since the chains
  # are stitched again after this (scan_stitch.tcl)
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set drivers $control
  set followed {}
  for {set depth 0} {[llength $drivers] > 0} {incr depth} {
    set next {}
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isBlock]} continue
          if {[string match $pattern [$load_inst getName]]} continue
          if {$follow && [[$load getMTerm] getName] eq "SI"} continue
          if {$follow && $depth < 8 && [reset_place_is_repeater $load_inst]
              && [lsearch -exact $followed $load_inst] < 0} {
            lappend next $load_inst
            lappend followed $load_inst
            continue
          }
          lassign [$load getAvgXY] found x y
          if {!$found} continue
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr loads
        }
      }
    }
    set drivers $next
  }
  set control [concat $control $followed]
  if {$loads == 0} {
    utl::error FLW 983 "the $label drives no placed standard cell"
  }
  set x [expr {int($sum_x / $loads)}]
  set y [expr {int($sum_y / $loads)}]
  set where "the centre of $loads loads"

  if {$mode eq "driver"} {
    set gates {}
    foreach inst $control {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        lassign [reset_place_driver $iterm] gate repeaters
        if {$gate eq {}} {
          utl::error FLW 1017 "no gate drives [$inst getName]/D"
        }
        lappend gates $gate
        set control [concat $control $repeaters]
      }
    }
    if {[llength $gates] != 1} {
      utl::error FLW 1018 "the $label has [llength $gates] D inputs, not one"
    }
    set gate [lindex $gates 0]
    set x [[$gate getBBox] xMin]
    set y [[$gate getBBox] yMin]
    set where "beside [$gate getName]"
    if {$gate_x ne ""} {
      # The gate goes with them, to the given x at its own height, which
      # may lie east of the column
      set x [expr {round($gate_x * $dbu)}]
      $gate setLocation $x $y
      set where "with [$gate getName]"
    }
  }

  # Held west of slice 0, with the channel and 5 um to spare
  set west_edge {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rsc_slice"} continue
    set edge [[$inst getBBox] xMin]
    if {$west_edge eq {} || $edge < $west_edge} {
      set west_edge $edge
    }
  }
  if {$west_edge eq {}} {
    utl::error FLW 984 "no slice placed"
  }
  set limit [expr {$west_edge - int(($::top_slice_channel + 5.0) * $dbu)}]
  if {$x > $limit && $gate_x eq ""} {
    set x $limit
  }

  set moved 0
  foreach inst $control {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 981 [format "%d %s cells moved to %.1f, %.1f um, %s" \
    $moved $label [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $where]
}

# The reset control goes to the centre of the loads reached through
# inverters and buffers: after global placement its first loads are the
# placer's timing buffers, which the repair removes, and on run R81 their
# centre put it at the column's north-east corner (98.2, 191.4 um), where
# the core reset missed setup by up to 155 ps at placement.
place_at_loads u_reset_control/* "reset control" 1

# The core synchronizer's output is port_enable, which reaches each slice's
# pin at the middle of its north edge and comes back as the slice's
# fab_active from its south-east corner to the gate that ANDs the four for
# slices_active. From the reset control's place, that path through slice 3
# reached slices_active 1,035.9 ps into the cycle at placement and 1,110.8
# ps on the global routes, 430.8 ps of it to slice 3's pin (run R83's
# first placement, the register beside that gate at (55.3, 12.7) um). The synchronizer, both stages and its test mode select, goes
# to the column's north-east corner, level with the slices' north edges,
# as far east as the column's cells may go; its other loads, the reset
# pipeline, the register port and the root port gates, have the rest of
# the cycle.
proc place_group {pattern label x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 1273 "no $label cells found"
  }
  utl::info FLW 1274 [format "%d %s cells moved to %.1f, %.1f um" $moved $label $x $y]
}
# Buffers that the timing-driven global placement put on a moved cell's
# nets stay where it put them, and a first trial of these moves ran the
# paths out to them and back (-165.3 ps where -99.2 had been). They come
# out, for the repair after this stage to buffer the nets again: every
# buffer downstream of the given output pins, and the chains of single-load
# buffers upstream of the given input pins. Port buffers stay.
proc strip_buffer {inst} {
  return [expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![regexp {^(input|output)\d+$} [$inst getName]]}]
}
proc strip_buffers {outputs inputs label} {
  set found [dict create]
  set front $outputs
  while {[llength $front]} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {![strip_buffer $inst] || [dict exists $found [$inst getName]]} continue
        dict set found [$inst getName] 1
        lappend next [$inst findITerm Y]
      }
    }
    set front $next
  }
  foreach iterm $inputs {
    for {set depth 0} {$depth < 16} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL" || ![strip_buffer $driver]} break
      dict set found [$driver getName] 1
      set iterm [$driver findITerm A]
    }
  }
  set names [dict keys $found]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::info FLW 1275 "[llength $names] placement buffers removed from the $label's nets"
}

set synchronizer_out {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_reset_control/u_core_synchronizer/* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend synchronizer_out $iterm
    }
  }
}
strip_buffers $synchronizer_out {} "core synchronizer"

set geometry [top_geometry]
place_group u_reset_control/u_core_synchronizer/* "core synchronizer" \
  [expr {[lindex [dict get $geometry slice_x] 0] - $::top_slice_channel - 5.0}] \
  [expr {[dict get $geometry slice_y] + [dict get $geometry slice_height] - 2.0}]

# The register slices_active and the gate that drives it go to
# TOP_SLICES_ACTIVE_X in the south, between the slices' fab_active pins and
# the splitter's port gate, which its output reached with 113.1 ps to spare
# from the column's south-west corner (R83's first placement). With the
# synchronizer moved, at x 94.5 um its input kept 11.9 ps and its output
# 130.5 ps after placement; at 150 um, under slice 0, 76.3 and 51.2 ps
# (R83's placement trials), which leaves both sides room for the global
# routes.
# The buffers between the slices' fab_active pins and that gate come out
set gate_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {slices_active$*} [$inst getName]]} continue
  lassign [reset_place_driver [$inst findITerm D]] gate repeaters
  if {$gate ne {}} {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gate_inputs $iterm
      }
    }
  }
}
strip_buffers {} $gate_inputs "slices_active gate"
place_at_loads {slices_active$*} "slices_active register" 1 driver $::env(TOP_SLICES_ACTIVE_X)
