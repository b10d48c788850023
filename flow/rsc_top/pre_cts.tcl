# ============================================================================
# pre_cts.tcl: clock wire model, table clocks off the tree
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 with about 19
set_wire_rc -clock -layer M5

# The tree builder would put the table macros on the slices' macro tree,
# which clocks them long before the flops that drive them. Their clock pins
# leave the net for the tree build and join a register leaf afterwards.
set ::top_table_clocks {}
foreach inst [instances_of fakeregfile_128x64] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::top_table_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 991 "[llength $::top_table_clocks] table clock pins off the tree"
