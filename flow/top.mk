# ============================================================================
# top.mk: stage targets of the top level flow
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
TOP_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

TOP_WORK      ?= $(TOP_ROOT)/build/rsc_top
TOP_THREADS   ?= 4
TOP_CONFIG    := $(TOP_ROOT)/flow/rsc_top/config.mk
TOP_RESULTS    = $(TOP_WORK)/results/asap7/rsc_top/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS       = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(TOP_CONFIG) \
                 WORK_HOME=$(TOP_WORK) \
                 NUM_CORES=$(TOP_THREADS) \
                 SLICE_EARLY=$(TOP_WORK)/slice_views \
                 DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_RTL        = $(wildcard $(TOP_ROOT)/rtl/rsc_pkg.sv $(TOP_ROOT)/rtl/common/*.sv $(TOP_ROOT)/rtl/top/*.sv)
TOP_SDC        = $(TOP_ROOT)/constraints/rsc_top.sdc
TOP_HOOKS      = $(TOP_CONFIG) $(TOP_SDC) $(wildcard $(TOP_ROOT)/flow/rsc_top/*.tcl $(TOP_ROOT)/flow/common/*.tcl)

.PHONY: top-slice-views top-synth top-floorplan top-place top-cts top-route top-final top-clean

top-synth:     $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.odb
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-route:     $(TOP_RESULTS)/5_route.odb
top-final:     $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_HOOKS)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_HOOKS)
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_HOOKS)
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_HOOKS)
	$(TOP_ORFS) do-route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_HOOKS)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

top-clean:
	rm -rf $(TOP_WORK)

# ============================================================================
# Early slice views
# ============================================================================

# Until the slice flow has written its abstract, the top works from views of
# the slice's placed database (or its floorplan), written here. Their timing
# has ideal clocks and placement parasitics, so figures that rest on them are
# estimates. Each corner is written in a session of its own, and from
# constraints without driving cells, which the timing model would otherwise
# count into every arc.
SLICE_SOURCE_DIR ?= $(TOP_ROOT)/build/rsc_slice/results/asap7/rsc_slice/base
SLICE_SOURCE     ?= $(if $(wildcard $(SLICE_SOURCE_DIR)/3_place.odb),3_place,2_floorplan)
SLICE_VIEW_WORK   = $(TOP_WORK)/slice_views/work
SLICE_VIEW_STAGE  = $(SLICE_VIEW_WORK)/results/asap7/rsc_slice/base

SLICE_VIEW_ORFS   = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(TOP_ROOT)/flow/rsc_slice/config.mk \
                    WORK_HOME=$(SLICE_VIEW_WORK) \
                    NUM_CORES=$(TOP_THREADS) \
                    ABSTRACT_SOURCE=$(SLICE_SOURCE)

top-slice-views:
	mkdir -p $(SLICE_VIEW_STAGE)
	cp $(SLICE_SOURCE_DIR)/$(SLICE_SOURCE).odb $(SLICE_VIEW_STAGE)/
	grep -v '^set_driving_cell' $(SLICE_SOURCE_DIR)/$(SLICE_SOURCE).sdc > $(SLICE_VIEW_STAGE)/$(SLICE_SOURCE).sdc
	$(SLICE_VIEW_ORFS) CORNERS=slow do-generate_abstract
	$(SLICE_VIEW_ORFS) CORNERS=fast do-generate_abstract
	$(SLICE_VIEW_ORFS) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SLICE_MACRO_LIBS)' do-generate_abstract
	cp $(SLICE_VIEW_STAGE)/rsc_slice.lef $(SLICE_VIEW_STAGE)/rsc_slice_slow.lib \
	   $(SLICE_VIEW_STAGE)/rsc_slice_fast.lib $(SLICE_VIEW_STAGE)/rsc_slice_typ.lib $(TOP_WORK)/slice_views/
