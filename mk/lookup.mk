# Top lookup path: lint, smoke test, synthesis and a timing estimate of the top

LOOKUP_BUILD := build/lookup
LOOKUP_RTL := rtl/vtep_pkg.sv $(filter-out rtl/vtep_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LOOKUP_MODELS := $(sort $(wildcard tb/models/*.sv))
LOOKUP_SMOKE_TB := tb/unit/vtep_learner_smoke_tb.sv
LOOKUP_THREADS := 2
LOOKUP_TIMING_GROUPS := 40

.PHONY: lookup-lint lookup-icarus learner-smoke lookup-synth lookup-timing

# Lint the whole top with every warning
lookup-lint:
	@echo "lookup: verilator lint of vtep_learner"
	verilator --lint-only -Wall --top-module vtep_learner $(LOOKUP_RTL) $(LOOKUP_MODELS)
	@echo "lookup: lint clean"

# Compile the whole top with Icarus, which the four-state reset check uses
lookup-icarus:
	@echo "lookup: Icarus compile of vtep_learner"
	mkdir -p $(LOOKUP_BUILD)
	iverilog -g2012 -o /dev/null -s vtep_learner $(LOOKUP_RTL) $(LOOKUP_MODELS) 2>&1 | tee $(LOOKUP_BUILD)/icarus.log
	@echo "lookup: Icarus compile clean"

# Build and run the smoke test
$(LOOKUP_BUILD)/smoke/Vvtep_learner_smoke_tb: $(LOOKUP_RTL) $(LOOKUP_MODELS) $(LOOKUP_SMOKE_TB)
	@echo "lookup: building the smoke test"
	mkdir -p $(LOOKUP_BUILD)/smoke
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 -j $(LOOKUP_THREADS) \
		--Mdir $(LOOKUP_BUILD)/smoke --top-module vtep_learner_smoke_tb \
		$(LOOKUP_RTL) $(LOOKUP_MODELS) $(LOOKUP_SMOKE_TB) > $(LOOKUP_BUILD)/smoke/build.log 2>&1

learner-smoke: $(LOOKUP_BUILD)/smoke/Vvtep_learner_smoke_tb
	@echo "lookup: running the smoke test"
	$< | tee $(LOOKUP_BUILD)/smoke/run.log
	grep -q '^SMOKE PASS' $(LOOKUP_BUILD)/smoke/run.log

# Synthesize the top with the partitions as black boxes and the hierarchy kept. As in the
# top's own synthesis, constants and unused outputs are carried across the units' ports.
define LOOKUP_SYNTH_SCRIPT
read_liberty -lib $(TECH_DIR)/lib/SS/*.lib
read_slang --top vtep_learner --ignore-assertions --keep-hierarchy --blackboxed-module vtep_bank $(LOOKUP_RTL)
hierarchy -check -top vtep_learner
synth -top vtep_learner -noabc
opt_hier
opt -purge
dfflibmap -liberty $(TECH_DIR)/lib/SS/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_*
abc -D 941 $(foreach lib,$(wildcard $(TECH_DIR)/lib/SS/*_LVT_SS_*.lib),-liberty $(lib)) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_*
opt_clean -purge
tee -o $(LOOKUP_BUILD)/synth/stat.txt stat -top vtep_learner $(foreach lib,$(wildcard $(TECH_DIR)/lib/SS/*_LVT_SS_*.lib),-liberty $(lib))
write_verilog -noattr $(LOOKUP_BUILD)/synth/vtep_learner_top.v
endef
export LOOKUP_SYNTH_SCRIPT

lookup-synth: $(TECH)
	@echo "lookup: synthesizing vtep_learner without its partitions"
	mkdir -p $(LOOKUP_BUILD)/synth
	echo "$$LOOKUP_SYNTH_SCRIPT" > $(LOOKUP_BUILD)/synth/synth.ys
	yosys -q -l $(LOOKUP_BUILD)/synth/synth.log -s $(LOOKUP_BUILD)/synth/synth.ys
	@echo "lookup: cells per instance, from $(LOOKUP_BUILD)/synth/stat.txt"
	awk '/=== design hierarchy ===/ {on = 1} on && /^ +[0-9]+ / {seen = 1; if ($$3 !~ /[.]u_.*[.]/) print} seen && /^$$/ {exit}' $(LOOKUP_BUILD)/synth/stat.txt


# Estimate the top's own paths before placement: the partitions are cut out and their
# pins become ports with the partition budgets (outputs by 30%, inputs by 80%). Wires are
# ideal, so the figures are optimistic by the crossbar and channel wire delay.
define LOOKUP_TIMING_SYNTH
read_liberty -lib $(TECH_DIR)/lib/SS/*.lib
read_slang --top vtep_learner --ignore-assertions --blackboxed-module vtep_bank $(LOOKUP_RTL)
hierarchy -check -top vtep_learner
synth -top vtep_learner -flatten -noabc
expose -evert t:vtep_bank
opt -purge
splitnets
rename -wire t:*DFF*
dfflibmap -liberty $(TECH_DIR)/lib/SS/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_*
opt
abc -script flow/synth.abc $(foreach lib,$(wildcard $(TECH_DIR)/lib/SS/*_LVT_SS_*.lib),-liberty $(lib)) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_* -D 941
setundef -zero
opt_clean -purge
write_verilog -noattr -noexpr $(LOOKUP_BUILD)/timing/vtep_learner_cut.v
endef
export LOOKUP_TIMING_SYNTH

define LOOKUP_TIMING_STA
source $(TECH)
read_lef $$tech_lef
foreach lef $$cell_lefs { read_lef $$lef }
foreach lib $$corner_libs(SS) { read_liberty $$lib }
read_verilog $(LOOKUP_BUILD)/timing/vtep_learner_cut.v
link_design vtep_learner
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_groups -asynchronous -group core_clk -group cfg_clk
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 380 -clock core_clk [get_ports {desc_*}]
set_input_delay 420 -clock core_clk [get_ports ntf_ready]
set_output_delay 420 -clock core_clk [get_ports {res_* ntf_valid ntf_data*}]
set_input_delay 470 -clock core_clk [get_ports md_in*]
set_output_delay 470 -clock core_clk [get_ports md_out*]
set_input_delay 282 -clock core_clk [get_ports {u_bank*.rsp_*}]
set_output_delay 188 -clock core_clk [get_ports {u_bank*.req_*}]
set_load 5 [all_outputs]
set_max_fanout 24 [current_design]
initialize_floorplan -utilization 40 -aspect_ratio 0.5 -core_space 2 -site $$site
repair_design -max_wire_length 100
report_wns
report_tns
report_checks -path_delay max -format end -group_path_count 200 -endpoint_path_count 1
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 > $(LOOKUP_BUILD)/timing/endpoints.txt
endef
export LOOKUP_TIMING_STA

lookup-timing: $(TECH)
	@echo "lookup: mapping vtep_learner with the partitions cut out"
	mkdir -p $(LOOKUP_BUILD)/timing
	echo "$$LOOKUP_TIMING_SYNTH" > $(LOOKUP_BUILD)/timing/synth.ys
	yosys -q -l $(LOOKUP_BUILD)/timing/synth.log -s $(LOOKUP_BUILD)/timing/synth.ys
	@echo "lookup: timing at SS with ideal wires"
	echo "$$LOOKUP_TIMING_STA" > $(LOOKUP_BUILD)/timing/sta.tcl
	openroad -no_init -no_splash -threads $(LOOKUP_THREADS) -exit $(LOOKUP_BUILD)/timing/sta.tcl > $(LOOKUP_BUILD)/timing/sta.log 2>&1
	grep -E '^(wns|tns)' $(LOOKUP_BUILD)/timing/sta.log
	@echo "lookup: worst core_clk endpoint of each register or port group (arrival ps, slack ps)"
	awk '/group core_clk/ {on = 1} on && /[(](MET|VIOLATED)[)]/ { \
	  name = $$1; sub(/\/D$$/, "", name); sub(/[$$]_.*$$/, "", name); gsub(/\[[0-9]+\]/, "", name); \
	  if (!(name in slack) || $$(NF-1) < slack[name]) { slack[name] = $$(NF-1); arrival[name] = $$(NF-2) } } \
	  END { for (name in slack) printf "%9.1f %8.1f  %s\n", arrival[name], slack[name], name }' \
	  $(LOOKUP_BUILD)/timing/endpoints.txt | sort -k2,2n | head -$(LOOKUP_TIMING_GROUPS)
	@echo "lookup: endpoints and paths in $(LOOKUP_BUILD)/timing/sta.log"
