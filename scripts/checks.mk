# Scan, reset, clock and power checks that sign-off leaves to the project

CHECKS_BUILD ?= build/checks
CHECKS_RESULTS = $(or $(FLOW_BUILD),build/flow)/results

# Netlist, layout and parasitics to check: the newest stage of the flow unless given
SCAN_SIM_NETLIST ?=
CLOCK_LAYOUT ?=
CLOCK_SPEF ?=

.PHONY: scan-sim scan-sim-verilator reset-xcheck reset-xcheck-netlist clock-targets checks-bad
.PHONY: power-breakdown power-breakdown-bad power-standard-cell register-activity register-activity-bad

# Shift a pattern through every chain of the stitched or later netlist
scan-sim:
	scripts/scan_shift_sim.py --results $(CHECKS_RESULTS) $(if $(SCAN_SIM_NETLIST),--netlist $(SCAN_SIM_NETLIST)) \
		--out $(CHECKS_BUILD)/scan

# The same in Verilator, two-state from a random start (about 7 minutes to build)
scan-sim-verilator:
	scripts/scan_shift_sim.py --results $(CHECKS_RESULTS) $(if $(SCAN_SIM_NETLIST),--netlist $(SCAN_SIM_NETLIST)) \
		--simulator verilator --out $(CHECKS_BUILD)/scan_verilator

# No control output unknown after the three resets, in four states from an unknown start
reset-xcheck:
	scripts/reset_xcheck.py --out $(CHECKS_BUILD)/reset

# The same on the routed netlist of the hand-off views
RESET_NETLIST ?= $(or $(VIEWS_DIR),$(or $(FLOW_BUILD),build/flow)/views)/rac_slice.v
reset-xcheck-netlist:
	scripts/reset_xcheck.py --netlist $(RESET_NETLIST) --out $(CHECKS_BUILD)/reset_netlist

# Starting utilization, SLVT share, and insertion delay and skew of each domain in each mode
clock-targets:
	scripts/clock_targets.py --results $(CHECKS_RESULTS) $(if $(CLOCK_LAYOUT),--layout $(CLOCK_LAYOUT)) \
		$(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) --out $(CHECKS_BUILD)/clock

# Every bad case in tests/cases of these three checks must fail
checks-bad:
	CHECKS_BUILD=$(CHECKS_BUILD) CHECKS_RESULTS=$(CHECKS_RESULTS) SCAN_SIM_NETLIST=$(SCAN_SIM_NETLIST) \
		CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SPEF=$(CLOCK_SPEF) scripts/bad_cases.sh

# Instance table of a sign-off run's power check, and the report beside it
POWER_TABLE ?= build/signoff/rac_slice/power/instances.tsv
POWER_REPORT ?= $(wildcard $(dir $(POWER_TABLE))../report.json)
ACTIVITY_BUILD ?= build/register_activity

# Power by cell kind, unit and register group
power-breakdown:
	@mkdir -p $(CHECKS_BUILD)/power
	set -o pipefail; scripts/power_breakdown.py $(POWER_TABLE) $(if $(POWER_REPORT),--report $(POWER_REPORT)) \
		| tee $(CHECKS_BUILD)/power/breakdown.txt

# Standard-cell share of the workload power: 15.4 mW, 30% below release 1.0's 22.0 mW
STANDARD_CELL_MAX_MW = 15.4
power-standard-cell:
	@mkdir -p $(CHECKS_BUILD)/power
	set -o pipefail; scripts/power_breakdown.py $(POWER_TABLE) --standard-cell-max-mw $(STANDARD_CELL_MAX_MW) \
		| tee $(CHECKS_BUILD)/power/standard_cell.txt | grep -E '^(FIGURE standard_cell_mw|standard-cell power|POWER BREAKDOWN)'

# Every bad table in tests/cases must make the breakdown fail
power-breakdown-bad:
	@mkdir -p $(CHECKS_BUILD)/power
	@for file in tests/cases/power_table_*.tsv; do \
		name=$$(basename $$file .tsv); expect=$$(sed -n 's/^# Expect: //p' $$file); log=$(CHECKS_BUILD)/power/$$name.log; \
		[ -n "$$expect" ] || { echo "$$name: no Expect line"; exit 1; }; \
		if scripts/power_breakdown.py $$file --standard-cell-max-mw $(STANDARD_CELL_MAX_MW) > $$log 2>&1; then echo "$$name: passed, but must fail"; exit 1; fi; \
		grep -Eq -- "$$expect" $$log || { echo "$$name: failed without /$$expect/ (see $$log)"; exit 1; }; \
		echo "$$name: rejected, $$(grep -m 1 FAIL $$log)"; \
	done

# Load fraction of each register group and open share of each clock gate in the power window, from a
# Verilator run of the workload (the gates alone with POWER_TABLE empty)
register-activity:
	scripts/register_activity.py $(if $(POWER_TABLE),--table $(POWER_TABLE)) --out $(ACTIVITY_BUILD)

# Every bad case in tests/cases must make the gate measurement fail
register-activity-bad:
	@mkdir -p $(ACTIVITY_BUILD)/bad
	@for file in tests/cases/register_activity_*.txt; do \
		name=$$(basename $$file .txt); expect=$$(sed -n 's/^# Expect: //p' $$file); log=$(ACTIVITY_BUILD)/bad/$$name.log; \
		options=$$(grep -v '^#' $$file); \
		[ -n "$$expect" ] || { echo "$$name: no Expect line"; exit 1; }; \
		if (set -f; scripts/register_activity.py --out $(ACTIVITY_BUILD)/bad $$options) > $$log 2>&1; then echo "$$name: passed, but must fail"; exit 1; fi; \
		grep -Eq -- "$$expect" $$log || { echo "$$name: failed without /$$expect/ (see $$log)"; exit 1; }; \
		echo "$$name: rejected, $$(grep -m 1 FAIL $$log)"; \
	done
