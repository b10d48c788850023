# ============================================================================
# fabric_repair.tcl: fabric port buffers on extracted parasitics
# ============================================================================

# The jog of a moved pin's net loads the outside driver with about 40 um of
# wire, which its global route estimate undercounted: extracted, two moved
# pins missed setup by up to 1.1 ps at SS, where the estimate had 43 ps to
# spare (run R56). Each port buffer or delay cell on a fabric path within
# the margin takes the next faster threshold voltage. The footprint and the
# wires stay.

source [file join [file dirname [file normalize [info script]]] fabric_timing.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_splice.odb 5_eco_grt.sdc

set block [ord::get_db_block]
set setup_margin 10
set faster {_R _L _L _SL}

read_parasitics $::env(RESULTS_DIR)/5_eco_splice.spef
set worst [report_fabric "extracted"]

# Buffers driven from a fabric input, on paths within the margin
set swapped 0
foreach round {1 2 3} {
  set names {}
  foreach path [find_timing_paths -path_delay max -from [get_ports fab* -filter "direction == input"] \
                  -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      lappend names [get_full_name [$pin instance]]
    }
  }
  set changed 0
  foreach name [lsort -unique $names] {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:BUF|HB)\w+_ASAP7_75t)(_R|_L)$} $master -> base flavor]} continue
    set cell [lindex [get_lib_cells -quiet */$base[dict get $faster $flavor]] 0]
    if {$cell eq "" || [$inst isDoNotTouch]} continue
    replace_cell [sta::find_instance $name] $cell
    incr changed
    incr swapped
  }
  if {!$changed} break
}
utl::info FLW 1141 "$swapped fabric port buffers and delay cells on a faster threshold voltage"

set worst [report_fabric "after the swaps"]
if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
  utl::error FLW 1142 "fabric paths still miss after the swaps"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
