# Implementation flow

THREADS ?= 8
TECH_DIR := $(abspath build/tech)
FLOW_DIR := $(abspath flow)
TECH := $(TECH_DIR)/tech.tcl
KIT_LEFS = $(shell cat $(TECH_DIR)/lefs.txt)
KIT_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)

export TECH_DIR FLOW_DIR THREADS

BANK := build/vtep_bank
BANK_RTL ?= rtl/vtep_pkg.sv rtl/vtep_clock_gate.sv rtl/vtep_sram.sv rtl/vtep_secded_encode.sv \
	rtl/vtep_way_check.sv rtl/vtep_hit_bits.sv rtl/vtep_bank.sv
BANK_SIGNAL_LAYERS := M2-M5
BANK_CLOCK_LAYERS := M4-M5

# Technology set-up
# The generator rewrites a file only when its content changes, so 'make tech' reruns no stage
# whose set-up is unchanged. The stages only need the set-up to exist.
.PHONY: tech
tech:
	python3 flow/tech/setup.py $(TECH_DIR)
$(TECH):
	python3 flow/tech/setup.py $(TECH_DIR)

# Run one OpenROAD stage: $(call openroad,level dir,script,stage)
# The stage's database is removed first and the pipeline keeps OpenROAD's exit status, so a stage
# that is killed or crashes fails even where a database of that name stood before.
define openroad
	mkdir -p $(1)/logs
	@echo "flow: $(notdir $(1)) $(3)"
	cd $(1) && rm -f $(3).odb && OUT_DIR=$(abspath $(1)) openroad -no_init -no_splash -exit $(FLOW_DIR)/$(2) 2>&1 \
		| tee logs/$(3).log | { grep -E '^(flow|floorplan|scan|stitch|report):|ERROR|worst slack' || true; }
	! grep -E '^\[ERROR|^Error|^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1)/logs/$(3).log
	test -s $(1)/$(3).odb
endef

# Draw a layout picture from a stage's DEF: $(call picture,level dir,stage,extra LEFs)
define picture
	klayout -zz -rd source=$(1)/$(2).def -rd lefs="$(KIT_LEFS) $(3)" -rd png=$(1)/$(2).png -rd size=1200 \
		-r flow/image.py
endef

# Partition settings
$(BANK)/%: export DESIGN := vtep_bank
$(BANK)/%: export SDC := $(abspath constraints/vtep_bank.sdc)
$(BANK)/%: export RTL := $(abspath $(BANK_RTL))
$(BANK)/%: export BLACKBOXES :=
$(BANK)/%: export BLOCK_LEFS :=
$(BANK)/%: export SCAN_EXCLUDE :=
$(BANK)/%: export CASE_PORTS := scan_en
$(BANK)/%: export SIGNAL_LAYERS := $(BANK_SIGNAL_LAYERS)
$(BANK)/%: export CLOCK_LAYERS := $(BANK_CLOCK_LAYERS)
$(BANK)/%: export PLACE_DENSITY := 0.60
# The partition is always built with four threads, since a run repeats exactly only at one count.
$(BANK)/%: override export THREADS := 4

# Partition stages
$(call stamp,bank-1_synth): STAMP_FILES = $(BANK_RTL) flow/synth.tcl flow/synth.abc
# A netlist that comes out the same keeps its date, and so does its stamp, so an RTL change that does
# not reach the partition's logic (a new constant in the package) reruns no later stage.
$(BANK)/1_synth.v: $(TECH) $(call stamp,bank-1_synth)
	mkdir -p $(BANK)/logs
	@echo "flow: vtep_bank 1_synth"
	cd $(BANK) && if [ -f 1_synth.v ]; then cp -p 1_synth.v 1_synth.last.v; fi
	cd $(BANK) && OUT_DIR=$(abspath $(BANK)) yosys -c $(FLOW_DIR)/synth.tcl > logs/1_synth.log 2>&1
	grep -A1 "Chip area\|cells$$" $(BANK)/reports/synth_stat.txt | head -4
	test -s $@
	if cmp -s $(BANK)/1_synth.last.v $@; then touch -r $(BANK)/1_synth.last.v $@ $(call stamp,bank-1_synth); echo "flow: vtep_bank 1_synth unchanged"; fi
	rm -f $(BANK)/1_synth.last.v

