# Partition unit bench and lint

BANK_UNIT := build/bank-unit
BANK_UNIT_THREADS ?= 2
BANK_UNIT_SEEDS ?= 1 2 3
BANK_UNIT_TB := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/unit/vtep_bank_unit_tb.sv
BANK_UNIT_RTL := rtl/vtep_pkg.sv rtl/vtep_clock_gate.sv rtl/vtep_sram.sv rtl/vtep_secded_encode.sv \
	rtl/vtep_way_check.sv rtl/vtep_hit_bits.sv rtl/vtep_bank.sv

# Unit bench, each seed from a random start state
.PHONY: bank-unit
bank-unit: $(BANK_UNIT)/obj/vtep_bank_unit_tb
	for seed in $(BANK_UNIT_SEEDS); do \
		echo "bank-unit: seed $$seed"; \
		$< +verilator+rand+reset+2 +verilator+seed+$$seed | tee $(BANK_UNIT)/seed$$seed.log; \
		tail -n 5 $(BANK_UNIT)/seed$$seed.log | grep -qx 'BENCH PASS' || exit 1; \
		! grep -q 'BENCH FAIL' $(BANK_UNIT)/seed$$seed.log || exit 1; \
	done

# The width warnings of the shared package are waived here only for the bench build; bank-lint reports them.
$(BANK_UNIT)/obj/vtep_bank_unit_tb: $(BANK_UNIT_RTL) $(BANK_UNIT_TB) mk/bank.mk
	mkdir -p $(BANK_UNIT)
	verilator --binary --timing -j $(BANK_UNIT_THREADS) --timescale 1ns/1ps -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
		--x-assign unique --x-initial unique --top-module vtep_bank_unit_tb -Mdir $(BANK_UNIT)/obj \
		-o vtep_bank_unit_tb $(BANK_UNIT_RTL) $(BANK_UNIT_TB)

# Lint of the partition. Package constants that only other units use are waived.
.PHONY: bank-lint
bank-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module vtep_bank $(BANK_UNIT_RTL) \
		tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
