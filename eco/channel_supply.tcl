# ============================================================================
# channel_supply.tcl: M5 supply stubs between the moved response pins
# ============================================================================

# The base keeps the south channel's M5 free of supply straps below the west
# halves of slices 2 and 3, so that the ECO's response pins can move there.
# The channel's M1 and M2 rails in that span, about 50 um wide, reach the M6
# straps only at its ends, and the ECO's pin buffers draw their current
# along them: R73's sign-off read 2.57% of static drop on VSS at a buffer in
# the middle of slice 3's span (limit 2.4%). Once the pins have moved, the
# gaps between them are free on M5, as the slice's pin gaps are in the base,
# and each gap wide enough takes a stub as the base's channel stubs are
# built: a 0.12 um M5 strap across the rails of one net, a via stack from
# M2 to M5 on each rail, and an M5 to M6 via on each strap of that net in
# the channel. Stubs alternate between VDD and VSS from west to east.
#
# The stubs go in before the changed nets are routed, so the router keeps
# those nets clear of them. Wires of unchanged nets stay where they are: a
# stub whose M5 would come within the spacing below of such a wire, or of a
# die pin, is left out, and so is a via stack that would come near a wire
# of an unchanged net on M3 or M4. Each left-out stub and via stack is
# counted in the log.

# Wire and via shapes of signal nets within a box, as {layer x0 y0 x1 y1}.
# A via counts on both of its metal layers with its outline.
proc channel_signal_shapes {block box} {
  lassign $box x0 y0 x1 y1
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set point [odb::dbWirePathShape]
      while {[$paths getNextShape $point]} {
        set shape [$point cget -shape]
        if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
        set outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list [[$via getBottomLayer] getName] {*}$outline]
          lappend shapes [list [[$via getTopLayer] getName] {*}$outline]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] {*}$outline]
        }
      }
    }
  }
  return $shapes
}

# Whether a box on a layer comes within space of any of the shapes
proc channel_near {shapes layer box space} {
  lassign $box x0 y0 x1 y1
  foreach shape $shapes {
    lassign $shape shape_layer sx0 sy0 sx1 sy1
    if {$shape_layer ne $layer} continue
    if {$sx0 < $x1 + $space && $sx1 > $x0 - $space && $sy0 < $y1 + $space && $sy1 > $y0 - $space} {
      return 1
    }
  }
  return 0
}

# Supply shapes of a net on a layer below the channel's top, as boxes
proc channel_supply_boxes {net layer_name top} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box yMax] > $top} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The via definitions of the channel's existing stubs, by bottom layer, found
# on the stub at x (the via's centre)
proc channel_stub_vias {net x top} {
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box yMax] > $top} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      lassign [$box getViaXY] via_x via_y
      if {$via_x != $x} continue
      set bottom [[$via getBottomLayer] getName]
      if {$bottom in {M2 M3 M4 M5} && ![dict exists $vias $bottom]} {
        dict set vias $bottom $via
      }
    }
  }
  foreach bottom {M2 M3 M4 M5} {
    if {![dict exists $vias $bottom]} {
      utl::error FLW 1160 "the channel stub of [$net getName] at [expr {$x / 1000.0}] um has no $bottom via to copy"
    }
  }
  return $vias
}

