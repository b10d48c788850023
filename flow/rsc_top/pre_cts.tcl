# ============================================================================
# pre_cts.tcl: clock wire model, macro clocks off the tree
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 with about 19
set_wire_rc -clock -layer M5

# The tree builder would put the table macros on the macro tree with the
# clock gates, which clocks them long before the flops that drive them.
# Their clock pins leave the net for the tree build and join the nearest
# register leaf afterwards.
set ::top_leaf_clocks {}
foreach inst [instances_of fakeregfile_128x64] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::top_leaf_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 991 "[llength $::top_leaf_clocks] table clock pins off the tree"

# The slices leave the net as well and get a trunk of their own after the
# tree (slice_trunk.tcl). On the tree they shared one macro tree with the
# clock gates, which reached them through the whole column and needed a
# chain of delay buffers ahead of every register branch to match.
set ::top_slice_clocks {}
foreach inst [instances_of rsc_slice] {
  set iterm [$inst findITerm clk]
  lappend ::top_slice_clocks $iterm
  $iterm disconnect
}
utl::info FLW 990 "[llength $::top_slice_clocks] slice clock pins off the tree"

# Lockup latches leave the net as well: on the macro tree their clock pins
# saw 103 ps of slew at TT (run R36). So do the scan outlet registers at the
# east edge, which get a branch of their own (outlet_clock.tcl).
set ::top_outlet_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm CLK]
  if {[regexp {^scan_(core_)?lockup\d+$} [$inst getName]]} {
    lappend ::top_leaf_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  } elseif {[regexp {^scan_outlet\d+$} [$inst getName]]} {
    lappend ::top_outlet_clocks $iterm
    $iterm disconnect
  }
}
utl::info FLW 989 "[llength $::top_leaf_clocks] table and latch and [llength $::top_outlet_clocks] outlet clock pins off the tree"
