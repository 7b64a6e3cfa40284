# Flow of rac_slice, from the synthesized netlist to a legal placement

FLOW_BUILD ?= build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_ENV = FLOW_DIR=$(FLOW_BUILD) FLOW_THREADS=4 NETLIST=$(SYNTH_NETLIST)
FLOW_COMMON = flow/load.tcl flow/settings.tcl $(wildcard constraints/*.sdc constraints/*.tcl)
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit

# Run one stage, and stop on its log naming a constraint object that does not exist
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	$(FLOW_ENV) $(PNR) flow/$(2).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
		|| { tail -40 $(FLOW_LOGS)/$(1).log; rm -f $(FLOW_RESULTS)/$(1).odb; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(FLOW_LOGS)/$(1).log; then \
		echo "flow: $(1) stopped, constraints name objects that do not exist"; \
		rm -f $(FLOW_RESULTS)/$(1).odb; exit 1; fi
endef

$(FLOW_RESULTS)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST)
	$(call run_stage,1_floorplan,floorplan)

$(FLOW_RESULTS)/2_power_grid.odb: flow/power_grid.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/1_floorplan.odb
	$(call run_stage,2_power_grid,power_grid)

$(FLOW_RESULTS)/3_scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/2_power_grid.odb
	$(call run_stage,3_scan_swap,scan_swap)

$(FLOW_RESULTS)/4_global_place.odb: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/3_scan_swap.odb
	$(call run_stage,4_global_place,global_place)

$(FLOW_RESULTS)/5_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/4_global_place.odb
	$(call run_stage,5_scan_stitch,scan_stitch)

$(FLOW_RESULTS)/6_place.odb: flow/place.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/5_scan_stitch.odb
	$(call run_stage,6_place,place)

$(FLOW_RESULTS)/5_scan_stitch.v: $(FLOW_RESULTS)/5_scan_stitch.odb
$(FLOW_RESULTS)/5_scan_stitch.def: $(FLOW_RESULTS)/5_scan_stitch.odb
$(FLOW_RESULTS)/6_place.def: $(FLOW_RESULTS)/6_place.odb
$(FLOW_RESULTS)/6_place.v: $(FLOW_RESULTS)/6_place.odb

# Layout and congestion pictures of the placed design
$(FLOW_REPORTS)/6_place.png: flow/image.tcl $(FLOW_RESULTS)/6_place.def
	IMAGE_DEF=$(FLOW_RESULTS)/6_place.def IMAGE_FILE=$@ CONGESTION_FILE=$(FLOW_REPORTS)/6_place_congestion.png \
		$(OPENROAD) flow/image.tcl > $(FLOW_LOGS)/6_place_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_place_image.log; exit 1; }
	@test -s $@ && test -s $(FLOW_REPORTS)/6_place_congestion.png

.PHONY: floorplan power-grid scan-swap global-place scan-stitch place flow-ci early check-floorplan check-floorplan-bad check-flow-stops
floorplan: $(FLOW_RESULTS)/1_floorplan.odb
power-grid: $(FLOW_RESULTS)/2_power_grid.odb
scan-swap: $(FLOW_RESULTS)/3_scan_swap.odb
global-place: $(FLOW_RESULTS)/4_global_place.odb
scan-stitch: $(FLOW_RESULTS)/5_scan_stitch.odb
place: $(FLOW_RESULTS)/6_place.odb $(FLOW_REPORTS)/6_place.png

# The part of the flow that CI runs: through scan stitching and a legal placement
flow-ci: place

# Constraints and taps of the placed design against the specification's limits
early: $(FLOW_RESULTS)/6_place.def
	signoff run signoff/rac_slice.toml --early $<

# Floorplan and scan targets of the placed design and the flow's settings
CHECK_FLOORPLAN = FLOORPLAN_DEF=$(FLOW_RESULTS)/6_place.def $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan: $(FLOW_RESULTS)/6_place.def scripts/check_floorplan.tcl
	$(CHECK_FLOORPLAN)

# The same check on a spoiled copy of the design must fail
check-floorplan-bad: $(FLOW_RESULTS)/6_place.def scripts/check_floorplan.tcl
	@mkdir -p $(FLOW_LOGS)
	@for case in tests/cases/floorplan_*.tcl; do \
		expect=$$(sed -n 's/^# Expect: //p' $$case); \
		echo "check-floorplan: $$case must fail with $$expect"; \
		if FLOORPLAN_CASE=$$case $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
			cat $(FLOW_LOGS)/check_floorplan_bad.log; echo "check-floorplan: $$case passed, but must fail"; exit 1; fi; \
		grep -x -F "$$expect" $(FLOW_LOGS)/check_floorplan_bad.log \
			|| { cat $(FLOW_LOGS)/check_floorplan_bad.log; echo "check-floorplan: $$case failed otherwise"; exit 1; }; \
	done

# The flow's own stops, each on a spoiled copy of a stage, must stop it
check-flow-stops: $(FLOW_RESULTS)/6_place.odb
	@mkdir -p $(FLOW_LOGS)
	@for case in tests/cases/flow_*.tcl; do \
		expect=$$(sed -n 's/^# Expect: //p' $$case); \
		log=$(FLOW_LOGS)/$$(basename $$case .tcl).log; \
		echo "flow stops: $$case must stop with $$expect"; \
		if $(FLOW_ENV) $(PNR) $$case > $$log 2>&1 && ! grep -q -E '$(PNR_UNMATCHED)' $$log; then \
			tail -20 $$log; echo "flow stops: $$case ran through"; exit 1; fi; \
		grep -F "$$expect" $$log || { tail -20 $$log; echo "flow stops: $$case stopped otherwise"; exit 1; }; \
	done
