# ============================================================================
# line_guides.tcl: straight route guides for the line bus ports
# ============================================================================

# Each line bus bit over the macros has an M6 track of its own from edge to
# edge, and its port buffers stand in the central channel on that row. The
# global router counts M6 capacity by gcell, in which the supply straps
# leave some rows short, and took up to a third of these nets round over
# the macros on M5 (line_even_out[481]: 120 um of wire for 35 um, -87 ps at
# global route in run R17). Their guides are replaced here by the straight
# corridor on the pin's gcell row and a via stack down to the buffer's pin,
# which the detailed router follows.

source [file join [file dirname [info script]] port_guides.tcl]

set block [ord::get_db_block]

set rewritten 0
foreach bus {line_even line_odd} {
  foreach side {in out} {
    for {set bit 0} {$bit < 512} {incr bit} {
      set bterm [$block findBTerm "${bus}_${side}\[$bit\]"]
      if {$bterm eq "NULL"} {
        utl::error FLW 981 "no port ${bus}_${side}\[$bit\]"
      }
      set net    [$bterm getNet]
      set iterms [$net getITerms]
      if {[llength $iterms] != 1 || ![string match "${bus}_${side}_buffer*" [[[lindex $iterms 0] getInst] getName]]} {
        utl::error FLW 982 "${bus}_${side}\[$bit\] does not end on its port buffer alone"
      }

      straight_guides $net [$bterm getBBox] [[lindex $iterms 0] getBBox]
      incr rewritten
    }
  }
}

utl::info FLW 983 "line bus ports: $rewritten nets given straight guides"
