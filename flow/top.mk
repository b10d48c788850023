# ============================================================================
# top.mk: stage targets of the top level flow
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
TOP_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

TOP_WORK      ?= $(TOP_ROOT)/build/rsc_top
TOP_THREADS   ?= 4
TOP_CONFIG    := $(TOP_ROOT)/flow/rsc_top/config.mk
TOP_RESULTS    = $(TOP_WORK)/results/asap7/rsc_top/base
# The routed slice, whose views and final netlist the top reads
TOP_VIEW_SLICE ?= $(TOP_ROOT)/build/rsc_slice/results/asap7/rsc_slice/base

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
# The closure ECO's scripts are no input of the base stages
TOP_HOOKS      = $(TOP_CONFIG) $(TOP_SDC) $(filter-out $(TOP_ROOT)/flow/rsc_top/eco_closure%, \
                   $(wildcard $(TOP_ROOT)/flow/rsc_top/*.tcl $(TOP_ROOT)/flow/common/*.tcl))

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
# Closure ECO on the routed top
# ============================================================================

# Slew, hold and setup repair on the final database and its extracted
# parasitics, the changes routed again, and the stock final stage on the
# result. Sign-off reads this stage's database. The session times the
# slices by their own views, as sign-off does.
TOP_CLOSURE_RESULTS = $(TOP_WORK)/results/asap7/rsc_top/closure
TOP_CLOSURE_ORFS    = $(TOP_ORFS) FLOW_VARIANT=closure \
                      SLICE_VIEWS=$(TOP_VIEW_SLICE) \
                      SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(TABLE_LIB) $$(SLICE_VIEWS)/rsc_slice_slow.lib' \
                      FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(TABLE_LIB) $$(SLICE_VIEWS)/rsc_slice_fast.lib' \
                      TOP_CLOSURE_HOLD_MARGIN=$(TOP_CLOSURE_HOLD_MARGIN) \
                      TOP_CLOSURE_FLAT_MARGIN=$(TOP_CLOSURE_FLAT_MARGIN) \
                      TOP_CLOSURE_FLAT_SIBLING_MARGIN=$(TOP_CLOSURE_FLAT_SIBLING_MARGIN) \
                      TOP_CLOSURE_FLAT_SIZE_MARGIN=$(TOP_CLOSURE_FLAT_SIZE_MARGIN) \
                      TOP_CLOSURE_FLAT_SETUP_MARGIN=$(TOP_CLOSURE_FLAT_SETUP_MARGIN) \
                      TOP_CLOSURE_FABRIC_RESERVE=$(TOP_CLOSURE_FABRIC_RESERVE) \
                      TOP_CLOSURE_TNS_PERCENT=$(TOP_CLOSURE_TNS_PERCENT) \
                      TOP_CLOSURE_SETUP_PASSES=$(TOP_CLOSURE_SETUP_PASSES) \
                      TOP_CLOSURE_WINDOW_UM=$(TOP_CLOSURE_WINDOW_UM) \
                      TOP_CLOSURE_ROUTE=$(TOP_CLOSURE_ROUTE)
TOP_CLOSURE_HOOKS   = $(TOP_ROOT)/eco/window_route.tcl \
                      $(TOP_ROOT)/flow/rsc_top/outlet_clock.tcl $(TOP_ROOT)/flow/rsc_top/clock_delay.tcl \
                      $(wildcard $(TOP_ROOT)/flow/rsc_top/eco_closure*.tcl)

# Hold margin in ps, on extracted parasitics
TOP_CLOSURE_HOLD_MARGIN  ?= 4
# Setup repair works on the worst tenth of the failing endpoints, for a
# bounded number of passes
TOP_CLOSURE_TNS_PERCENT  ?= 10
TOP_CLOSURE_SETUP_PASSES ?= 20
# How the changes are routed (eco_closure.tcl): whole, every wire routed
# again from the global routes by the stock stages, or windows, the changed
# nets alone in crops of the top, grouped by the tile of this size that
# holds their centre
TOP_CLOSURE_ROUTE        ?= whole
TOP_CLOSURE_WINDOW_UM    ?= 150

.PHONY: top-eco

top-eco: $(TOP_CLOSURE_RESULTS)/6_final.gds

# Hold read flat across the levels, from the base's and the slice's final
# netlists and parasitics, one mode and corner a session
# (eco_closure_flat.tcl). A pin below the margin in ps takes a delay cell,
# and so does one below the sibling margin on a net where another load
# takes one (eco_closure.tcl); the sessions list every pin below the
# sibling margin.
TOP_CLOSURE_FLAT_MARGIN  ?= 5
TOP_CLOSURE_FLAT_SIBLING_MARGIN ?= 10
# Hold read flat in ps that a pin below the flat margin is given by its
# cell, beyond its miss: the whole route after the closure took up to 6.8
# ps from such a pin in R72
TOP_CLOSURE_FLAT_SIZE_MARGIN ?= 8
# Setup in ps, read flat at SS, below which a top register takes a later
# clock where its hold read flat has room (eco_closure.tcl)
TOP_CLOSURE_FLAT_SETUP_MARGIN ?= 10
# Setup in ps that the slices' fabric inputs keep for the fabric ECO's
# tighter budget (550 ps against 450)
TOP_CLOSURE_FABRIC_RESERVE ?= 100
TOP_CLOSURE_LOGS          = $(TOP_WORK)/logs/asap7/rsc_top/closure

# One session: mode, corner, and any further settings. The func session at
# SS runs last, and also writes the setup read flat of every listed pin.
closure_flat = FLAT_TOP_DIR=$(TOP_RESULTS) FLAT_SLICE_DIR=$(TOP_VIEW_SLICE) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_HOLD_MARGIN=$(TOP_CLOSURE_FLAT_SIBLING_MARGIN) FLAT_HOLD_LIST=$(TOP_CLOSURE_RESULTS)/5_closure_flat_$(1)_$(2).txt \
  FLAT_ROOM_LIST=$(TOP_CLOSURE_RESULTS)/5_closure_room_$(1)_$(2).txt $(3) \
  sta -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/rsc_top/eco_closure_flat.tcl \
  > $(TOP_CLOSURE_LOGS)/5_closure_flat_$(1)_$(2).log 2>&1

$(TOP_CLOSURE_RESULTS)/5_closure.cells: $(TOP_RESULTS)/6_final.gds $(TOP_SDC) $(TOP_CLOSURE_HOOKS) \
    $(TOP_VIEW_SLICE)/6_final.v $(TOP_VIEW_SLICE)/6_final.spef $(TOP_ROOT)/scripts/flat_design.tcl
	mkdir -p $(TOP_CLOSURE_RESULTS) $(TOP_CLOSURE_LOGS)
	$(call closure_flat,func,FF)
	$(call closure_flat,shift,FF)
	$(call closure_flat,shift,SS)
	$(call closure_flat,func,SS,FLAT_SETUP_LIST=$(TOP_CLOSURE_RESULTS)/5_closure_flat_setup.txt \
	  FLAT_SETUP_ENDS=$(TOP_CLOSURE_RESULTS)/5_closure_flat_setup_ends.txt \
	  FLAT_SETUP_MARGIN=$(TOP_CLOSURE_FLAT_SETUP_MARGIN) \
	  FLAT_SETUP_PINS="$(foreach run,func_FF shift_FF shift_SS,$(TOP_CLOSURE_RESULTS)/5_closure_flat_$(run).txt)")
	$(TOP_CLOSURE_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/rsc_top/eco_closure.tcl RUN_LOG_NAME_STEM=5_closure_repair

# Windows one after the other, each on the wires of those before it; or
# the stock detailed route and fill of the whole top. Then the last setup
# misses by threshold swaps on the routed database
# (eco_closure_threshold.tcl), which keep every wire.
$(TOP_CLOSURE_RESULTS)/5_route.odb: $(TOP_CLOSURE_RESULTS)/5_closure.cells
ifeq ($(TOP_CLOSURE_ROUTE),windows)
	cp $(TOP_CLOSURE_RESULTS)/5_closure_grt.odb $(TOP_CLOSURE_RESULTS)/5_closure_splice.odb
	windows=$$(wc -l < $(TOP_CLOSURE_RESULTS)/5_closure.windows); \
	for ((window = 0; window < windows; window++)); do \
	  $(TOP_CLOSURE_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/rsc_top/eco_closure_route.tcl \
	    RUN_LOG_NAME_STEM=5_closure_route_$$window TOP_CLOSURE_WINDOW=$$window || exit 1; \
	done
	$(TOP_CLOSURE_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/rsc_top/eco_closure_fill.tcl RUN_LOG_NAME_STEM=5_closure_fill
else
	$(TOP_CLOSURE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endif
	$(TOP_CLOSURE_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/rsc_top/eco_closure_threshold.tcl RUN_LOG_NAME_STEM=5_closure_threshold

$(TOP_CLOSURE_RESULTS)/6_final.gds: $(TOP_CLOSURE_RESULTS)/5_route.odb
	$(TOP_CLOSURE_ORFS) do-finish
	$(TOP_CLOSURE_ORFS) do-gds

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

# ============================================================================
# Hand-off views of the routed top
# ============================================================================

# Each revision of the top gets GDS, LEF abstract, Liberty at SS, TT and FF,
# final netlist, parasitics, the constraints of each mode and its pin map,
# under build/views/REVISION. They are written from the revision's final
# database and GDS, which these rules never rebuild, and a missing one fails.
# The ECO revision is written when its database exists, or whenever
# VIEWS_ECO is yes.
VIEWS_DIR        ?= $(TOP_ROOT)/build/views
TOP_ECO_RESULTS  ?= $(TOP_WORK)/results/asap7/rsc_top/eco
TOP_ECO_SDC      ?= $(TOP_ROOT)/eco/rsc_top_eco.sdc
VIEWS_ECO        ?= $(if $(wildcard $(TOP_ECO_RESULTS)/6_final.odb),yes,no)
VIEW_REVISIONS    = base $(if $(filter yes,$(VIEWS_ECO)),eco)
VIEW_MODES        = func shift
VIEW_CORNERS      = slow typ fast

VIEW_RESULTS_base = $(TOP_CLOSURE_RESULTS)
VIEW_RESULTS_eco  = $(TOP_ECO_RESULTS)
VIEW_SDC_base     = $(TOP_SDC)
VIEW_SDC_eco      = $(TOP_ECO_SDC)

# Every session times the slices by their own views, as sign-off does, in
# place of the tree builder's copies (TOP_VIEW_SLICE, above)
TOP_VIEW_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(TOP_CONFIG) \
                    NUM_CORES=$(TOP_THREADS) \
                    SLICE_VIEWS=$(TOP_VIEW_SLICE) \
                    SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(TABLE_LIB) $$(SLICE_VIEWS)/rsc_slice_slow.lib' \
                    FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(TABLE_LIB) $$(SLICE_VIEWS)/rsc_slice_fast.lib' \
                    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TABLE_LIB) $$(SLICE_VIEWS)/rsc_slice_typ.lib'

VIEW_FILES = rsc_top.gds rsc_top.lef rsc_top.v pin_map.csv \
             $(foreach corner,$(VIEW_CORNERS),rsc_top_$(corner).lib rsc_top_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),rsc_top_$(mode).sdc)

.PHONY: top-views pin-map-diff

top-views: $(foreach revision,$(VIEW_REVISIONS),$(addprefix $(VIEWS_DIR)/$(revision)/,$(VIEW_FILES)))

# One revision's rules. The slice's views are a prerequisite, since every
# session reads them.
define top_view_rules
$(1)_DIR  = $(VIEWS_DIR)/$(1)
$(1)_WORK = $(VIEWS_DIR)/$(1)/work
$(1)_ODB  = $(VIEW_RESULTS_$(1))/6_final.odb

# The final stage writes the GDS with the database. The rule names the
# database, which no rule builds, so that a missing layout fails here and
# none is rebuilt.
$$($(1)_DIR)/rsc_top.gds: $$($(1)_ODB)
	mkdir -p $$(@D)
	cp $(VIEW_RESULTS_$(1))/6_final.gds $$@

$$($(1)_DIR)/pin_map.csv: $$($(1)_ODB) $(TOP_ROOT)/scripts/pin_map.tcl
	PIN_MAP_ODB=$$< PIN_MAP_CSV=$$@ openroad -no_init -no_splash -threads 1 -exit $(TOP_ROOT)/scripts/pin_map.tcl

# Netlist and parasitics in one session. The kit's single set of extraction
# rules serves SS, TT and FF, so each corner's file is a link to one
# extraction.
$$($(1)_DIR)/rsc_top.v $$($(1)_DIR)/rsc_top.spef &: $$($(1)_ODB) $(TOP_VIEW_SLICE)/rsc_slice.lef \
    $(TOP_ROOT)/scripts/views_extract.tcl
	mkdir -p $$($(1)_DIR)
	VIEW_ODB=$$($(1)_ODB) VIEW_NETLIST=$$($(1)_DIR)/rsc_top.v VIEW_SPEF=$$($(1)_DIR)/rsc_top.spef \
	  $$(TOP_VIEW_ORFS) WORK_HOME=$$($(1)_WORK) \
	  run RUN_SCRIPT=$(TOP_ROOT)/scripts/views_extract.tcl RUN_LOG_NAME_STEM=views_extract

$$($(1)_DIR)/rsc_top_%.spef: $$($(1)_DIR)/rsc_top.spef
	ln -f $$< $$@

# Constraints of each mode, a session each
$$($(1)_DIR)/rsc_top_%.sdc: $$($(1)_DIR)/rsc_top.spef $(VIEW_SDC_$(1)) $(TOP_ROOT)/scripts/views_constraints.tcl
	VIEW_ODB=$$($(1)_ODB) VIEW_SPEF=$$< VIEW_SDC_SOURCE=$(VIEW_SDC_$(1)) VIEW_MODE=$$* VIEW_SDC=$$@ \
	  $$(TOP_VIEW_ORFS) WORK_HOME=$$($(1)_WORK) \
	  run RUN_SCRIPT=$(TOP_ROOT)/scripts/views_constraints.tcl RUN_LOG_NAME_STEM=views_sdc_$$*

# Abstract and timing models from the functional constraints, each corner in
# a session of its own, since with several loaded the fast model takes the
# slow clock-to-output. The constraints lose their driving cells, which the
# timing model would otherwise count into every arc.
$(1)_STAGE = $$($(1)_WORK)/results/asap7/rsc_top/base

$$($(1)_DIR)/rsc_top.lef $(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/rsc_top_$(corner).lib) &: \
    $$($(1)_DIR)/rsc_top_func.sdc $$($(1)_DIR)/rsc_top.spef
	mkdir -p $$($(1)_STAGE)
	ln -f $$($(1)_ODB) $$($(1)_STAGE)/6_final.odb
	ln -f $$($(1)_DIR)/rsc_top.spef $$($(1)_STAGE)/6_final.spef
	grep -v '^set_driving_cell' $$($(1)_DIR)/rsc_top_func.sdc > $$($(1)_STAGE)/6_final.sdc
	$$(TOP_VIEW_ORFS) WORK_HOME=$$($(1)_WORK) CORNERS=slow do-generate_abstract
	$$(TOP_VIEW_ORFS) WORK_HOME=$$($(1)_WORK) CORNERS=fast do-generate_abstract
	$$(TOP_VIEW_ORFS) WORK_HOME=$$($(1)_WORK) CORNERS=typ do-generate_abstract
	cd $$($(1)_STAGE) && cp rsc_top.lef $(foreach corner,$(VIEW_CORNERS),rsc_top_$(corner).lib) $$($(1)_DIR)/
endef

$(foreach revision,base eco,$(eval $(call top_view_rules,$(revision))))

# Pins whose place differs between the base and the ECO revision
pin-map-diff: $(VIEWS_DIR)/base/pin_map.csv $(VIEWS_DIR)/eco/pin_map.csv
	python3 $(TOP_ROOT)/scripts/pin_map_diff.py $^
