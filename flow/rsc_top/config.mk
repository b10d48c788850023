# ============================================================================
# config.mk: flow settings of the top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS    := $(PROJECT_ROOT)/flow/rsc_top
COMMON_HOOKS := $(PROJECT_ROOT)/flow/common

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = rsc_top
export DESIGN_NICKNAME = rsc_top

# The hardened slice comes in as its Liberty cell, without its sources
export VERILOG_FILES  ?= $(wildcard $(PROJECT_ROOT)/rtl/rsc_pkg.sv) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/rsc_top.sdc

# The flow unsets SDC_FILE after synthesis, and the tree stage sources it again
export TREE_SDC_FILE    = $(SDC_FILE)

# Flops and clock buffers come from the first threshold voltage named
export ASAP7_USE_VT     = RVT LVT SLVT

# ============================================================================
# Slice and table views
# ============================================================================

# The slice's own abstract once its flow has written one, else the early
# views that top.mk writes from the slice's placed database
SLICE_RESULTS  ?= $(PROJECT_ROOT)/build/rsc_slice/results/asap7/rsc_slice/base
SLICE_EARLY    ?= $(PROJECT_ROOT)/build/rsc_top/slice_views
export SLICE_VIEWS ?= $(if $(wildcard $(SLICE_RESULTS)/rsc_slice.lef),$(SLICE_RESULTS),$(SLICE_EARLY))

# The table macro has only a typical view, which stands for every corner
TABLE_LIB              = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SLICE_VIEWS)/rsc_slice.lef
export ADDITIONAL_LIBS = $(TABLE_LIB) $(SLICE_VIEWS)/rsc_slice_slow.lib

# The slice's layout comes from its own flow. A top built from early views
# has none, and its GDS leaves the slices empty.
SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
ifneq ($(wildcard $(SLICE_GDS)),)
  export ADDITIONAL_GDS  = $(SLICE_GDS)
  export GDS_ALLOW_EMPTY = fake.*
else
  export GDS_ALLOW_EMPTY = fake.*|rsc_slice
endif

# The flow reads copies of the slice's Liberty whose max clock tree path is
# the mean of its registers, for the tree builder (tree_views.tcl). Timing
# reads the same arcs as from the views themselves.
TREE_VIEWS := $(WORK_HOME)/slice_tree
ifneq ($(wildcard $(SLICE_VIEWS)/rsc_slice_slow.lib),)
  $(shell test $(TREE_VIEWS)/rsc_slice_slow.lib -nt $(SLICE_VIEWS)/rsc_slice_slow.lib || \
          tclsh $(TOP_HOOKS)/tree_views.tcl $(SLICE_VIEWS) $(TREE_VIEWS))
endif

# Corners
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TABLE_LIB) $(TREE_VIEWS)/rsc_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TABLE_LIB) $(TREE_VIEWS)/rsc_slice_fast.lib

# ============================================================================
# Synthesis
# ============================================================================

# As for the slice
export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_HIERARCHICAL     ?= 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 0

# The stock full and half adder cells make slow carry chains at this clock
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# The reset pipeline keeps its register for each partition
export SYNTH_CANONICALIZE_TCL  = $(TOP_HOOKS)/synth_keep.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The outline follows the slice size, so the hook sets DIE_AREA and CORE_AREA
export PRE_FLOORPLAN_TCL    = $(TOP_HOOKS)/floorplan.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# The macro placer runs after the hook and finds every macro placed. Its
# stock halo of 10 um would make a slice taller than the core.
export MACRO_PLACEMENT_TCL  = $(TOP_HOOKS)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
# Rows stop 4 um short of a macro's sides, so the channels between slices,
# which only the straight nets from slice to slice cross, get no rows at all
export MACRO_ROWS_HALO_X    = 4
export MACRO_ROWS_HALO_Y    = 2
export POST_FLOORPLAN_TCL   = $(COMMON_HOOKS)/scan_insert.tcl
export PDN_TCL              = $(TOP_HOOKS)/pdn.tcl
export POST_PDN_TCL         = $(TOP_HOOKS)/post_pdn.tcl

# The top's hold margin is smaller than the slice's: with 10 ps, hold repair
# after the tree met 8,526 endpoints, most of them within the margin alone
# (run R34)
export SETUP_SLACK_MARGIN   = 0
export HOLD_SLACK_MARGIN    = 4

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          ?= 0.60

# Design repair keeps a tenth of the slew limit spare: 25 decode pins of the
# request table ended 6 ps over it once extracted (run R36)
export SLEW_MARGIN            ?= 10

# With over a thousand failing endpoints, repair of every one of them took
# longer than placement itself for a few ps of TNS, so repair stops at the
# worst fifth
export TNS_END_PERCENT        ?= 20
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(TOP_HOOKS)/post_global_place.tcl
# x in um of the register slices_active and its gate (reset_place.tcl)
export TOP_SLICES_ACTIVE_X    ?= 150
export POST_RESIZE_TCL         = $(TOP_HOOKS)/post_resize.tcl
export POST_DETAIL_PLACE_TCL   = $(COMMON_HOOKS)/place_finish.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The port budgets follow the built tree, so timing repair runs after the
# constraints are read again in the hook.
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(TOP_HOOKS)/pre_cts.tcl
export POST_CTS_TCL            = $(TOP_HOOKS)/post_cts.tcl
# Hold buffers after the tree that the stock repair may add, in percent of
# the instances, once the scan inputs have theirs (post_cts.tcl)
export TOP_HOLD_BUFFER_PERCENT ?= 5
# Hold margin in ps for the paths from the scan_in pins (scan_hold.tcl)
export TOP_SCAN_PORT_HOLD_MARGIN ?= 40

# ============================================================================
# Routing
# ============================================================================

# The stock repair after global routing repairs hold as well and took 12 s
# an iteration (run R28). The hook repairs setup alone on the global routes.
export SKIP_INCREMENTAL_REPAIR ?= 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_HOOKS)/clock_repeaters.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_HOOKS)/grt_repair.tcl
# On R83's global routes (current RTL) the setup repair ran 880 iterations
# in about half an hour without moving TNS from -28 ns, so it is off: the
# closure ECO repairs slew, hold and setup on extracted parasitics
export TOP_GRT_REPAIR         ?= 0
# Setup came out 10 to 14 ps worse after detailed routing than on the global
# routes (run R38)
export TOP_GRT_SETUP_MARGIN   ?= 15
# Slew and capacitance margin in percent of the design repair on the global
# routes (grt_repair.tcl)
export TOP_GRT_SLEW_MARGIN    ?= 25
# After the tree, repair of the worst fifth took 25 minutes (run R38), so the
# repair on the global routes works on the worst tenth
export TOP_GRT_TNS_PERCENT    ?= 10
# Hold margin in ps of the repair on the global routes. The tree's repair on
# placement parasitics left 166 endpoints short at FF by up to 19.8 ps
# after extraction (run R38).
export TOP_GRT_HOLD_MARGIN    ?= 8

# The router's last markers sit at the slices' line bus pins, beside the
# slices' own M6 straps, and no pass clears them: from pass 10 on, 183 fell
# to 132 by pass 24 (run R36), so the router stops there
export DETAILED_ROUTE_END_ITERATION ?= 24

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL    = $(TOP_HOOKS)/supply_rc.tcl
