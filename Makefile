# Damask-RAC build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

SIGNOFF_CONFIG = signoff/rac_slice.toml
SIGNOFF_JOBS ?= 6

# Specification's function checks on the RTL
.PHONY: bench rtl-bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_JOBS)

rtl-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/rtl-bench -j $(SIGNOFF_JOBS)

# Controller simulation in every order of mode changes
.PHONY: ctrl-sim
ctrl-sim:
	tests/ctrl/run.sh

# Protocol and pipeline models, outside CI
.PHONY: model
model:
	murphi/run.sh

# Every check that CI runs, counted
CI_STEPS = bench ctrl-sim reset-xcheck synth flow-ci equiv scan-sim check-floorplan check-floorplan-bad check-flow-stops early

.PHONY: ci
ci:
	scripts/ci_steps.sh $(CI_STEPS)

# Unit bench of the dma half, crossing FIFOs and register bridge
.PHONY: dma-unit
dma-unit:
	mkdir -p build/dma-unit
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
		--top-module rac_dma_tb -f tb/unit/rac_dma_tb.f --Mdir build/dma-unit/obj -o rac_dma_tb > build/dma-unit/build.log 2>&1 \
		|| { tail -20 build/dma-unit/build.log; exit 1; }
	for seed in 1 2 3; do build/dma-unit/obj/rac_dma_tb +seed=$$seed | grep -qx PASS || exit 1; done
	@echo "dma unit bench: 3 seeds PASS"

# Whole sign-off: the layout to GDS, the sign-off command, then the project's own checks
SIGNOFF_STEPS = gds signoff-run scan-sim reset-xcheck clock-targets ctrl-sim

.PHONY: signoff signoff-run
signoff:
	scripts/ci_steps.sh $(SIGNOFF_STEPS)

signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
