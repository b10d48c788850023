# ============================================================================
# pre_cts.tcl: gate copies, macro and reset clocks off the tree
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 with about 19
set_wire_rc -clock -layer M5

# The design repair buffered the clock net before the tree, and the tree
# builder keeps such buffers, so the registers behind them come out over
# 100 ps late. They go before the tree is built.
set clock_buffers {}
set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend clock_buffers [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $clock_buffers]} {
  remove_buffers {*}[get_cells $clock_buffers]
}
utl::info FLW 997 "[llength $clock_buffers] buffers taken off the clock net"

# Large clock gates split by location
source [file join [file dirname [info script]] gate_copies.tcl]

# The tree builder would put the table macros on the macro tree with the
# clock gates, which clocks them long before the flops that drive them.
# The reset control's registers sit apart by the reset pin, where the tree
# reached them through a long repaired wire about 140 ps late (run R28).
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
set core_clock [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$core_clock getITerms] {
  if {[string match u_reset_control/* [[$iterm getInst] getName]]} {
    lappend ::top_leaf_clocks [list $iterm [$core_clock getName]]
  }
}
foreach entry $::top_leaf_clocks {
  [lindex $entry 0] disconnect
}
utl::info FLW 991 "[llength $::top_leaf_clocks] table and reset control clock pins off the tree"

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
