# ============================================================================
# eco.mk: fabric pin and budget ECO on the routed top
# ============================================================================

ECO_RESULTS = $(TOP_WORK)/results/asap7/rsc_top/eco
# The ECO starts from the signed base revision, the closure ECO's result
ECO_BASE    = $(TOP_CLOSURE_RESULTS)
ECO_ORFS    = $(TOP_ORFS) FLOW_VARIANT=eco ECO_BASE_VARIANT=$(notdir $(ECO_BASE))
ECO_INPUTS  = $(TOP_ROOT)/eco/fabric_pins.tcl $(TOP_ROOT)/eco/channel_supply.tcl $(TOP_ROOT)/eco/fabric_timing.tcl $(TOP_ROOT)/eco/rsc_top_eco.sdc $(TOP_SDC) \
              $(TOP_ROOT)/flow/rsc_top/geometry.tcl

.PHONY: eco eco-changes

eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco-changes

# Pin moves and global routes, the detailed route of the changed nets in a
# window of the top, and their wires copied back into the whole top
$(ECO_RESULTS)/5_eco_grt.odb: $(ECO_BASE)/6_final.gds $(ECO_INPUTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_pins.tcl RUN_LOG_NAME_STEM=5_eco_fabric_pins

$(ECO_RESULTS)/5_eco_splice.odb: $(ECO_RESULTS)/5_eco_grt.odb $(TOP_ROOT)/eco/fabric_route.tcl $(TOP_ROOT)/eco/fabric_splice.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_route.tcl RUN_LOG_NAME_STEM=5_eco_fabric_route
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_splice.tcl RUN_LOG_NAME_STEM=5_eco_fabric_splice

# Extraction, then the port buffers of fabric paths short of setup
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_eco_splice.odb $(TOP_ROOT)/eco/fabric_extract.tcl \
                            $(TOP_ROOT)/eco/fabric_repair.tcl $(TOP_ROOT)/eco/fabric_timing.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_extract.tcl RUN_LOG_NAME_STEM=5_eco_fabric_extract
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_repair.tcl RUN_LOG_NAME_STEM=5_eco_fabric_repair

# The stock final stage writes the netlist, parasitics, DEF and GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# Instances added, removed, resized or moved against the base, at most 5%
eco-changes:
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/eco_changes.py $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def
