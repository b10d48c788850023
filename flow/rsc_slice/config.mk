# ============================================================================
# config.mk: flow settings of the line slice partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_HOOKS  := $(PROJECT_ROOT)/flow/rsc_slice
COMMON_HOOKS := $(PROJECT_ROOT)/flow/common

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = rsc_slice
export DESIGN_NICKNAME = rsc_slice

export VERILOG_FILES  ?= $(wildcard $(PROJECT_ROOT)/rtl/rsc_pkg.sv) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/rsc_slice.sdc

# The flow unsets SDC_FILE after synthesis, and the tree stage reads it again
export TREE_SDC_FILE   = $(SDC_FILE)

# RVT comes first, so flops, tie cells and clock buffers are RVT
export ASAP7_USE_VT    = RVT LVT SLVT

# Buffer and tracker macros
# Only a typical view exists, so it stands for every corner.
SLICE_MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SLICE_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_MACRO_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Flat synthesis came out 11% smaller than keeping the units, at equal slack
export SYNTH_HIERARCHICAL    ?= 0

# The stock full and half adder cells make slow carry chains at this clock
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ============================================================================
# Floorplan
# ============================================================================

# Outline
# Width: two buffer macro columns of 33.25 um and a central channel of
# 19.95 um, 1,601 sites of 0.054 um, 86.454 um. The channel holds the bank
# read multiplexers, the line output register and the three crossing cells
# of every line bus bit, and carries both write buses, 512 wires, north to
# the macros. At 16.6 um its vertical layers overflowed where the write buses
# met the read wires of the lower row (runs R15 and R16); the lower row is
# now flipped (macros.tcl) and the channel is 3.35 um wider.
# Height: the buffer macros take the north 93.6 um and the south part the
# rest. The routed slice of run R37 held 5,988.7 um2 of cells and 6,505.3 um2
# of macros, which at 54% need a core of 17,595.5 um2: 754 rows of 0.27 um
# at this width.
# The core stands one row in from the north and south die edges, so that
# the outermost supply rails stay inside the die.
export DIE_AREA            = 0 0 86.454 204.12
export CORE_AREA           = 0 0.27 86.454 203.85
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Halos of 1 um keep the central channel 17.95 um wide for the line buses'
# gates. Every macro pin lies on an east or west face, on M4, which the
# rows beside it leave free.
export POST_FLOORPLAN_TCL  = $(COMMON_HOOKS)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_HOOKS)/macros.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(SLICE_HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(SLICE_HOOKS)/pins.tcl

# Hold repair aims 10 ps past zero, since sign-off times one corner at a
# time. Setup keeps no margin: hold repair inserts no buffer on a driver
# whose setup slack is under the setup margin, and with 10 ps it left the
# command bus inputs, whose nets also feed the crossing to cmd_out, 20 to
# 47 ps short of hold (run R54a).
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 10

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         ?= 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(COMMON_HOOKS)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(COMMON_HOOKS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_HOOKS)/place_finish.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The port budgets follow the built tree, so timing repair runs after the
# constraints are read again in the hook.
export PRE_CTS_TCL            = $(COMMON_HOOKS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_HOOKS)/post_cts.tcl

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(SLICE_HOOKS)/route_capacity.tcl

# The line bus ports get straight guides on their own M6 tracks
export POST_GLOBAL_ROUTE_TCL  = $(SLICE_HOOKS)/post_grt.tcl

# A few gcells left over after the router's iterations go to the detailed
# router rather than stopping the flow, and are counted in the run record.
# The repair after global routing then runs on the global routes.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 10 -congestion_report_iter_step 5 \
                                -verbose -allow_congestion

# Supply pins of the held port buffers, before the final database is written
export PRE_FINAL_REPORT_TCL   = $(SLICE_HOOKS)/supply_connect.tcl

# ASAP7 has no antenna rules, and the repair's own reroute leaves the global
# routes unreadable to the parasitic estimate when gcells are left over
# (EST-0005).
export SKIP_ANTENNA_REPAIR    = 1
