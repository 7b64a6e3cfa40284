# Scan, reset and clock checks that sign-off leaves to the project

CHECKS_BUILD ?= build/checks
CHECKS_RESULTS = $(or $(FLOW_BUILD),build/flow)/results

# Netlist, layout and parasitics to check: the newest stage of the flow unless given
SCAN_SIM_NETLIST ?=
CLOCK_LAYOUT ?=
CLOCK_SPEF ?=

.PHONY: scan-sim scan-sim-verilator reset-xcheck reset-xcheck-netlist clock-targets checks-bad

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

# The same on the newest netlist
reset-xcheck-netlist:
	scripts/reset_xcheck.py --netlist $(or $(SCAN_SIM_NETLIST),$(lastword $(sort $(wildcard $(CHECKS_RESULTS)/[5-9]_*.v)))) \
		--out $(CHECKS_BUILD)/reset_netlist

# Starting utilization, SLVT share, and insertion delay and skew of each domain in each mode
clock-targets:
	scripts/clock_targets.py --results $(CHECKS_RESULTS) $(if $(CLOCK_LAYOUT),--layout $(CLOCK_LAYOUT)) \
		$(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) --out $(CHECKS_BUILD)/clock

# Every bad case in tests/cases of these three checks must fail
checks-bad:
	CHECKS_BUILD=$(CHECKS_BUILD) CHECKS_RESULTS=$(CHECKS_RESULTS) SCAN_SIM_NETLIST=$(SCAN_SIM_NETLIST) \
		CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SPEF=$(CLOCK_SPEF) scripts/bad_cases.sh
