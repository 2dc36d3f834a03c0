# Top-level testbench: one Verilator build, then every run

SIM_DIR := build/bench
SIM_BIN := $(SIM_DIR)/obj/Vvtep_tb
SIM_THREADS := 2
SIM_PERIOD := 0.941

SIM_RTL := rtl/vtep_pkg.sv $(filter-out rtl/vtep_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_BENCH := tb/vtep_tb_pkg.sv tb/vtep_tb.sv tb/vtep_crossing_check.sv
SIM_RUNS := smoke workload burst coalesce moves backpressure displace sweep core_reset cfg_reset both_resets mixed

.PHONY: sim sim-build sim-run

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
