# Damask-RAC build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk

SIGNOFF_CONFIG = signoff/rac_slice.toml
SIGNOFF_JOBS ?= 4

# Specification's function checks on the RTL
.PHONY: bench mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

# Controller simulation in every order of mode changes
.PHONY: ctrl-sim
ctrl-sim:
	tests/ctrl/run.sh

# Protocol and pipeline models, outside CI
.PHONY: model
model:
	murphi/run.sh

# Every check that CI runs, counted
CI_STEPS = bench ctrl-sim synth flow-ci eqcheck check-floorplan check-floorplan-bad check-flow-stops early

.PHONY: ci
ci:
	scripts/ci_steps.sh $(CI_STEPS)
