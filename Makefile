# Sayama-AA build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

# tool commands and versions
include tools/tools.mk

# synthesis and equivalence
-include flow/synth.mk

# floorplan, placement, clock tree, routing, views
-include flow/layout.mk

# scan shift simulation and flat timing
-include flow/checks.mk

SIGNOFF ?= signoff
LEVELS := aa_slice sayama_aa

.PHONY: ci bench early model signoff check-floorplan clean

# run the function checks of both levels
bench:
	@for level in $(LEVELS); do \
	  echo "== bench $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# hold each level's constraints and taps to the limits before routing
early: place-slice synth-top
	$(SIGNOFF) run signoff/aa_slice.toml --early build/aa_slice/placed/aa_slice.def --out build/signoff/aa_slice.early
	$(SIGNOFF) run signoff/sayama_aa.toml --early build/synth/sayama_aa/sayama_aa.v --out build/signoff/sayama_aa.early

# model checking and the throughput model, outside CI
model:
	model/run.sh

ci: bench latency-split reset-xcheck synth-slice synth-top eq-slice eq-top place-slice check-floorplan scan-shift-slice early

clean:
	rm -rf build/*
