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
# DFFHQx4 has no scan twin: without it every flop maps to DFFHQN.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(SLICE_CONFIG) \
                 WORK_HOME=$(SLICE_WORK) \
                 NUM_CORES=$(SLICE_THREADS) \
                 DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_RTL      = $(wildcard $(FLOW_ROOT)/rtl/rsc_pkg.sv $(FLOW_ROOT)/rtl/common/*.sv $(FLOW_ROOT)/rtl/slice/*.sv)
SLICE_SDC      = $(FLOW_ROOT)/constraints/rsc_slice.sdc
SLICE_COMMON   = $(SLICE_CONFIG) $(SLICE_SDC) $(wildcard $(FLOW_ROOT)/flow/common/*.tcl)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-clean

slice-synth:     $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place:     $(SLICE_RESULTS)/3_place.odb
slice-cts:       $(SLICE_RESULTS)/4_cts.odb
slice-route:     $(SLICE_RESULTS)/5_route.odb
slice-final:     $(SLICE_RESULTS)/6_final.gds

# Each stage keeps its database, and reruns only when its input or its own
# scripts changed.

# Vt plan: synthesis maps to RVT and LVT only, and the timing repairs swap
# in SLVT where a path needs it, which keeps SLVT under a third of the cells.
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RTL) $(SLICE_CONFIG) $(SLICE_SDC)
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth DONT_USE_CELLS="$(SLICE_DONT_USE) *_ASAP7_75t_SL"

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_COMMON) \
                                  $(wildcard $(FLOW_ROOT)/flow/rsc_slice/*.tcl)
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_COMMON)
	$(SLICE_ORFS) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_COMMON)
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_COMMON)
	$(SLICE_ORFS) do-route

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb $(SLICE_COMMON)
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds

slice-clean:
	rm -rf $(SLICE_WORK)
