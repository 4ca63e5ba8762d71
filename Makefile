# Sayama-AA build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

# tool commands and versions
include tools/tools.mk

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone when
# the content of what it reads changes, not when a file is merely touched or checked out anew.
STAMP_DIR := build/stamps

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

.PHONY: FORCE
FORCE:

# synthesis and equivalence
-include flow/synth.mk

# floorplan, placement, clock tree, routing, views
-include flow/layout.mk

# scan shift simulation and flat timing
-include flow/checks.mk

# bus tables from the routed layouts of both levels
-include flow/bus.mk

SIGNOFF ?= signoff
LEVELS := aa_slice sayama_aa

.PHONY: ci ci-function ci-implementation bench early model signoff handoff readme-picture check-floorplan clean

# run the function checks of both levels, and the mutants and coverage at the top
# The slices are tested where they stand, so the top's mutant draw and coverage reach the slice
# RTL too. Coverage joined at the RTL freeze.
bench: bench-levels bench-coverage bench-mutants bench-samples

.PHONY: bench-levels bench-coverage bench-mutants
bench-levels:
	@for level in $(LEVELS); do \
	  echo "== bench $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

bench-coverage:
	$(SIGNOFF) run signoff/sayama_aa.toml --only coverage --out build/signoff/sayama_aa.coverage

bench-mutants:
	$(SIGNOFF) run signoff/sayama_aa.toml --only mutants --out build/signoff/sayama_aa.mutants

