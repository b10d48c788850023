# ============================================================================
# eco.mk: fabric pin and budget ECO on the routed top
# ============================================================================

ECO_RESULTS = $(TOP_WORK)/results/asap7/rsc_top/eco
# The ECO starts from the signed base revision, the closure ECO's result
ECO_BASE    = $(TOP_CLOSURE_RESULTS)
# Hold in ps read flat that a fabric path cell keeps through the ECO's size
# steps and threshold swaps, the closure's size margin
ECO_FLAT_HOLD_MARGIN ?= $(TOP_CLOSURE_FLAT_SIZE_MARGIN)
ECO_ORFS    = $(TOP_ORFS) FLOW_VARIANT=eco ECO_BASE_VARIANT=$(notdir $(ECO_BASE)) \
              ECO_FLAT_HOLD_MARGIN=$(ECO_FLAT_HOLD_MARGIN)
ECO_INPUTS  = $(TOP_ROOT)/eco/fabric_pins.tcl $(TOP_ROOT)/eco/channel_supply.tcl $(TOP_ROOT)/eco/fabric_timing.tcl $(TOP_ROOT)/eco/rsc_top_eco.sdc $(TOP_SDC) \
              $(TOP_ROOT)/flow/rsc_top/geometry.tcl
ECO_LOGS    = $(TOP_WORK)/logs/asap7/rsc_top/eco
ECO_FLAT    = $(ECO_RESULTS)/5_eco_flat_hold_func.txt $(ECO_RESULTS)/5_eco_flat_hold_shift.txt

.PHONY: eco eco-changes

eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco-changes

# Hold read flat at FF through each buffer and delay cell of the base's
# fabric paths, from the base's and the slice's final netlists and
# parasitics, one mode a session (fabric_flat.tcl). The pin and repair
# sessions bound their size steps and threshold swaps by it.
$(ECO_RESULTS)/5_eco_flat_hold_%.txt: $(ECO_BASE)/6_final.gds $(TOP_VIEW_SLICE)/6_final.v $(TOP_VIEW_SLICE)/6_final.spef \
    $(TOP_ROOT)/eco/fabric_flat.tcl $(TOP_ROOT)/scripts/flat_design.tcl $(TOP_ROOT)/eco/rsc_top_eco.sdc $(TOP_SDC)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	FLAT_TOP_DIR=$(ECO_BASE) FLAT_SLICE_DIR=$(TOP_VIEW_SLICE) FLAT_SDC=$(TOP_ROOT)/eco/rsc_top_eco.sdc \
	  FLAT_MODE=$* FLAT_CORNER=FF FLAT_HOLD_LIST=$@.part \
	  sta -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/eco/fabric_flat.tcl \
	  > $(ECO_LOGS)/5_eco_flat_hold_$*.log 2>&1
	mv $@.part $@

# Pin moves and global routes, the detailed route of the changed nets in a
# window of the top, and their wires copied back into the whole top. The
# pin session hands the repair session its hold read flat at the fabric
# path cells.
$(ECO_RESULTS)/5_eco_grt.odb $(ECO_RESULTS)/5_eco_grt_flat_hold.txt &: $(ECO_BASE)/6_final.gds $(ECO_INPUTS) $(ECO_FLAT)
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_pins.tcl RUN_LOG_NAME_STEM=5_eco_fabric_pins

$(ECO_RESULTS)/5_eco_splice.odb: $(ECO_RESULTS)/5_eco_grt.odb $(TOP_ROOT)/eco/fabric_route.tcl $(TOP_ROOT)/eco/fabric_splice.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_route.tcl RUN_LOG_NAME_STEM=5_eco_fabric_route
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_splice.tcl RUN_LOG_NAME_STEM=5_eco_fabric_splice

# Extraction, then the port buffers of fabric paths short of setup
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_eco_splice.odb $(ECO_RESULTS)/5_eco_grt_flat_hold.txt \
                            $(TOP_ROOT)/eco/fabric_extract.tcl $(TOP_ROOT)/eco/fabric_repair.tcl \
                            $(TOP_ROOT)/eco/fabric_timing.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_extract.tcl RUN_LOG_NAME_STEM=5_eco_fabric_extract
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/eco/fabric_repair.tcl RUN_LOG_NAME_STEM=5_eco_fabric_repair

# The stock final stage writes the netlist, parasitics, DEF and GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# Instances added, removed, resized or moved against the base, at most 5%
eco-changes:
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/eco_changes.py $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def
