# ============================================================================
# pre_cts.tcl: clock wire estimate on the tree's own layer
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, a figure of the lowest
# layers, while the tree is routed on M4 and above. Sized against that, the
# tree comes out deeper and slower than its wires need.
set_wire_rc -clock -layer M5
