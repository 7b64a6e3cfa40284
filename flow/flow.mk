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

$(FLOW_RESULTS)/6_place.odb: flow/place.tcl flow/control_trees.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/5_scan_stitch.odb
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
CHECK_FLOORPLAN = FLOORPLAN_DEF=$(FLOW_RESULTS)/6_place.def FLOORPLAN_START_DEF=$(FLOW_RESULTS)/1_floorplan.def \
	$(OPENROAD) scripts/check_floorplan.tcl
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

# Clock tree, timing repair and routing, from the legal placement to the GDS
$(FLOW_RESULTS)/7_cts.odb: flow/cts.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/6_place.odb
	$(call run_stage,7_cts,cts)

$(FLOW_RESULTS)/8_cts_repair.odb: flow/cts_repair.tcl flow/control_trees.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/7_cts.odb
	$(call run_stage,8_cts_repair,cts_repair)

$(FLOW_RESULTS)/9_global_route.odb: flow/global_route.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/8_cts_repair.odb
	$(call run_stage,9_global_route,global_route)

$(FLOW_RESULTS)/10_route.odb: flow/route.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/9_global_route.odb
	$(call run_stage,10_route,route)

$(FLOW_RESULTS)/11_clock_trim.odb: flow/clock_trim.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/10_route.odb
	$(call run_stage,11_clock_trim,clock_trim)

$(FLOW_RESULTS)/12_route_repair.odb: flow/route_repair.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/11_clock_trim.odb
	$(call run_stage,12_route_repair,route_repair)

$(FLOW_RESULTS)/13_fill.odb: flow/fill.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/12_route_repair.odb
	$(call run_stage,13_fill,fill)

$(FLOW_RESULTS)/14_eco.odb: flow/eco.tcl $(FLOW_COMMON) $(FLOW_RESULTS)/13_fill.odb
	$(call run_stage,14_eco,eco)

$(FLOW_RESULTS)/9_global_route.def: $(FLOW_RESULTS)/9_global_route.odb
$(FLOW_RESULTS)/10_route.def: $(FLOW_RESULTS)/10_route.odb
$(FLOW_RESULTS)/13_fill.def: $(FLOW_RESULTS)/13_fill.odb
$(FLOW_RESULTS)/14_eco.def: $(FLOW_RESULTS)/14_eco.odb

# Layout of the routed design: the kit's cell layouts merged into the routed DEF
# The memories have no layout in the kit, so their cells stay empty and sign-off treats them as black boxes.
FLOW_FINAL ?= 14_eco
PYTHON_EXE ?= python3
PLATFORM_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_64x21 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_RESULTS)/rac_slice.gds: flow/gds.py $(FLOW_RESULTS)/$(FLOW_FINAL).def
	GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY='^fake' \
		$(PYTHON_EXE) flow/gds.py $(FLOW_RESULTS)/$(FLOW_FINAL).def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt \
		> $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; rm -f $@; exit 1; }
	@grep '^gds: ' $(FLOW_LOGS)/gds.log

# Pictures of the routed layout and of the congestion at global routing
$(FLOW_REPORTS)/$(FLOW_FINAL).png: flow/image.tcl $(FLOW_RESULTS)/$(FLOW_FINAL).def $(FLOW_RESULTS)/9_global_route.def
	IMAGE_DEF=$(FLOW_RESULTS)/$(FLOW_FINAL).def IMAGE_FILE=$@ \
		$(OPENROAD) flow/image.tcl > $(FLOW_LOGS)/$(FLOW_FINAL)_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/$(FLOW_FINAL)_image.log; exit 1; }
	IMAGE_DEF=$(FLOW_RESULTS)/9_global_route.def IMAGE_FILE=$(FLOW_REPORTS)/9_global_route.png \
		CONGESTION_FILE=$(FLOW_REPORTS)/9_global_route_congestion.png \
		$(OPENROAD) flow/image.tcl > $(FLOW_LOGS)/9_global_route_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/9_global_route_image.log; exit 1; }
	@test -s $@ && test -s $(FLOW_REPORTS)/9_global_route_congestion.png

.PHONY: global-route route clock-trim route-repair fill eco gds
global-route: $(FLOW_RESULTS)/9_global_route.odb
route: $(FLOW_RESULTS)/10_route.odb
clock-trim: $(FLOW_RESULTS)/11_clock_trim.odb
route-repair: $(FLOW_RESULTS)/12_route_repair.odb
fill: $(FLOW_RESULTS)/13_fill.odb
eco: $(FLOW_RESULTS)/14_eco.odb
gds: $(FLOW_RESULTS)/rac_slice.gds $(FLOW_REPORTS)/$(FLOW_FINAL).png