# Run the insertion cases with the slices at 8 and 12 samples per cycle
# Sign-off's bench builds the planned 16 and overrides no parameter, so these runs build the top's
# testbench under a wrapper whose parameter sets every slice's width, given on the simulator's
# command line. A run passes only when the wrapper saw the width reach the slices and the testbench's
# last line is its pass line. Any accepted width N runs as bench-samplesN.
SAMPLES_RUNS := insert pool ecc
SAMPLES_WORK := build/bench_samples
SAMPLES_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SAMPLES_FILES = tb/tb_fault_pkg.sv tb/aa_ref_pkg.sv $(wildcard rtl/*.v) tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.v -v $(SAMPLES_CELLS)/sg13g2_udp.v -v $(SAMPLES_CELLS)/sg13g2_stdcell.v \
	tb/sayama_aa_tb.sv tb/sayama_aa_samples_tb.sv

.PHONY: bench-samples
bench-samples: bench-samples8 bench-samples12

bench-samples%: FORCE
	@rm -rf $(SAMPLES_WORK)/$*
	@mkdir -p $(SAMPLES_WORK)/$*
	@printf '%s\n' $(SAMPLES_FILES) > $(SAMPLES_WORK)/$*/files.f
	@failed=0; \
	for run in $(SAMPLES_RUNS); do \
	  log=$(SAMPLES_WORK)/$*/$$run.log; \
	  echo "bench at $* samples per cycle: test=$$run"; \
	  timeout 600 $(call SIM_TOP,$(SAMPLES_WORK)/$*/files.f,sayama_aa_samples_tb,SAMPLES_PER_CYCLE=$*) \
	      +test=$$run > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx '\[0\] slices built with SAMPLES_PER_CYCLE $*' $$log \
	      && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "bench at $* samples per cycle: test=$$run PASS"; \
	  else \
	    grep -m 1 ' ERROR ' $$log; tail -n 2 $$log; \
	    echo "bench at $* samples per cycle: test=$$run FAIL (exit $$status, log $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# hold each level's constraints and taps to the limits before routing
early: place-slice synth-top
	$(SIGNOFF) run signoff/aa_slice.toml --early build/aa_slice/placed/aa_slice.def --out build/signoff/aa_slice.early
	$(SIGNOFF) run signoff/sayama_aa.toml --early build/synth/sayama_aa/sayama_aa.v --out build/signoff/sayama_aa.early

# model checking and the throughput model, outside CI
model:
	model/run.sh

# CI runs its two independent halves side by side, each in order: the function checks, and the
# implementation from synthesis to the early sign-off. The layout steps take two threads, so that
# both halves stay within four cores.
CI_LAYOUT_THREADS ?= 2

ci:
	@start=$$(date +%s); \
	{ $(MAKE) ci-function; status=$$?; echo "ci: function checks ended after $$(( $$(date +%s) - start )) s"; \
	    exit $$status; } > >(sed -u 's/^/[function] /') 2>&1 & function=$$!; \
	$(MAKE) ci-implementation > >(sed -u 's/^/[implementation] /') 2>&1; implementation=$$?; \
	echo "ci: implementation checks ended after $$(( $$(date +%s) - start )) s"; \
	wait $$function; function=$$?; \
	echo "ci: function checks exit $$function, implementation exit $$implementation"; \
	test $$function -eq 0 -a $$implementation -eq 0

# The mutant draw takes most of the function half on one core, so it runs beside the other
# function checks, which follow each other on a second core.
ci-function:
	$(MAKE) -j 2 bench-mutants ci-function-rest

.PHONY: ci-function-rest
ci-function-rest: bench-levels bench-coverage latency-split reset-xcheck bench-samples

ci-implementation:
	$(MAKE) LAYOUT_THREADS=$(CI_LAYOUT_THREADS) synth-slice synth-top check-clock-gates-selftest check-clock-gates \
	    eq-slice eq-top place-slice eq-placed-slice check-floorplan scan-shift-slice early

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF at each corner and stand-alone SDC
# They are taken from the routed layouts and their sign-off runs, so make signoff comes first.
-include flow/handoff.mk

handoff:
	$(MAKE) handoff-views

# Draw the README's picture from the top's merged GDS, with the slices' own layout in it
PYTHON_EXE ?= python3

readme-picture:
	$(PYTHON_EXE) scripts/gds_picture.py build/sayama_aa/final/sayama_aa.gds doc/layout.png 960

# Rebuild every level from the RTL and sign it off, collect the hand-off views, then run the
# project's own checks
# The top's run reads the slice's sign-off report, so the slice is signed off first. The project's
# checks all run (-k), so that one failure does not hide another.
SIGNOFF_FLAGS ?=

# The stricter antenna check needs only the top's GDS and takes about half an hour on its own
# core, so it runs beside the sign-off runs; its result is judged with the other checks.
ANTENNA_LOG := build/antenna_strict/run.log
ANTENNA_STATUS := build/antenna_strict/status

signoff: synth-slice synth-top
	$(MAKE) layout-slice
	$(MAKE) layout-top
	@mkdir -p $(dir $(ANTENNA_LOG)); rm -f $(ANTENNA_STATUS); \
	{ $(MAKE) antenna-strict > $(ANTENNA_LOG) 2>&1; echo $$? > $(ANTENNA_STATUS); } & antenna=$$!; \
	$(MAKE) signoff-aa_slice && $(MAKE) signoff-sayama_aa; status=$$?; \
	wait $$antenna; exit $$status
	$(MAKE) handoff-views
	$(MAKE) -k scan-shift flat-timing latency-split latency-split-routed reset-xcheck check-floorplan check-floorplan-top \
	    check-clock-gates antenna-strict-result

# Show the antenna check that ran beside the sign-off runs, and fail with it
.PHONY: antenna-strict-result
antenna-strict-result:
	@test -f $(ANTENNA_STATUS) || { echo "antenna strict: FAIL, no result in $(ANTENNA_STATUS)"; exit 1; }
	@grep '^antenna strict:' $(ANTENNA_LOG) || { echo "antenna strict: FAIL, no summary in $(ANTENNA_LOG)"; exit 1; }
	@test "$$(cat $(ANTENNA_STATUS))" = 0 || { echo "antenna strict: FAIL, exit $$(cat $(ANTENNA_STATUS))"; exit 1; }

.PHONY: signoff-aa_slice signoff-sayama_aa
signoff-aa_slice signoff-sayama_aa: signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$*

clean:
	rm -rf build/*