# Adds the stubs in the moved response pins' span of each slice in slices.
# moved_names are the moved ports. Returns the number of stubs added.
proc channel_supply_stubs {block slices moved_names} {
  set tech [ord::get_db_tech]
  set m5   [$tech findLayer M5]
  set stub_width 120
  set m5_space   72
  set via_space  48
  set channel_top [[[$block findInst u_slice0] getBBox] yMin]
  set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]

  # Existing M5 stubs of both nets in the channel, by centre
  set stubs {}
  dict for {net_name net} $nets {
    foreach box [channel_supply_boxes $net M5 $channel_top] {
      lappend stubs [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] $net_name]
    }
  }
  set stubs [lsort -integer -index 0 $stubs]

  # Die pins on M5 along the south edge
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m5 && [$box yMin] == 0} {
          lappend pins [list [$box xMin] [$box xMax] [$bterm getName]]
        }
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]

  set added 0
  set left_out 0
  set stacks 0
  set stacks_left_out 0
  foreach slice $slices {
    # The span: the moved pins of this slice, up to the existing stubs on
    # either side
    set span_west 1e12
    set span_east -1e12
    foreach pin $pins {
      lassign $pin pin_west pin_east name
      if {$name in $moved_names && [string match fab${slice}_rsp_* $name]} {
        set span_west [expr {min($span_west, $pin_west)}]
        set span_east [expr {max($span_east, $pin_east)}]
      }
    }
    set west_stub {}
    set east_stub {}
    foreach stub $stubs {
      if {[lindex $stub 0] < $span_west} {
        set west_stub $stub
      } elseif {[lindex $stub 0] > $span_east && $east_stub eq {}} {
        set east_stub $stub
      }
    }
    if {$west_stub eq {} || $east_stub eq {}} {
      utl::error FLW 1161 "the moved pins of slice $slice have no channel stub on both sides"
    }
    set span_west [expr {[lindex $west_stub 0] + $stub_width / 2}]
    set span_east [expr {[lindex $east_stub 0] - $stub_width / 2}]

    # Gaps between die pins in the span, wide enough for a stub with its
    # spacing on both sides, and half a pitch of the M5 straps (2.7 um)
    # from the stubs at the ends
    set edges [list $span_west]
    foreach pin $pins {
      lassign $pin pin_west pin_east
      if {$pin_east > $span_west && $pin_west < $span_east} {
        lappend edges $pin_west $pin_east
      }
    }
    lappend edges $span_east
    set centres {}
    foreach {west east} $edges {
      if {$east - $west < $stub_width + 2 * $m5_space} continue
      set centre [expr {($west + $east) / 2}]
      if {$centre - $span_west < 2700 || $span_east - $centre < 2700} continue
      lappend centres $centre
    }

    set shapes [channel_signal_shapes $block [list $span_west 0 $span_east $channel_top]]
    utl::info FLW 1162 [format "slice %d: %d stub places between %.3f and %.3f um, %d signal shapes there" \
      $slice [llength $centres] [expr {$span_west / 1000.0}] [expr {$span_east / 1000.0}] [llength $shapes]]

    set net_name [expr {[lindex $west_stub 1] eq "VDD" ? "VSS" : "VDD"}]
    foreach centre $centres {
      set net   [dict get $nets $net_name]
      set swire [lindex [$net getSWires] 0]
      set west  [expr {$centre - $stub_width / 2}]
      set east  [expr {$centre + $stub_width / 2}]

      # Rails and M6 straps of the net that the stub crosses. It reaches
      # 14 nm past the outer rails, as the grid's stubs do.
      set rails  [lmap box [channel_supply_boxes $net M2 $channel_top] {
        expr {[lindex $box 0] <= $west && [lindex $box 2] >= $east ? $box : [continue]}
      }]
      set straps [lmap box [channel_supply_boxes $net M6 $channel_top] {
        expr {[lindex $box 0] <= $west && [lindex $box 2] >= $east ? $box : [continue]}
      }]
      if {![llength $rails] || ![llength $straps]} {
        utl::error FLW 1163 "no $net_name rail or M6 strap crosses the stub at [expr {$centre / 1000.0}] um"
      }
      set south $channel_top
      set north 0
      foreach box $rails {
        set south [expr {min($south, [lindex $box 1] - 14)}]
        set north [expr {max($north, [lindex $box 3] + 14)}]
      }
      foreach box $straps {
        set south [expr {min($south, [lindex $box 1])}]
        set north [expr {max($north, [lindex $box 3])}]
      }
      set stub [list $west $south $east $north]
      set clear [expr {![channel_near $shapes M5 $stub $m5_space]}]
      foreach pin $pins {
        lassign $pin pin_west pin_east
        if {$pin_west < $east + $m5_space && $pin_east > $west - $m5_space} {
          set clear 0
        }
      }
      if {!$clear} {
        incr left_out
        continue
      }

      set vias [channel_stub_vias $net [lindex [lsearch -index 1 -inline $stubs $net_name] 0] $channel_top]
      odb::dbSBox_create $swire $m5 $west $south $east $north STRIPE
      foreach box $rails {
        set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        set stack_clear 1
        foreach bottom {M2 M3 M4} layer {M3 M4 M4} {
          set via [dict get $vias $bottom]
          set half_x [expr {[[$via getBBox] getDX] / 2}]
          set half_y [expr {[[$via getBBox] getDY] / 2}]
          set outline [list [expr {$centre - $half_x}] [expr {$middle - $half_y}] \
                            [expr {$centre + $half_x}] [expr {$middle + $half_y}]]
          if {[channel_near $shapes $layer $outline $via_space] ||
              ($bottom eq "M2" && [channel_near $shapes M3 $outline $via_space])} {
            set stack_clear 0
          }
        }
        if {!$stack_clear} {
          incr stacks_left_out
          continue
        }
        foreach bottom {M2 M3 M4} {
          odb::dbSBox_create $swire [dict get $vias $bottom] $centre $middle STRIPE
        }
        incr stacks
      }
      foreach box $straps {
        odb::dbSBox_create $swire [dict get $vias M5] $centre [expr {([lindex $box 1] + [lindex $box 3]) / 2}] STRIPE
      }
      incr added
      set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    }
  }
  utl::info FLW 1164 "$added channel stubs added with $stacks rail via stacks; $left_out stubs and $stacks_left_out via stacks left out beside unchanged wires or pins"
  return $added
}
