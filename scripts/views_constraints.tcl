# ============================================================================
# views_constraints.tcl: constraints of one mode as read on the layout
# ============================================================================

# Run through the flow's run target, which provides the kit's variables.
# The constraints are read as sign-off reads them, with the tree built and
# the extracted parasitics, so that the port budgets refer to the register
# nearest the mean clock arrival at every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {VIEW_ODB VIEW_SPEF VIEW_SDC_SOURCE VIEW_MODE VIEW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_constraints.tcl: $name is not set"
  }
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::SIGNOFF_MODE     $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_SOURCE)
write_sdc $::env(VIEW_SDC)
