# ============================================================================
# fabric_repair.tcl: fabric port buffers on extracted parasitics
# ============================================================================

# The jog of a moved pin's net loads the outside driver with about 40 um of
# wire, which its global route estimate undercounted: extracted, two moved
# pins missed setup by up to 1.1 ps at SS, where the estimate had 43 ps to
# spare (run R56). Each port buffer or delay cell on a fabric path within
# the margin takes the next faster threshold voltage, where its hold read
# flat allows it, counted on from the pin session's figures. The footprint
# and the wires stay.

source [file join [file dirname [file normalize [info script]]] fabric_timing.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_splice.odb 5_eco_grt.sdc

set block [ord::get_db_block]
set setup_margin 10

read_parasitics $::env(RESULTS_DIR)/5_eco_splice.spef
set worst [report_fabric "extracted"]
flat_hold_read [list $::env(RESULTS_DIR)/5_eco_grt_flat_hold.txt]

lassign [fabric_faster $block $setup_margin] swapped swap_refused
utl::info FLW 1141 "$swapped fabric port buffers and delay cells on a faster threshold voltage, $swap_refused refused by the flat hold bound"
utl::info FLW 1158 "$::flat_hold_unlisted fabric path cells in no flat hold list"
flat_hold_report "after the swaps"

set worst [report_fabric "after the swaps"]
if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
  utl::error FLW 1142 "fabric paths still miss after the swaps"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
