# Release 1.4's counter clear as a functional ECO on release 1.3's routed database, and release 1.5's four repairs
# as a second ECO on that result

ECO_BUILD ?= build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FROZEN = design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh tb/*/*.sv tb/*/*.f tb/pending)

# Apply the patches to a copy of the frozen RTL, model and testbench
$(ECO_BUILD)/design.json: scripts/eco_copy.sh $(ECO_FROZEN) $(ECO_PATCHES)
	scripts/eco_copy.sh $(ECO_BUILD) $(ECO_PATCHES)

.PHONY: eco-copy
eco-copy: $(ECO_BUILD)/design.json

# The ECO stage on release 1.3's routed database, and its GDS
# The start is named by its path, so that the targets below can run make again with FLOW_BUILD set to the
# ECO's folder.
ECO_START = build/flow/results/14_eco.odb
ECO_RESULTS = $(ECO_BUILD)/results
ECO_LOGS = $(ECO_BUILD)/logs
CLEAR_STAGE = 15_functional_eco
ECO_STAGE = 16_fixes_eco
ECO_SCRIPTS = flow/eco_start.tcl flow/eco_finish.tcl

$(ECO_RESULTS)/$(CLEAR_STAGE).odb: flow/functional_eco.tcl $(ECO_SCRIPTS) $(FLOW_COMMON) $(ECO_START)
	@mkdir -p $(ECO_LOGS)
	@echo "flow: $(CLEAR_STAGE)"
	FLOW_DIR=$(ECO_BUILD) FLOW_THREADS=4 ECO_START=$(ECO_START) $(PNR) flow/functional_eco.tcl \
		> $(ECO_LOGS)/$(CLEAR_STAGE).log 2>&1 || { tail -40 $(ECO_LOGS)/$(CLEAR_STAGE).log; rm -f $@; exit 1; }
	@grep -E '^(cells added|new cells placed|routing violations|gate )' $(ECO_LOGS)/$(CLEAR_STAGE).log

$(ECO_RESULTS)/$(ECO_STAGE).odb: flow/fixes_eco.tcl $(ECO_SCRIPTS) $(FLOW_COMMON) $(ECO_RESULTS)/$(CLEAR_STAGE).odb
	@mkdir -p $(ECO_LOGS)
	@echo "flow: $(ECO_STAGE)"
	FLOW_DIR=$(ECO_BUILD) FLOW_THREADS=4 ECO_START=$(ECO_RESULTS)/$(CLEAR_STAGE).odb $(PNR) flow/fixes_eco.tcl \
		> $(ECO_LOGS)/$(ECO_STAGE).log 2>&1 || { tail -40 $(ECO_LOGS)/$(ECO_STAGE).log; rm -f $@; exit 1; }
	@grep -E '^(cells added|new cells placed|routing violations|far duplicates|gate )' $(ECO_LOGS)/$(ECO_STAGE).log

$(ECO_RESULTS)/$(CLEAR_STAGE).def $(ECO_RESULTS)/$(CLEAR_STAGE).v: $(ECO_RESULTS)/$(CLEAR_STAGE).odb
$(ECO_RESULTS)/$(ECO_STAGE).def $(ECO_RESULTS)/$(ECO_STAGE).v: $(ECO_RESULTS)/$(ECO_STAGE).odb

# The flow's own rule makes it where make runs again with FLOW_BUILD set to the ECO's folder.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_RESULTS)/rac_slice.gds: flow/gds.py $(ECO_RESULTS)/$(ECO_STAGE).def
	GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY='^fake' \
		$(PYTHON_EXE) flow/gds.py $(ECO_RESULTS)/$(ECO_STAGE).def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt \
		> $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; rm -f $@; exit 1; }
	@grep '^gds: ' $(ECO_LOGS)/gds.log
endif

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_RESULTS)/$(ECO_STAGE).odb
eco-gds: $(ECO_RESULTS)/rac_slice.gds