$(call stamp,bank-2_floorplan): STAMP_FILES = flow/common.tcl flow/floorplan_bank.tcl constraints/vtep_bank.sdc
$(BANK)/2_floorplan.odb: $(BANK)/1_synth.v $(call stamp,bank-2_floorplan)
	$(call openroad,$(BANK),floorplan_bank.tcl,2_floorplan)

$(call stamp,bank-3_scan): STAMP_FILES = flow/scan.tcl
$(BANK)/3_scan.odb: $(BANK)/2_floorplan.odb $(call stamp,bank-3_scan)
	$(call openroad,$(BANK),scan.tcl,3_scan)

$(call stamp,bank-4_taps): STAMP_FILES = flow/taps.tcl
$(BANK)/4_taps.odb: $(BANK)/3_scan.odb $(call stamp,bank-4_taps)
	$(call openroad,$(BANK),taps.tcl,4_taps)

$(call stamp,bank-5_pdn): STAMP_FILES = flow/pdn_bank.tcl
$(BANK)/5_pdn.odb: $(BANK)/4_taps.odb $(call stamp,bank-5_pdn)
	$(call openroad,$(BANK),pdn_bank.tcl,5_pdn)

$(call stamp,bank-6_global): STAMP_FILES = flow/global.tcl
$(BANK)/6_global.odb: $(BANK)/5_pdn.odb $(call stamp,bank-6_global)
	$(call openroad,$(BANK),global.tcl,6_global)

$(call stamp,bank-7_stitch): STAMP_FILES = flow/stitch.tcl
$(BANK)/7_stitch.odb: $(BANK)/6_global.odb $(call stamp,bank-7_stitch)
	$(call openroad,$(BANK),stitch.tcl,7_stitch)

$(call stamp,bank-8_repair): STAMP_FILES = flow/repair.tcl
$(BANK)/8_repair.odb: $(BANK)/7_stitch.odb $(call stamp,bank-8_repair)
	$(call openroad,$(BANK),repair.tcl,8_repair)

$(call stamp,bank-9_placed): STAMP_FILES = flow/detail.tcl flow/report.tcl flow/image.py
$(BANK)/9_placed.odb: $(BANK)/8_repair.odb $(call stamp,bank-9_placed)
	$(call openroad,$(BANK),detail.tcl,9_placed)
	$(call picture,$(BANK),9_placed)

$(call stamp,bank-10_cts): STAMP_FILES = flow/cts.tcl
$(BANK)/10_cts.odb: $(BANK)/9_placed.odb $(call stamp,bank-10_cts)
	$(call openroad,$(BANK),cts.tcl,10_cts)

$(call stamp,bank-11_route): STAMP_FILES = flow/route.tcl
$(BANK)/11_route.odb: $(BANK)/10_cts.odb $(call stamp,bank-11_route)
	$(call openroad,$(BANK),route.tcl,11_route)

# Two ECO passes: the second works on the first pass's own wires
$(call stamp,bank-12_eco): STAMP_FILES = flow/eco_bank.tcl
$(BANK)/12_eco.odb: export ECO_PASS := 1
$(BANK)/12_eco.odb: $(BANK)/11_route.odb $(call stamp,bank-12_eco)
	$(call openroad,$(BANK),eco_bank.tcl,12_eco)

$(BANK)/13_eco.odb: export ECO_PASS := 2
$(BANK)/13_eco.odb: $(BANK)/12_eco.odb
	$(call openroad,$(BANK),eco_bank.tcl,13_eco)

