# ============================================================================
# rsc_top_eco.sdc: top constraints with the ECO's fabric budgets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. constraints rsc_top.sdc]

# ============================================================================
# Fabric port budgets
# ============================================================================

# The mesh stop's next floorplan leaves the top 550 ps of the cycle at every
# fabric pin in functional mode. Shift mode keeps the base budget.
if {$sdc_mode eq "func"} {
  set_input_delay  {*}$core_outside -max 550 $fab_inputs
  set_input_delay  {*}$core_outside -min 0   $fab_inputs
  set_output_delay {*}$core_outside -max 550 $fab_outputs
  set_output_delay {*}$core_outside -min 0   $fab_outputs
}