# The project's own checks on the ECO layout, by make again with the ECO's folders
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_FINAL=$(ECO_STAGE) CLOCK_STAGE=$(ECO_STAGE) \
	CHECKS_BUILD=$(ECO_BUILD)/checks

.PHONY: eco-clock-report eco-clock-report-bad eco-reset-port-path eco-views eco-check-views eco-check-views-bad \
	eco-reset-xcheck-netlist
eco-clock-report: eco-gds
	$(ECO_MAKE) clock-report

eco-clock-report-bad: eco-gds
	$(ECO_MAKE) clock-report-bad

eco-reset-port-path: eco-gds
	$(ECO_MAKE) reset-port-path

eco-views: eco-gds
	$(ECO_MAKE) views

eco-check-views: eco-views
	$(ECO_MAKE) check-views

eco-check-views-bad: eco-views
	$(ECO_MAKE) check-views-bad

eco-reset-xcheck-netlist: eco-views
	$(ECO_MAKE) reset-xcheck-netlist

# Scan shift through the chains of release 1.3, which the ECO keeps
.PHONY: eco-scan-sim eco-clock-targets eco-check-floorplan eco-power-standard-cell
eco-scan-sim: $(ECO_RESULTS)/$(ECO_STAGE).v
	scripts/scan_shift_sim.py --results $(ECO_RESULTS) --netlist $(ECO_RESULTS)/$(ECO_STAGE).v \
		--chains build/flow/results/scan_chains.txt --out $(ECO_BUILD)/checks/scan

eco-clock-targets: $(ECO_RESULTS)/$(ECO_STAGE).def
	scripts/clock_targets.py --results $(ECO_RESULTS) --layout $(ECO_RESULTS)/$(ECO_STAGE).def \
		--floorplan build/flow/results/1_floorplan.def --out $(ECO_BUILD)/checks/clock

eco-check-floorplan: $(ECO_RESULTS)/$(ECO_STAGE).def scripts/check_floorplan.tcl
	FLOORPLAN_DEF=$(ECO_RESULTS)/$(ECO_STAGE).def FLOORPLAN_START_DEF=build/flow/results/1_floorplan.def \
		$(OPENROAD) scripts/check_floorplan.tcl

# Standard-cell power of the ECO's sign-off run
eco-power-standard-cell:
	$(MAKE) --no-print-directory power-standard-cell POWER_TABLE=build/signoff/rac_slice_eco/power/instances.tsv \
		CHECKS_BUILD=$(ECO_BUILD)/checks

# Pictures of the ECO layout: its floorplan, and its new cells marked
.PHONY: eco-pictures
eco-pictures: $(ECO_RESULTS)/$(ECO_STAGE).def
	cut -d ' ' -f 1 $(ECO_BUILD)/reports/$(ECO_STAGE)_cells.txt > $(ECO_BUILD)/reports/$(ECO_STAGE)_cell_names.txt
	$(MAKE) --no-print-directory floorplan-picture FLOORPLAN_DEF=$< FLOORPLAN_IMAGE=$(ECO_BUILD)/pictures/floorplan.png
	$(MAKE) --no-print-directory eco-picture ECO_DEF=$< ECO_CELLS=$(ECO_BUILD)/reports/$(ECO_STAGE)_cell_names.txt \
		ECO_IMAGE=$(ECO_BUILD)/pictures/eco_cells.png

# No clk_cfg launch may reach a register clock gate's enable on the ECO layout, and the bad cases must fail
.PHONY: eco-gate-enable-paths eco-gate-enable-paths-bad
eco-gate-enable-paths: $(ECO_RESULTS)/$(ECO_STAGE).odb
	$(MAKE) --no-print-directory gate-enable-paths GATE_FLOW_DIR=$(ECO_BUILD) GATE_STAGE=$(ECO_STAGE)

eco-gate-enable-paths-bad: $(ECO_RESULTS)/$(ECO_STAGE).odb
	$(MAKE) --no-print-directory gate-enable-paths-bad GATE_FLOW_DIR=$(ECO_BUILD) GATE_STAGE=$(ECO_STAGE)