$(call stamp,bank-final): STAMP_FILES = flow/finish.tcl flow/image.py
$(BANK)/final.odb: $(BANK)/13_eco.odb $(call stamp,bank-final)
	$(call openroad,$(BANK),finish.tcl,final)
	$(call picture,$(BANK),final)

$(call stamp,bank-final_gds): STAMP_FILES = flow/gds.py
$(BANK)/final.gds: $(BANK)/final.odb $(call stamp,bank-final_gds)
	@echo "flow: vtep_bank final.gds"
	klayout -zz -rd source=$(BANK)/final.def -rd top=vtep_bank -rd lefs="$(KIT_LEFS)" \
		-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd cells="$(KIT_GDS)" \
		-rd empty=fakeram_256x128 -rd gds=$@ -r flow/gds.py 2>&1 | tee $(BANK)/logs/final_gds.log
	test -s $@

.PHONY: bank-synth bank-floorplan bank-global bank-place bank-cts bank-route bank-eco bank-final bank-checks
bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/5_pdn.odb
bank-global: $(BANK)/6_global.odb
bank-place: $(BANK)/9_placed.odb
bank-cts: $(BANK)/10_cts.odb
bank-route: $(BANK)/11_route.odb
bank-eco: $(BANK)/13_eco.odb
bank-final: $(BANK)/final.gds

# Partition checks: floorplan, scan and layers, then the Vt mix
bank-checks: $(BANK)/9_placed.odb
	python3 scripts/check_floorplan.py bank $(BANK)/9_placed.def --lef $(KIT_LEFS) \
		--layers $(BANK_SIGNAL_LAYERS) $(BANK_CLOCK_LAYERS)
	python3 scripts/vt_mix.py $(BANK)/9_placed.def

# Show that each check fails on its bad input
.PHONY: check-cases
check-cases: $(TECH)
	@echo "check-cases: an SRAM pair that does not face"
	! python3 scripts/check_floorplan.py bank tests/cases/bank_way0_facing_away.def --lef $(KIT_LEFS) \
		--layers $(BANK_SIGNAL_LAYERS) $(BANK_CLOCK_LAYERS) > build/check-cases-bank.log
	grep -q "FAIL SRAM pair 0-1 orientation" build/check-cases-bank.log
	@echo "check-cases: a channel wider than 12 um"
	! python3 scripts/check_floorplan.py learner tests/cases/learner_wide_channel.def \
		--lef tests/cases/vtep_bank_outline.lef --layers M2-M7 M4-M7 > build/check-cases-learner.log
	grep -q "FAIL channel u_bank1-u_bank2: 14.00 um" build/check-cases-learner.log
	@echo "check-cases: a netlist with too much SLVT"
	! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.def > build/check-cases-vt.log
	grep -q "FAIL SLVT is 60.0%" build/check-cases-vt.log
	@echo "check-cases: top scan chains that cross between partitions"
	! python3 scripts/check_floorplan.py learner tests/cases/learner_chains_crossed.def \
		--lef $(KIT_LEFS) tests/cases/vtep_bank_outline.lef --layers M2-M7 M4-M7 > build/check-cases-chains.log
	grep -q "FAIL scan chain 5: scan_in\[5\] to scan_out\[6\]" build/check-cases-chains.log
	@echo "check-cases: a clock tree stage under its setup margin"
	! python3 scripts/stage_margins.py vtep_bank=tests/cases/stage_margins_short > build/check-cases-margins.log
	grep -q "FAIL vtep_bank cts: setup WNS 12.0 ps, margin +30 ps" build/check-cases-margins.log
	@echo "check-cases: a congestion report with a gcell that has no overflow figure"
	! python3 scripts/congestion_summary.py tests/cases/congestion_no_overflow.rpt > build/check-cases-congestion.log 2>&1
	grep -q "congestion: no overflow in line 6" build/check-cases-congestion.log
	@echo "check-cases: every check failed on its bad input"
