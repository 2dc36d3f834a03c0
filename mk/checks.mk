# Scan shift and four-state reset checks

SCAN_DESIGNS ?= vtep_bank=build/vtep_bank vtep_learner=build/vtep_learner
XCHECK_RUNS ?= rtl-bank rtl-learner netlist-bank netlist-learner

# Shift a pattern through every chain of the latest stitched database
.PHONY: scan-sim
scan-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_DESIGNS)

# Simulate from an all-unknown start through both resets at their minimum length
.PHONY: reset-xcheck
reset-xcheck:
	python3 scripts/reset_xcheck.py $(XCHECK_RUNS)

# Show that both checks fail on the bad inputs in tests/cases
.PHONY: check-cases-sim
check-cases-sim:
	python3 scripts/check_cases_sim.py
