# Update path unit test and synthesis check

UPDATE_BUILD := build/update
UPDATE_THREADS ?= 2

UPDATE_RTL := rtl/vtep_pkg.sv rtl/vtep_sync.sv rtl/vtep_reset_sync.sv rtl/vtep_clock_gate.sv rtl/vtep_insert_filter.sv \
	rtl/vtep_notify_queue.sv rtl/vtep_sweep.sv rtl/vtep_engine.sv rtl/vtep_regs.sv rtl/vtep_command_sync.sv

BANK_SIM := rtl/vtep_sram.sv rtl/vtep_secded_encode.sv rtl/vtep_way_check.sv \
	rtl/vtep_hit_bits.sv rtl/vtep_bank.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
ENGINE_UNIT_TB := tb/unit/vtep_engine_unit_tb.sv

# Unit test of the engine and the register port
.PHONY: engine-unit
engine-unit: $(UPDATE_BUILD)/engine_unit/Vvtep_engine_unit_tb
	$< | tee $(UPDATE_BUILD)/engine_unit.log
	grep -qx 'BENCH PASS' $(UPDATE_BUILD)/engine_unit.log
	! grep -q 'BENCH FAIL' $(UPDATE_BUILD)/engine_unit.log

$(UPDATE_BUILD)/engine_unit/Vvtep_engine_unit_tb: $(UPDATE_RTL) $(BANK_SIM) $(ENGINE_UNIT_TB) mk/update.mk
	mkdir -p $(UPDATE_BUILD)/engine_unit
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j $(UPDATE_THREADS) -MAKEFLAGS -s \
		--top-module vtep_engine_unit_tb --Mdir $(UPDATE_BUILD)/engine_unit -o Vvtep_engine_unit_tb \
		$(UPDATE_RTL) $(BANK_SIM) $(ENGINE_UNIT_TB)

# Lint of the update path modules. The shared package is left out of the report because a single
# module never uses all of its constants.
.PHONY: update-lint
update-lint:
	mkdir -p $(UPDATE_BUILD)
	printf '`verilator_config\nlint_off -file "*vtep_pkg.sv"\n' > $(UPDATE_BUILD)/lint.vlt
	for top in vtep_engine vtep_regs vtep_command_sync; do \
		echo "lint $$top"; \
		verilator --lint-only -Wall --top-module $$top $(UPDATE_BUILD)/lint.vlt $(UPDATE_RTL) tb/models/ICGx1_ASAP7_75t_R.sv || exit 1; \
	done

# Mapped synthesis of each update path module with the project's synthesis script
UPDATE_SYNTH_TOPS := vtep_engine vtep_regs vtep_command_sync

.PHONY: update-synth
update-synth: $(foreach top,$(UPDATE_SYNTH_TOPS),$(UPDATE_BUILD)/synth_$(top)/1_synth.v)
	grep -H 'cells$$' $(foreach top,$(UPDATE_SYNTH_TOPS),$(UPDATE_BUILD)/synth_$(top)/reports/synth_stat.txt)

$(UPDATE_BUILD)/synth_%/1_synth.v: $(UPDATE_RTL) flow/synth.tcl flow/synth.abc
	mkdir -p $(@D)
	cd $(@D) && DESIGN=$* OUT_DIR=$(abspath $(@D)) TECH_DIR=$(abspath build/tech) FLOW_DIR=$(abspath flow) \
		CLOCK_PERIOD=941 BLACKBOXES= RTL="$(abspath $(UPDATE_RTL))" TMPDIR=/tmp \
		yosys -c $(abspath flow/synth.tcl) > synth.log 2>&1
	test -s $@
