# Damask-RAC build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include flow/functional_eco.mk
include flow/pictures.mk
include flow/gate_enable.mk

SIGNOFF_CONFIG = signoff/rac_slice.toml
SIGNOFF_JOBS ?= 6

# Specification's function checks on the RTL
.PHONY: bench rtl-bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_JOBS)

rtl-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/rtl-bench -j $(SIGNOFF_JOBS)

# Every bench bad case in tests/cases must make the sign-off bench fail, outside CI
.PHONY: bench-bad
bench-bad:
	SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/bench_bad.sh

# Every bad case of the ECO's patched RTL must make its bench fail, outside CI
.PHONY: eco-bench-bad
eco-bench-bad:
	BENCH_CASES='tests/cases/eco_bench_*.patch' BENCH_BAD_BUILD=$(CURDIR)/build/eco_bench_bad SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
		scripts/bench_bad.sh

# Controller simulation in every order of mode changes
.PHONY: ctrl-sim
ctrl-sim:
	tests/ctrl/run.sh

# Protocol and pipeline models, outside CI
.PHONY: model
model:
	murphi/run.sh

# Every check that CI runs, counted
# The frozen design of release 1.3 keeps its bench, and its coverage and mutants stand in its release run, so CI
# judges coverage and mutants on the ECO's patched copy alone.
CI_STEPS = rtl-bench eco-bench ctrl-sim regs-unit reset-xcheck synth flow-ci equiv scan-sim check-floorplan \
	check-floorplan-bad check-flow-stops early

.PHONY: ci
ci:
	scripts/ci_steps.sh $(CI_STEPS)

# Unit bench of the dma half, crossing FIFOs and register bridge, and its broken variants
.PHONY: dma-unit
dma-unit:
	tests/dma/run.sh

# The kit's model of the clock gate cell, which the unit benches simulate
UNIT_CELL_MODELS = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Unit bench of the register bridge: latency bound at slow destination clocks, and its bad cases
.PHONY: regs-unit
regs-unit:
	mkdir -p build/regs-unit
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
		--top-module rac_regs_tb -f tb/unit/rac_regs_tb.f $(UNIT_CELL_MODELS) --Mdir build/regs-unit/obj -o rac_regs_tb > build/regs-unit/build.log 2>&1 \
		|| { tail -20 build/regs-unit/build.log; exit 1; }
	for file in tests/cases/regs_*.txt; do \
		name=$$(basename $$file .txt); expect=$$(sed -n 's/^# Expect: //p' $$file); \
		if build/regs-unit/obj/rac_regs_tb +seed=1 $$(grep -v '^#' $$file) > build/regs-unit/$$name.log 2>&1; then \
			echo "$$name: passed, but must fail"; exit 1; fi; \
		grep -q -- "$$expect" build/regs-unit/$$name.log || { echo "$$name: failed without /$$expect/"; exit 1; }; \
		echo "$$name: rejected"; \
	done
	for seed in 1 2 3; do \
		build/regs-unit/obj/rac_regs_tb +seed=$$seed +verilator+seed+$$seed > build/regs-unit/seed$$seed.log 2>&1 \
			|| { grep -m 5 ERROR build/regs-unit/seed$$seed.log; echo "regs unit bench: seed $$seed FAIL"; exit 1; }; \
	done
	@echo "regs unit bench: 3 seeds PASS, bad cases rejected"

# Whole sign-off of the delivered release: release 1.3's layout, the ECOs of releases 1.4 and 1.5 on it, the sign-off
# command on the result and the project's own checks on it
SIGNOFF_STEPS = eco-compare eco-gds eco-gate-enable-paths eco-gate-enable-paths-bad eco-signoff-run \
	eco-power-standard-cell power-breakdown-bad eco-clock-report eco-clock-report-bad eco-reset-port-path eco-scan-sim \
	reset-xcheck eco-clock-targets ctrl-sim regs-unit eco-check-floorplan eco-views eco-reset-xcheck-netlist \
	eco-check-views eco-check-views-bad

.PHONY: signoff signoff-run
signoff:
	scripts/ci_steps.sh $(SIGNOFF_STEPS)

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run
signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The ECO's sign-off, and the function checks of its patched copy
ECO_SIGNOFF_CONFIG = signoff/rac_slice_eco.toml

.PHONY: eco-bench eco-signoff-run
eco-bench: $(ECO_BUILD)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco-bench -j $(SIGNOFF_JOBS)

# ECO_SIGNOFF_ARGS=--record renews the ECO's rows of runs/signoff.csv alone
ECO_SIGNOFF_ARGS ?=
eco-signoff-run: eco-gds $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS)
