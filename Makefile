# ============================================================================
# Makefile: models, bench, CI, sign-off and hand-off views
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := ci

-include model/model.mk
include flow/flow.mk
-include flow/top.mk
include eco/eco.mk

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_RUN    = $(SIGNOFF) run -j $(SIGNOFF_CORES)

SLICE_BASE    := build/rsc_slice/results/asap7/rsc_slice/base
SLICE_PLACED  := $(SLICE_BASE)/3_place.odb
TOP_SYNTH     := build/rsc_top/results/asap7/rsc_top/base/1_2_yosys.v

# The top is judged with the slice's abstract once its flow has written one,
# else with the views that the top flow writes from the placed slice
SLICE_VIEWS_FOR_TOP = $(if $(wildcard $(SLICE_BASE)/rsc_slice.lef),$(SLICE_BASE),build/rsc_top/slice_views)

.PHONY: bench bench-top bench-slice early-top early-slice check-floorplan \
        mutants-top mutants-slice ci signoff views checks check-scan check-flat-timing check-skew check-targets \
        check-four-state

# ============================================================================
# Bench
# ============================================================================

bench: bench-top bench-slice

bench-top:
	$(SIGNOFF_RUN) signoff/rsc_top.toml --only lock,design,bench --out build/signoff-bench/rsc_top

bench-slice:
	$(SIGNOFF_RUN) signoff/rsc_slice.toml --only lock,design,bench --out build/signoff-bench/rsc_slice

# Coverage and mutants repeat every bench run many times
MUTANT_CORES ?= 8

mutants-top:
	$(SIGNOFF) run -j $(MUTANT_CORES) signoff/rsc_top.toml --only coverage,mutants --out build/signoff-mutants/rsc_top

mutants-slice:
	$(SIGNOFF) run -j $(MUTANT_CORES) signoff/rsc_slice.toml --only coverage,mutants --out build/signoff-mutants/rsc_slice

# ============================================================================
# Constraints and floorplan before routing
# ============================================================================

# These read what the flow has built and rebuild nothing, so that a failed
# stage is not run twice in CI. A missing database fails the check.
early-slice:
	$(SIGNOFF_RUN) signoff/rsc_slice.toml --early $(SLICE_PLACED) --out build/signoff-early/rsc_slice

early-top:
	$(SIGNOFF_RUN) signoff/rsc_top.toml --early $(TOP_SYNTH) -D slice_views=$(SLICE_VIEWS_FOR_TOP) \
	  --out build/signoff-early/rsc_top

check-floorplan:
	FLOORPLAN_ODB=$(SLICE_PLACED) FLOORPLAN_CONFIG=flow/rsc_slice/config.mk \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# ============================================================================
# CI
# ============================================================================

CI_STEPS := bench-top bench-slice mutants-top mutants-slice slice-place early-slice check-floorplan \
            top-slice-views top-synth early-top
CI_LOGS  := build/ci

# Every step runs, whatever the one before it gave. Each step's result and
# time go to steps.tsv, which .ci/run counts.
ci:
	@mkdir -p $(CI_LOGS)
	@: > $(CI_LOGS)/steps.tsv
	@set -o pipefail; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee $(CI_LOGS)/$$step.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  seconds=$$((SECONDS - start)); \
	  printf '%s\t%s\t%d\n' $$step $$result $$seconds >> $(CI_LOGS)/steps.tsv; \
	  printf '==== %-16s %s  %4d s\n' $$step $$result $$seconds; \
	done
	@echo "==== steps"
	@awk -F'\t' '{ printf "%-16s %s  %4d s\n", $$1, $$2, $$3 }' $(CI_LOGS)/steps.tsv
	@! grep -q FAIL $(CI_LOGS)/steps.tsv

# ============================================================================
# Sign-off
# ============================================================================

# Each level is built to GDS and judged whole, the slice first, since the
# top reads its views and its sign-off report, then the ECO on the routed
# top, and the project's own checks follow. A level that fails does not
# stop the next one.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory slice-final     || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(SIGNOFF_RUN) signoff/rsc_slice.toml        || status=1; \
	$(MAKE) --no-print-directory top-final       || status=1; \
	$(SIGNOFF_RUN) signoff/rsc_top.toml          || status=1; \
	$(MAKE) --no-print-directory eco             || status=1; \
	$(SIGNOFF_RUN) signoff/rsc_top_eco.toml      || status=1; \
	$(MAKE) --no-print-directory checks          || status=1; \
	exit $$status

# ============================================================================
# Project checks on the final databases
# ============================================================================

# What the sign-off command does not measure: scan shift through every
# chain, timing and clock arrival across the levels, SLVT share,
# utilisation and channels, and control outputs known after reset.
# CHECK_BUILD points them at another build.
CHECK_BUILD   ?= build
CHECK_SLICE    = $(CHECK_BUILD)/rsc_slice/results/asap7/rsc_slice/base
CHECK_TOP      = $(CHECK_BUILD)/rsc_top/results/asap7/rsc_top/base
CHECK_THREADS ?= 4
CHECK_STEPS   := check-scan check-flat-timing check-skew check-targets check-four-state
PYTHON_EXE    ?= python3
STA            = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

checks:
	@status=0; \
	for step in $(CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

check-scan:
	@status=0; \
	SCAN_WORK=build/scan/rsc_slice $(PYTHON_EXE) scripts/scan_shift.py rsc_slice \
	  $(CHECK_SLICE)/6_final.v || status=1; \
	SCAN_WORK=build/scan/rsc_top $(PYTHON_EXE) scripts/scan_shift.py rsc_top \
	  $(CHECK_TOP)/6_final.v $(CHECK_SLICE)/6_final.v || status=1; \
	exit $$status

# One corner a session, in each mode
check-flat-timing:
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLAT_BUILD=$(CHECK_BUILD) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(STA) scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

check-skew:
	@status=0; \
	for corner in SS FF; do \
	  FLAT_BUILD=$(CHECK_BUILD) FLAT_CORNER=$$corner $(STA) scripts/clock_skew.tcl || status=1; \
	done; \
	exit $$status

check-targets:
	@status=0; \
	TARGETS_LEVEL=slice TARGETS_ODB=$(CHECK_SLICE)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl || status=1; \
	TARGETS_LEVEL=top TARGETS_ODB=$(CHECK_TOP)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl || status=1; \
	exit $$status

# Reads the RTL, not the builds. FOUR_STATE_RTL points it at a copy of rtl/.
check-four-state:
	scripts/four_state.sh

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, netlist, parasitics and constraints of each level, and the slice's
# abstract and Liberty at SS, FF and TT, gathered under build/views. A level
# whose final database is missing fails the target.
VIEWS_DIR   := build/views
SLICE_FILES := 6_final.gds 6_final.v 6_final.spef 6_final.sdc rsc_slice.lef \
               rsc_slice_slow.lib rsc_slice_fast.lib rsc_slice_typ.lib
TOP_FILES   := 6_final.gds 6_final.v 6_final.spef 6_final.sdc

views: slice-views top-final
	mkdir -p $(VIEWS_DIR)/rsc_slice $(VIEWS_DIR)/rsc_top
	cd $(SLICE_BASE) && cp $(SLICE_FILES) $(abspath $(VIEWS_DIR))/rsc_slice/
	cd $(TOP_RESULTS) && cp $(TOP_FILES) $(abspath $(VIEWS_DIR))/rsc_top/
