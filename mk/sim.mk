# Top-level testbench: one Verilator build, then every run

SIM_DIR := build/bench
SIM_BIN := $(SIM_DIR)/obj/Vvtep_tb
SIM_THREADS := 2
SIM_PERIOD := 0.941

SIM_RTL := rtl/vtep_pkg.sv $(filter-out rtl/vtep_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_BENCH := tb/vtep_tb_pkg.sv tb/vtep_tb.sv tb/vtep_crossing_check.sv
SIM_RUNS := smoke workload burst coalesce moves backpressure displace sweep core_reset cfg_reset both_resets mixed

.PHONY: sim sim-build sim-run sim-workload

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tb/vtep_tb_tests.svh
	mkdir -p $(SIM_DIR)
	taskset -c 0-$$(( $(SIM_THREADS) - 1 )) verilator --binary --timing -j $(SIM_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --top-module vtep_tb -Itb -Mdir $(SIM_DIR)/obj \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# every run, with its verdict, time and figures; logs stay in build/bench
sim: $(SIM_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$run.log 2>&1 || true; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/$$run.log | tail -1 || true); \
	  [ -n "$$verdict" ] || verdict="BENCH FAIL"; \
	  awk -v r=$$run -v v="$${verdict#BENCH }" -v a=$$start -v b=$$end 'BEGIN { printf "%-14s %-5s %6.2f s\n", r, v, b - a }'; \
	  grep -h '^FIGURE' $(SIM_DIR)/$$run.log | sed 's/^/    /' || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# one run: make sim-run TEST=burst [SEED=3] [VERBOSE=1]
sim-run: $(SIM_BIN)
	$(SIM_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) $(if $(VERBOSE),+verbose) +period_ns=$(SIM_PERIOD)

# workload run at each seed, outside the twelve runs of sim; fails on any seed under the target
SIM_SEEDS := 1 2 3 4 5 6 7 8 9
SIM_SUSTAINED_MIN := 900

sim-workload: $(SIM_BIN)
	@failed=0; lowest=; lowest_seed=; \
	for seed in $(SIM_SEEDS); do \
	  log=$(SIM_DIR)/workload_seed$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +test=workload +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1 || true); \
	  [ -n "$$verdict" ] || verdict="BENCH FAIL"; \
	  figure=$$(awk '$$1 == "FIGURE" && $$2 == "sustained_permille" { print $$3 }' $$log | tail -1); \
	  awk -v s=$$seed -v v="$${verdict#BENCH }" -v f="$${figure:-none}" -v a=$$start -v b=$$end \
	    'BEGIN { printf "seed %-2s %-5s sustained_permille %-5s %6.2f s\n", s, v, f, b - a }'; \
	  grep -h 'occupancy' $$log | sed 's/^/    /' || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  if [ -z "$$figure" ]; then failed=1; continue; fi; \
	  if [ -z "$$lowest" ] || [ $$figure -lt $$lowest ]; then lowest=$$figure; lowest_seed=$$seed; fi; \
	  [ $$figure -ge $(SIM_SUSTAINED_MIN) ] || failed=1; \
	done; \
	echo "lowest sustained_permille $${lowest:-none} at seed $${lowest_seed:-none}, target $(SIM_SUSTAINED_MIN)"; \
	exit $$failed
