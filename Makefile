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

.PHONY: bench bench-top bench-slice bench-misses early-top early-slice check-floorplan \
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

# Listed misses: bench runs that fail on the current RTL. They stay out of
# the sign-off's benches, whose runs must all pass, and this target fails
# while any of them does.
BENCH_MISS_DIR   := build/bench-misses
BENCH_MISS_FILES := models/ICGx1_ASAP7_75t_R.v models/fakeram7_64x256.sv models/fakeregfile_128x64.sv \
                    rtl/rsc_pkg.sv rtl/common/clock_gate.sv rtl/common/synchronizer.sv \
                    rtl/common/reset_synchronizer.sv rtl/common/sram_64x256.sv rtl/common/regfile_128x64.sv \
                    rtl/top/reset_control.sv rtl/top/register_port.sv rtl/top/request_table.sv \
                    rtl/top/credit_pool.sv rtl/top/request_splitter.sv rtl/top/order_scoreboard.sv \
                    rtl/top/completion_combiner.sv rtl/top/rsc_top.sv \
                    $(wildcard rtl/slice/*.sv) \
                    tb/bench_streams_32.sv tb/bench_pkg.sv tb/csr_driver.sv tb/fabric_model.sv \
                    tb/request_driver.sv tb/rsc_ref_model.sv tb/rsc_tb.sv
BENCH_MISS_RUNS  := "+test=parked +seed=22"

bench-misses:
	mkdir -p $(BENCH_MISS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -Itb -Irtl \
	  --Mdir $(BENCH_MISS_DIR)/obj --top-module rsc_tb -o bench -j $(SIGNOFF_CORES) \
	  $(BENCH_MISS_FILES) > $(BENCH_MISS_DIR)/build.log 2>&1
	@status=0; \
	for run in $(BENCH_MISS_RUNS); do \
	  $(BENCH_MISS_DIR)/obj/bench $$run +period_ns=1 > $(BENCH_MISS_DIR)/run.log 2>&1; \
	  grep -E "^INFO parked|BENCH" $(BENCH_MISS_DIR)/run.log; \
	  tail -n 1 $(BENCH_MISS_DIR)/run.log | grep -q "BENCH PASS" || status=1; \
	done; \
	exit $$status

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

CI_BENCH_STEPS := bench-top bench-slice mutants-top mutants-slice
CI_FLOW_STEPS  := slice-place early-slice check-floorplan top-slice-views top-synth early-top
CI_STEPS       := $(CI_BENCH_STEPS) $(CI_FLOW_STEPS)
CI_LOGS        := build/ci
CI_RUNS        := $(addprefix ci-run-,$(CI_STEPS))

# The benches, coverage and mutants read only the sources, so they run beside
# the flow. After placement the slice checks run beside the top's steps. In
# each stream every step runs, whatever the one before it gave. The flow
# keeps its own thread counts, and the bench stream takes the rest of
# CI_THREADS. The bench stream sets the run's length: in the trial on a
# clean clone of 527c0cb its mutants took 807 and 522 s on 4 jobs, and the
# whole stream 1,465 s against the flow stream's 1,134 s. CI's machine has
# 15 cores, so 12 threads leave the mutants 8 jobs and the system 3 cores.
CI_THREADS       ?= 12
CI_BENCH_THREADS := $(shell echo $$(( $(CI_THREADS) - $(SLICE_THREADS) > 1 ? $(CI_THREADS) - $(SLICE_THREADS) : 1 )))
CI_STEP_SETTINGS  = SIGNOFF_CORES=$(CI_BENCH_THREADS) MUTANT_CORES=$(CI_BENCH_THREADS)

.PHONY: ci $(CI_RUNS)

# Each step's result and time go to steps.tsv, which .ci/run counts, and its
# output to its own log, printed whole when the step ends.
ci:
	@mkdir -p $(CI_LOGS)
	@: > $(CI_LOGS)/steps.tsv
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory -j 3 --output-sync=target $(CI_RUNS); \
	status=$$?; \
	printf '==== %-16s %4d s\n' wall $$((SECONDS - start)); \
	exit $$status
	@echo "==== steps"
	@awk -F'\t' '{ printf "%-16s %s  %4d s\n", $$1, $$2, $$3 }' $(CI_LOGS)/steps.tsv
	@test $$(wc -l < $(CI_LOGS)/steps.tsv) -eq $(words $(CI_STEPS))
	@! grep -q FAIL $(CI_LOGS)/steps.tsv

# A step runs alone, as it would from the command line: the flow's own
# makes leave the parallel jobs and output order of the ci target
CI_STEP_FLAGS = $(filter-out -j% -O% --jobserver% --sync-mutex%,$(MAKEFLAGS))

$(CI_RUNS): ci-run-%:
	@start=$$SECONDS; \
	if MAKEFLAGS='$(CI_STEP_FLAGS)' $(MAKE) $* $(CI_STEP_SETTINGS) > $(CI_LOGS)/$*.log 2>&1; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	seconds=$$((SECONDS - start)); \
	printf '%s\t%s\t%d\n' $* $$result $$seconds >> $(CI_LOGS)/steps.tsv; \
	echo "==== $*"; \
	cat $(CI_LOGS)/$*.log; \
	printf '==== %-16s %s  %4d s\n' $* $$result $$seconds

# Order of the steps in each stream
ci-run-bench-slice:     ci-run-bench-top
ci-run-mutants-top:     ci-run-bench-slice
ci-run-mutants-slice:   ci-run-mutants-top
ci-run-early-slice:     ci-run-slice-place
ci-run-check-floorplan: ci-run-early-slice
ci-run-top-slice-views: ci-run-slice-place
ci-run-top-synth:       ci-run-top-slice-views
ci-run-early-top:       ci-run-top-synth

# The slice's early check runs beside the top's slice views and synthesis
ci-run-early-slice: CI_BENCH_THREADS = 2

# ============================================================================
# Sign-off
# ============================================================================

# Each level is built to GDS and judged whole, the slice first, since the
# top reads its views and its sign-off report. The top's closure ECO on its
# routed database gives the base revision that sign-off reads, and the
# fabric pin ECO starts from it; then come the hand-off views of both
# revisions, whose pin map the top's run compares, and the project's own
# checks. A level that fails does not stop the next one. The two top
# revisions' runs go side by side, each with SIGNOFF_CORES jobs and about
# 13 GB (two fit in this machine's 47 GB, three do not); make prints each
# run's output whole when it ends.
.PHONY: signoff-top signoff-top-eco
signoff-top:
	$(SIGNOFF_RUN) signoff/rsc_top.toml
signoff-top-eco:
	$(SIGNOFF_RUN) signoff/rsc_top_eco.toml

signoff:
	@status=0; \
	$(MAKE) --no-print-directory slice-final     || status=1; \
	$(MAKE) --no-print-directory slice-views     || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(SIGNOFF_RUN) signoff/rsc_slice.toml        || status=1; \
	$(MAKE) --no-print-directory top-final       || status=1; \
	$(MAKE) --no-print-directory top-eco         || status=1; \
	$(MAKE) --no-print-directory eco             || status=1; \
	$(MAKE) --no-print-directory views           || status=1; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target \
	  signoff-top signoff-top-eco                || status=1; \
	$(MAKE) --no-print-directory checks          || status=1; \
	exit $$status

# ============================================================================
# Project checks on the final databases
# ============================================================================

# What the sign-off command does not measure: scan shift through every
# chain, timing and clock arrival across the levels, SLVT share,
# utilisation and channels, and control outputs known after reset.
# CHECK_BUILD points them at another build. The top's checks run on each
# revision in CHECK_REVISIONS: base, the closure ECO's database, and eco,
# the fabric ECO's, timed with the ECO's own constraints. The slice's
# checks run once. Four-state reads the RTL, which the fabric ECO leaves
# as it is, so its one run stands for both revisions.
CHECK_BUILD        ?= build
CHECK_REVISIONS    ?= base eco
CHECK_SLICE         = $(CHECK_BUILD)/rsc_slice/results/asap7/rsc_slice/base
CHECK_VARIANT_base  = closure
CHECK_VARIANT_eco   = eco
CHECK_SDC_base      = constraints/rsc_top.sdc
CHECK_SDC_eco       = eco/rsc_top_eco.sdc
CHECK_THREADS      ?= 4
CHECK_STEPS        := check-scan check-flat-timing check-skew check-targets check-four-state
PYTHON_EXE         ?= python3
STA                 = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

ifneq ($(filter-out base eco,$(CHECK_REVISIONS)),)
$(error CHECK_REVISIONS holds $(filter-out base eco,$(CHECK_REVISIONS)), which is neither base nor eco)
endif

# A revision's final database folder, and its settings for the flat sessions
check_top  = $(CHECK_BUILD)/rsc_top/results/asap7/rsc_top/$(CHECK_VARIANT_$(1))
check_flat = FLAT_BUILD=$(CHECK_BUILD) FLAT_TOP_VARIANT=$(CHECK_VARIANT_$(1)) FLAT_SDC=$(CHECK_SDC_$(1)) \
             FLAT_REVISION=$(1)

checks:
	@status=0; \
	for step in $(CHECK_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

check-scan:
	@status=0; \
	echo "==== scan shift, rsc_slice"; \
	SCAN_WORK=build/scan/rsc_slice $(PYTHON_EXE) scripts/scan_shift.py rsc_slice \
	  $(CHECK_SLICE)/6_final.v || status=1; \
	$(foreach revision,$(CHECK_REVISIONS), \
	echo "==== scan shift, rsc_top $(revision) revision"; \
	SCAN_WORK=build/scan/rsc_top_$(revision) $(PYTHON_EXE) scripts/scan_shift.py rsc_top \
	  $(call check_top,$(revision))/6_final.v $(CHECK_SLICE)/6_final.v || status=1;) \
	exit $$status

# One corner a session, in each mode
check-flat-timing:
	@status=0; \
	$(foreach revision,$(CHECK_REVISIONS), \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(call check_flat,$(revision)) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(STA) scripts/flat_timing.tcl || status=1; \
	  done; \
	done;) \
	exit $$status

check-skew:
	@status=0; \
	$(foreach revision,$(CHECK_REVISIONS), \
	for corner in SS FF; do \
	  $(call check_flat,$(revision)) FLAT_CORNER=$$corner $(STA) scripts/clock_skew.tcl || status=1; \
	done;) \
	exit $$status

check-targets:
	@status=0; \
	TARGETS_LEVEL=slice TARGETS_ODB=$(CHECK_SLICE)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl || status=1; \
	$(foreach revision,$(CHECK_REVISIONS), \
	echo "==== targets, rsc_top $(revision) revision"; \
	TARGETS_LEVEL=top TARGETS_ODB=$(call check_top,$(revision))/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl || status=1;) \
	exit $$status

# Reads the RTL, not the builds. FOUR_STATE_RTL points it at a copy of rtl/.
check-four-state:
	scripts/four_state.sh

# ============================================================================
# Floorplan picture
# ============================================================================

# The README's picture of the top: partitions, macros, cells by unit and pin
# groups, drawn from a dump of the final database
PICTURE_ODB  ?= build/rsc_top/results/asap7/rsc_top/closure/6_final.odb
PICTURE_PNG  ?= runs/top_floorplan.png
PICTURE_DUMP  = build/floorplan_picture/rsc_top.txt

.PHONY: floorplan-picture

floorplan-picture:
	@mkdir -p $(dir $(PICTURE_DUMP))
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DUMP=$(PICTURE_DUMP) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/floorplan_picture.tcl
	$(PYTHON_EXE) scripts/floorplan_picture.py $(PICTURE_DUMP) $(PICTURE_PNG)

# ============================================================================
# Hand-off views
# ============================================================================

# The slice's views under build/views/rsc_slice, and each revision of the top
# under build/views/base and build/views/eco (flow.mk and top.mk). They are
# written from the final databases, which this target never rebuilds: a
# level or a requested revision without one fails it.
views: slice-views top-views