# Clock report of a routed stage: insertion delay and skew of the domain clocks in each mode at SS, and the clock
# slew at TT, all on sign-off's extraction
CLOCK_STAGE ?= 14_eco
CLOCK_SPEF = $(FLOW_REPORTS)/$(CLOCK_STAGE)_reference.spef

$(CLOCK_SPEF): $(FLOW_RESULTS)/$(CLOCK_STAGE).def flow/reference_spef.tcl
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	REFERENCE_DEF=$(FLOW_RESULTS)/$(CLOCK_STAGE).def REFERENCE_SPEF=$@ $(OPENROAD) -no_init flow/reference_spef.tcl \
		> $(FLOW_LOGS)/$(CLOCK_STAGE)_reference_spef.log 2>&1 || { tail -20 $(FLOW_LOGS)/$(CLOCK_STAGE)_reference_spef.log; rm -f $@; exit 1; }

.PHONY: clock-report clock-report-bad
clock-report: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb $(CLOCK_SPEF) flow/clock_report.tcl flow/clock_slew.tcl
	@for mode in func shift capture; do \
		echo "clock-report: $(CLOCK_STAGE) in $$mode mode"; \
		FLOW_MODE=$$mode FLOW_STAGE=$(CLOCK_STAGE) FLOW_SPEF=$(CLOCK_SPEF) $(FLOW_ENV) $(PNR) flow/clock_report.tcl \
			> $(FLOW_LOGS)/clock_report_$${mode}.log 2>&1 || { tail -20 $(FLOW_LOGS)/clock_report_$${mode}.log; exit 1; }; \
		sed -n '/^clock  *sinks/,/^clk_cfg/p' $(FLOW_LOGS)/clock_report_$${mode}.log; \
		grep -E '^(clk_[a-z]+ (gated|ungated) sinks|clock gates:)' $(FLOW_LOGS)/clock_report_$${mode}.log; \
	done
	@echo "clock-report: $(CLOCK_STAGE) clock slew at TT"
	@FLOW_STAGE=$(CLOCK_STAGE) FLOW_SPEF=$(CLOCK_SPEF) $(FLOW_ENV) $(PNR) flow/clock_slew.tcl \
		> $(FLOW_LOGS)/clock_report_slew.log 2>&1 || { tail -20 $(FLOW_LOGS)/clock_report_slew.log; exit 1; }
	@grep -A10 '^clock slew at TT' $(FLOW_LOGS)/clock_report_slew.log

# Every clock slew case in tests/cases must make the slew judgement fail
clock-report-bad: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb $(CLOCK_SPEF) flow/clock_slew.tcl
	@for case in tests/cases/clock_slew_*.tcl; do \
		expect=$$(sed -n 's/^# Expect: //p' $$case); log=$(FLOW_LOGS)/$$(basename $$case .tcl).log; \
		[ -n "$$expect" ] || { echo "$$case: no Expect line"; exit 1; }; \
		if FLOW_CASE=$$case FLOW_STAGE=$(CLOCK_STAGE) FLOW_SPEF=$(CLOCK_SPEF) $(FLOW_ENV) $(PNR) flow/clock_slew.tcl > $$log 2>&1; then \
			echo "$$case: passed, but must fail"; exit 1; fi; \
		grep -Eq -- "$$expect" $$log || { tail -20 $$log; echo "$$case: failed without /$$expect/"; exit 1; }; \
		echo "$$case: rejected, $$(grep -m 1 '^clock slew at TT' $$log)"; \
	done

# The worst path from each reset port, with and without the launch clock's source latency that sign-off's timer adds
.PHONY: reset-port-path
reset-port-path: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb $(CLOCK_SPEF) flow/reset_port_path.tcl
	@for port in rst_core_n rst_dma_n rst_cfg_n; do \
		FLOW_STAGE=$(CLOCK_STAGE) FLOW_SPEF=$(CLOCK_SPEF) RESET_PORT=$$port $(FLOW_ENV) $(PNR) flow/reset_port_path.tcl \
			> $(FLOW_LOGS)/reset_port_path_$$port.log 2>&1 || { tail -20 $(FLOW_LOGS)/reset_port_path_$$port.log; exit 1; }; \
		grep '^reset port path:' $(FLOW_LOGS)/reset_port_path_$$port.log; \
	done

.PHONY: cts cts-repair
cts: $(FLOW_RESULTS)/7_cts.odb
cts-repair: $(FLOW_RESULTS)/8_cts_repair.odb
