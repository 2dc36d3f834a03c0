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

# Checks of the finished levels
# None of these targets names a database as a prerequisite, so make never starts the flow for
# them. Each input is a variable, and a missing input fails its check.
CHECKS := build/checks
CHECK_THREADS ?= 2
CHECK_BANK ?= $(BANK)
CHECK_LEARNER ?= $(LEARNER)
CHECK_VIEWS ?= $(VIEWS)

# The top's routing layers and scan exclusion, as mk/learner.mk passes them to the flow
LEARNER_LAYER_RANGES ?= M2-M7 M4-M7
LEARNER_SCAN_EXCLUDE ?= */u_*_sync/*

# Floorplan, scan, layers and utilization of the partition
FLOORPLAN_BANK_DEF ?= $(CHECK_BANK)/final.def
.PHONY: floorplan-check-bank
floorplan-check-bank: $(TECH)
	python3 scripts/check_floorplan.py bank $(FLOORPLAN_BANK_DEF) --lef $(KIT_LEFS) \
		--layers $(BANK_SIGNAL_LAYERS) $(BANK_CLOCK_LAYERS)

# Partition placement, channels, pins, scan and layers of the top
FLOORPLAN_LEARNER_DEF ?= $(CHECK_LEARNER)/final.def
.PHONY: floorplan-check-learner
floorplan-check-learner: $(TECH)
	python3 scripts/check_floorplan.py learner $(FLOORPLAN_LEARNER_DEF) --lef $(KIT_LEFS) $(CHECK_VIEWS)/vtep_bank.lef \
		--layers $(LEARNER_LAYER_RANGES) --scan-exclude '$(LEARNER_SCAN_EXCLUDE)'

# Threshold-voltage mix of each level
VT_DEFS ?= $(CHECK_BANK)/final.def $(CHECK_LEARNER)/final.def
.PHONY: vt-mix
vt-mix:
	failed=0; for def in $(VT_DEFS); do echo "vt: $$def"; python3 scripts/vt_mix.py $$def || failed=1; done; exit $$failed

# Setup WNS after placement, clock tree and route against +60, +30 and 0 ps
STAGE_LEVELS ?= vtep_bank=$(CHECK_BANK) vtep_learner=$(CHECK_LEARNER)
.PHONY: stage-margins
stage-margins:
	python3 scripts/stage_margins.py $(STAGE_LEVELS) --table $(CHECKS)/stage_margins.txt

# Pre-route estimates against extraction: $(call rc_correlation,design,tech dir,database,SPEF,SDC)
define rc_correlation
	mkdir -p $(CHECKS)/$(1)
	DESIGN=$(1) TECH_DIR=$(2) DB=$(3) SPEF=$(4) SDC=$(5) TABLE=$(CHECKS)/$(1)/rc_correlation.txt THREADS=$(CHECK_THREADS) \
		openroad -no_init -no_splash -exit scripts/rc_correlation.tcl 2>&1 | tee $(CHECKS)/$(1)/rc_correlation.log | grep -E '^rc:|^Error'
	! grep -E '^\[ERROR|^Error' $(CHECKS)/$(1)/rc_correlation.log
	grep -q '^rc: PASS' $(CHECKS)/$(1)/rc_correlation.log
endef

RC_BANK_DB ?= $(CHECK_BANK)/final.odb
RC_BANK_SPEF ?= $(CHECK_BANK)/final.spef
RC_LEARNER_DB ?= $(CHECK_LEARNER)/final.odb
RC_LEARNER_SPEF ?= $(CHECK_LEARNER)/final.spef
.PHONY: rc-correlation rc-correlation-bank rc-correlation-learner
rc-correlation: rc-correlation-bank rc-correlation-learner
rc-correlation-bank: $(TECH)
	$(call rc_correlation,vtep_bank,$(TECH_DIR),$(RC_BANK_DB),$(RC_BANK_SPEF),constraints/vtep_bank.sdc)
rc-correlation-learner: $(TECH)
	$(call rc_correlation,vtep_learner,$(LEARNER_TECH),$(RC_LEARNER_DB),$(RC_LEARNER_SPEF),constraints/vtep_learner.sdc)

# Flat timing of the top with every partition copy, in both modes at SS and FF
FLAT_BANK_DB ?= $(CHECK_BANK)/final.odb
FLAT_BANK_SPEF ?= $(CHECK_BANK)/final.spef
FLAT_LEARNER_DB ?= $(CHECK_LEARNER)/final.odb
FLAT_LEARNER_SPEF ?= $(CHECK_LEARNER)/final.spef
FLAT_TIMEOUT ?= 3600
FLAT_ARGS = --tech $(TECH_DIR) --bank-views $(CHECK_VIEWS) --threads $(CHECK_THREADS) --timeout $(FLAT_TIMEOUT) \
	--top-sdc func=constraints/vtep_learner.sdc shift=constraints/vtep_learner_shift.sdc \
	--bank-sdc func=constraints/vtep_bank.sdc shift=constraints/vtep_bank_shift.sdc
.PHONY: flat-timing
flat-timing: $(TECH)
	python3 scripts/flat_timing.py $(FLAT_ARGS) --work $(CHECKS)/flat \
		--bank-db $(FLAT_BANK_DB) --bank-spef $(FLAT_BANK_SPEF) --top-db $(FLAT_LEARNER_DB) --top-spef $(FLAT_LEARNER_SPEF)

# Bad inputs of the timing checks, on the placed partition
# SPEF files are never kept in the repository, so the bad SPEF is made here from the partition's
# own placement estimates by tests/cases/spef_scaled.awk. The unscaled estimates must pass first.
CASES_DB ?= $(CHECK_BANK)/9_placed.odb
CASES := $(CHECKS)/cases
RC_CASE = DESIGN=vtep_bank TECH_DIR=$(TECH_DIR) DB=$(CASES_DB) SDC=constraints/vtep_bank.sdc THREADS=$(CHECK_THREADS)
.PHONY: check-cases-timing
check-cases-timing: $(TECH)
	mkdir -p $(CASES)
	@echo "check-cases-timing: extracted parasitics equal to the estimates"
	DB=$(CASES_DB) NETLIST=$(CASES)/vtep_bank_placed.v TECH_DIR=$(TECH_DIR) THREADS=$(CHECK_THREADS) \
		SDC=constraints/vtep_bank.sdc ESTIMATE_SPEF=$(CASES)/vtep_bank_estimate.spef \
		openroad -no_init -no_splash -exit scripts/write_netlist.tcl > $(CASES)/vtep_bank_estimate.log 2>&1
	$(RC_CASE) SPEF=$(CASES)/vtep_bank_estimate.spef TABLE=$(CASES)/rc_estimate.txt \
		openroad -no_init -no_splash -exit scripts/rc_correlation.tcl > $(CASES)/rc_estimate.log 2>&1
	grep '^rc: PASS' $(CASES)/rc_estimate.log
	@echo "check-cases-timing: every resistance and capacitance 50% over the estimates"
	awk -f tests/cases/spef_scaled.awk $(CASES)/vtep_bank_estimate.spef > $(CASES)/vtep_bank_scaled.spef
	! $(RC_CASE) SPEF=$(CASES)/vtep_bank_scaled.spef TABLE=$(CASES)/rc_scaled.txt \
		openroad -no_init -no_splash -exit scripts/rc_correlation.tcl > $(CASES)/rc_scaled.log 2>&1
	grep '^rc: FAIL vtep_bank: mean delay error' $(CASES)/rc_scaled.log
	@echo "check-cases-timing: flat timing without the top's database"
	! python3 scripts/flat_timing.py $(FLAT_ARGS) --work $(CASES)/flat --bank-db $(CASES_DB) \
		--bank-spef $(CASES)/vtep_bank_estimate.spef --top-db $(CASES)/missing.odb \
		--top-spef $(CASES)/missing.spef > $(CASES)/flat_missing.log
	grep 'flat: FAIL missing input $(CASES)/missing.odb' $(CASES)/flat_missing.log
	@echo "check-cases-timing: every check failed on its bad input"

# Every check of the finished levels, each run even when an earlier one fails
SIGNOFF_SCRIPTS := floorplan-check-bank floorplan-check-learner vt-mix stage-margins rc-correlation-bank \
	rc-correlation-learner flat-timing scan-sim reset-xcheck
.PHONY: signoff-scripts
signoff-scripts:
	failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
		echo "signoff-scripts: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL$$failed"; exit 1; fi; \
	echo "signoff-scripts: all passed"
