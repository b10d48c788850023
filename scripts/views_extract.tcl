# ============================================================================
# views_extract.tcl: final netlist and parasitics of a routed database
# ============================================================================

# Run through the flow's run target, which provides the kit's variables
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {VIEW_ODB VIEW_NETLIST VIEW_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_extract.tcl: $name is not set"
  }
}
read_db $::env(VIEW_ODB)

# Netlist without fill, taps and other cells that carry no logic
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_NETLIST)

# The kit has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
