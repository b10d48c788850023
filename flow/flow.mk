# ============================================================================
# flow.mk: stage targets of the partition flows
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ============================================================================
# Line slice
# ============================================================================

SLICE_WORK    ?= $(FLOW_ROOT)/build/rsc_slice
SLICE_THREADS ?= 4
SLICE_CONFIG  := $(FLOW_ROOT)/flow/rsc_slice/config.mk
SLICE_RESULTS  = $(SLICE_WORK)/results/asap7/rsc_slice/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin: without it every flop maps to DFFHQN. The weak
# xp cells stay barred, all but the HB delay cells, which hold repair uses in
# place of chains of buffers on the buffer macros' inputs.
SLICE_WEAK     = *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                 INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7*
SLICE_DONT_USE = *x1p*_ASAP7* $(SLICE_WEAK) SDF* ICG* DFFHQx4*

SLICE_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(SLICE_CONFIG) \
                 WORK_HOME=$(SLICE_WORK) \
                 NUM_CORES=$(SLICE_THREADS) \
                 DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_RTL      = $(wildcard $(FLOW_ROOT)/rtl/rsc_pkg.sv $(FLOW_ROOT)/rtl/common/*.sv $(FLOW_ROOT)/rtl/slice/*.sv)
SLICE_SDC      = $(FLOW_ROOT)/constraints/rsc_slice.sdc
SLICE_COMMON   = $(SLICE_CONFIG) $(SLICE_SDC) $(wildcard $(FLOW_ROOT)/flow/common/*.tcl)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-clean slice-trial-route

slice-synth:     $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place:     $(SLICE_RESULTS)/3_place.odb
slice-cts:       $(SLICE_RESULTS)/4_cts.odb
slice-route:     $(SLICE_RESULTS)/5_3_fillcell.odb
slice-eco:       $(SLICE_RESULTS)/5_route.odb
slice-final:     $(SLICE_RESULTS)/6_final.gds

# Each stage keeps its database, and reruns only when the content of its
# input or its own scripts changed: a stamp holds the checksum of each group
# of sources and is rewritten only when that changes, so that a fresh
# checkout over a kept build/ reruns nothing.
SLICE_STAMPS = $(SLICE_WORK)/stamps
content = $(shell mkdir -p $(SLICE_STAMPS); \
            sum=$$(cat $(2) | sha1sum); \
            test "$$(cat $(SLICE_STAMPS)/$(1) 2>/dev/null)" = "$$sum" || echo "$$sum" > $(SLICE_STAMPS)/$(1); \
            echo $(SLICE_STAMPS)/$(1))

SLICE_SYNTH_INPUTS  = $(sort $(SLICE_RTL)) $(SLICE_CONFIG) $(SLICE_SDC)
# The ECO scripts are read only by the ECO stages after the route. A make
# pattern holds one wildcard, so they are told by their file names.
SLICE_LAYOUT_HOOKS  = $(foreach hook,$(wildcard $(FLOW_ROOT)/flow/rsc_slice/*.tcl), \
                        $(if $(filter eco eco_%,$(basename $(notdir $(hook)))),,$(hook)))
SLICE_LAYOUT_INPUTS = $(SLICE_COMMON) $(sort $(SLICE_LAYOUT_HOOKS))
SLICE_ECO_STEPS     = $(FLOW_ROOT)/flow/rsc_slice/eco_steps.tcl
SLICE_ECO_INPUTS    = $(SLICE_CONFIG) $(SLICE_SDC) $(FLOW_ROOT)/flow/rsc_slice/eco.tcl $(SLICE_ECO_STEPS) \
                      $(FLOW_ROOT)/flow/rsc_slice/route_capacity.tcl $(FLOW_ROOT)/flow/rsc_slice/line_guides.tcl \
                      $(FLOW_ROOT)/flow/rsc_slice/port_guides.tcl

# Vt plan: synthesis maps to RVT and LVT only, and the timing repairs swap
# in SLVT where a path needs it, which keeps SLVT under a third of the cells.
$(SLICE_RESULTS)/1_synth.odb: $(call content,synth,$(SLICE_SYNTH_INPUTS))
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth DONT_USE_CELLS="$(SLICE_DONT_USE) HB* *_ASAP7_75t_SL"

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(call content,layout,$(SLICE_LAYOUT_INPUTS))
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(call content,layout,$(SLICE_LAYOUT_INPUTS))
	$(SLICE_ORFS) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(call content,layout,$(SLICE_LAYOUT_INPUTS))
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_3_fillcell.odb: $(SLICE_RESULTS)/4_cts.odb $(call content,layout,$(SLICE_LAYOUT_INPUTS))
	$(SLICE_ORFS) do-route

# ECO on the routed and filled slice, in one of three forms. The threshold
# form swaps cells between RVT, LVT and SLVT in place, for the line select
# leaves, slew, setup and hold, and keeps every wire. The incremental form
# follows the threshold form: from extracted parasitics, with each corner's
# port budgets counted from the register that sign-off takes at that corner,
# it adds hold delay cells at register inputs (one size larger where one is
# short), sizes cells up for setup and takes out line bus input buffers
# that miss their crossing budget, and routes only the changed nets again,
# in windows of the slice, each in a cropped copy (eco/window_route.tcl).
# Routed whole with only the changed nets' guides, it had needed 15 GB and
# not finished in 40 minutes on 4 threads (run R39). The fabric response
# inputs' hold at FF needs it, since their delay cells are RVT already and
# no threshold swap adds delay (run R63). Its windows routed clean once the
# crop took the clock rule off the clock nets that it keeps and does not
# route (run R66, design review row L29). The repair form moves the line
# select leaves up a level and repairs slew, setup and hold with new and
# resized cells, then routes the whole slice again: its detailed route
# needs about 15 GB (run R37). The chosen form's database becomes 5_route,
# which the final stage reads.
SLICE_ECO ?= incremental
SLICE_ECO_RESULT_threshold   = 5_4_eco_threshold
SLICE_ECO_RESULT_incremental = 5_5_eco_incremental
SLICE_ECO_RESULT_repair      = 5_5_eco_route
SLICE_ECO_RESULT           = $(SLICE_RESULTS)/$(SLICE_ECO_RESULT_$(SLICE_ECO))

$(SLICE_RESULTS)/5_4_eco_threshold.odb: $(SLICE_RESULTS)/5_3_fillcell.odb \
    $(call content,eco_threshold,$(SLICE_CONFIG) $(SLICE_SDC) $(FLOW_ROOT)/flow/rsc_slice/eco_threshold.tcl $(SLICE_ECO_STEPS))
	$(SLICE_ORFS) CORNERS="slow fast typ" TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SLICE_MACRO_LIBS)' \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/rsc_slice/eco_threshold.tcl RUN_LOG_NAME_STEM=5_4_eco_threshold

# Extraction, repair with the incremental global route, and the detailed
# route each run in a session of their own
# Tile of the routing windows, in um
SLICE_ECO_WINDOW_UM ?= 40
SLICE_INCREMENTAL_INPUTS = $(SLICE_CONFIG) $(SLICE_SDC) $(FLOW_ROOT)/flow/rsc_slice/route_capacity.tcl \
                           $(FLOW_ROOT)/eco/window_route.tcl \
                           $(FLOW_ROOT)/flow/rsc_slice/port_guides.tcl $(SLICE_ECO_STEPS) \
                           $(wildcard $(FLOW_ROOT)/flow/rsc_slice/eco_extract.tcl $(FLOW_ROOT)/flow/rsc_slice/eco_incremental*.tcl)

$(SLICE_RESULTS)/5_5_eco_incremental.odb: $(SLICE_RESULTS)/5_4_eco_threshold.odb \
    $(call content,eco_incremental,$(SLICE_INCREMENTAL_INPUTS))
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/rsc_slice/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract
	$(SLICE_ORFS) CORNERS="slow fast typ" TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SLICE_MACRO_LIBS)' \
	  SLICE_ECO_WINDOW_UM=$(SLICE_ECO_WINDOW_UM) \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/rsc_slice/eco_incremental.tcl RUN_LOG_NAME_STEM=5_5_eco_incremental
	cp $(SLICE_RESULTS)/5_5_eco_incremental_grt.odb $(SLICE_RESULTS)/5_5_eco_incremental_splice.odb
	windows=$$(wc -l < $(SLICE_RESULTS)/5_5_eco_incremental.windows); \
	for ((window = 0; window < windows; window++)); do \
	  $(SLICE_ORFS) DETAILED_ROUTE_END_ITERATION=30 SLICE_ECO_WINDOW=$$window \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/rsc_slice/eco_incremental_window.tcl \
	    RUN_LOG_NAME_STEM=5_6_eco_incremental_window_$$window || exit 1; \
	done
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/rsc_slice/eco_incremental_route.tcl RUN_LOG_NAME_STEM=5_6_eco_incremental_route

# The typical corner joins the repair, since sign-off times hold there too
$(SLICE_RESULTS)/5_4_eco_grt.odb: $(SLICE_RESULTS)/5_3_fillcell.odb $(call content,eco,$(SLICE_ECO_INPUTS))
	$(SLICE_ORFS) CORNERS="slow fast typ" TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SLICE_MACRO_LIBS)' \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/rsc_slice/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(SLICE_RESULTS)/5_5_eco_route.odb: $(SLICE_RESULTS)/5_4_eco_grt.odb \
    $(call content,eco_route,$(FLOW_ROOT)/flow/rsc_slice/eco_route.tcl $(SLICE_ECO_STEPS))
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/rsc_slice/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route

$(SLICE_RESULTS)/5_route.odb: $(SLICE_ECO_RESULT).odb
	cp $(SLICE_ECO_RESULT).odb $@
	cp $(SLICE_ECO_RESULT).sdc $(SLICE_RESULTS)/5_route.sdc

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb $(call content,layout,$(SLICE_LAYOUT_INPUTS))
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds

slice-clean:
	rm -rf $(SLICE_WORK)

# Global route of the placed slice, to judge a floorplan before the tree
SLICE_TRIAL = $(SLICE_WORK)/trial

slice-trial-route: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(SLICE_TRIAL)
	TRIAL_ODB=$< TRIAL_REPORT=$(SLICE_TRIAL)/congestion.rpt \
	  openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit \
	  $(FLOW_ROOT)/flow/rsc_slice/trial_route.tcl 2>&1 | tee $(SLICE_TRIAL)/global_route.log

# ============================================================================
# Hand-off views of the routed slice
# ============================================================================

# LEF abstract and Liberty at SS, TT and FF from the final database and its
# parasitics, beside the stage results, where the top reads them. Each corner
# is written in a session of its own, since with several loaded the fast view
# takes the slow clock-to-output. The constraints lose their driving cells,
# which the timing model would otherwise count into every arc.
SLICE_HANDOFF_WORK  = $(SLICE_WORK)/views
SLICE_HANDOFF_STAGE = $(SLICE_HANDOFF_WORK)/results/asap7/rsc_slice/base
SLICE_HANDOFF_ORFS  = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(SLICE_CONFIG) \
                   WORK_HOME=$(SLICE_HANDOFF_WORK) \
                   NUM_CORES=$(SLICE_THREADS) \
                   ABSTRACT_SOURCE=6_final
SLICE_HANDOFF_VIEWS      = rsc_slice.lef rsc_slice_slow.lib rsc_slice_fast.lib rsc_slice_typ.lib

# The views are written from the final database and never rebuild it, so
# a missing layout fails here. The hand-off copy under build/views
# adds GDS, netlist, parasitics and the constraints of each mode.
SLICE_HANDOFF_DIR   = $(FLOW_ROOT)/build/views/rsc_slice
SLICE_HANDOFF_MODES = $(SLICE_HANDOFF_DIR)/work
SLICE_HANDOFF_FILES = rsc_slice.gds rsc_slice.v $(SLICE_HANDOFF_VIEWS) \
                      rsc_slice_slow.spef rsc_slice_typ.spef rsc_slice_fast.spef \
                      rsc_slice_func.sdc rsc_slice_shift.sdc

.PHONY: slice-views

slice-views: $(SLICE_RESULTS)/rsc_slice.lef $(addprefix $(SLICE_HANDOFF_DIR)/,$(SLICE_HANDOFF_FILES))

$(SLICE_RESULTS)/rsc_slice.lef: $(SLICE_RESULTS)/6_final.odb
	rm -rf $(SLICE_HANDOFF_WORK)
	mkdir -p $(SLICE_HANDOFF_STAGE)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(SLICE_HANDOFF_STAGE)/
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/6_final.sdc > $(SLICE_HANDOFF_STAGE)/6_final.sdc
	$(SLICE_HANDOFF_ORFS) CORNERS=slow do-generate_abstract
	$(SLICE_HANDOFF_ORFS) CORNERS=fast do-generate_abstract
	$(SLICE_HANDOFF_ORFS) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SLICE_MACRO_LIBS)' do-generate_abstract
	cd $(SLICE_HANDOFF_STAGE) && cp $(SLICE_HANDOFF_VIEWS) $(SLICE_RESULTS)/

# Hand-off copy. The kit's single set of extraction rules serves SS, TT and
# FF, so each corner's parasitics are a link to the final stage's extraction.
$(SLICE_HANDOFF_DIR)/rsc_slice.gds: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.gds $@

$(SLICE_HANDOFF_DIR)/rsc_slice.v: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.v $@

$(SLICE_HANDOFF_DIR)/rsc_slice_%.spef: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	ln -f $(SLICE_RESULTS)/6_final.spef $@

$(addprefix $(SLICE_HANDOFF_DIR)/,$(SLICE_HANDOFF_VIEWS)): $(SLICE_HANDOFF_DIR)/%: $(SLICE_RESULTS)/rsc_slice.lef
	mkdir -p $(@D)
	cp $(SLICE_RESULTS)/$* $@

# Constraints of each mode as sign-off reads them, a session each
$(SLICE_HANDOFF_DIR)/rsc_slice_%.sdc: $(SLICE_RESULTS)/6_final.odb $(SLICE_SDC) $(FLOW_ROOT)/scripts/views_constraints.tcl
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_SDC_SOURCE=$(SLICE_SDC) VIEW_MODE=$* VIEW_SDC=$@ \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_HANDOFF_MODES) \
	  NUM_CORES=$(SLICE_THREADS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/views_constraints.tcl RUN_LOG_NAME_STEM=views_sdc_$*
