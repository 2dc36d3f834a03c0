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

# Register-to-register logic of the update path units, with ideal wires at SS. The top is mapped
# flat with the partitions cut out as in lookup-timing, and the worst path of every pair of
# register groups that starts or ends in an update unit is listed with its data arrival.
UPDATE_TIMING_UNITS := u_engine u_result_buffer u_command_sync u_regs

define UPDATE_TIMING_SYNTH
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
tee -o $(UPDATE_BUILD)/timing/stat.txt stat $(foreach lib,$(wildcard $(TECH_DIR)/lib/SS/*_LVT_SS_*.lib),-liberty $(lib))
write_verilog -noattr -noexpr $(UPDATE_BUILD)/timing/vtep_learner_cut.v
endef
export UPDATE_TIMING_SYNTH

define UPDATE_TIMING_STA
source $(TECH)
read_lef $$tech_lef
foreach lef $$cell_lefs { read_lef $$lef }
foreach lib $$corner_libs(SS) { read_liberty $$lib }
read_verilog $(UPDATE_BUILD)/timing/vtep_learner_cut.v
link_design vtep_learner

# clocks and budgets of the top, partition pins at their boundary budgets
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

# worst path of each pair of register groups
set units {$(UPDATE_TIMING_UNITS)}
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set from [get_full_name [get_property $$path startpoint]]
  set to [get_full_name [get_property $$path endpoint]]
  set mine 0
  foreach unit $$units {
    if {[string match "$$unit.*" $$from] || [string match "$$unit.*" $$to]} { set mine 1 }
  }
  if {!$$mine} { continue }
  set arrival [get_property [lindex [get_property $$path points] end] arrival]
  set pair {}
  foreach name [list $$from $$to] {
    regsub {/[A-Z]+N?$$} $$name {} name
    regsub {\$$_.*} $$name {} name
    regsub -all {\[[0-9]+\]} $$name {} name
    lappend pair $$name
  }
  set key [join $$pair " -> "]
  if {![dict exists $$worst $$key] || [dict get $$worst $$key] < $$arrival} {
    dict set worst $$key $$arrival
  }
}
foreach {key arrival} [lsort -stride 2 -index 1 -real -decreasing $$worst] {
  if {$$arrival < 300} { break }
  puts [format "update path %7.1f ps  %s" $$arrival $$key]
}
endef
export UPDATE_TIMING_STA

.PHONY: update-timing
update-timing: $(TECH)
	@echo "update: mapping vtep_learner with the partitions cut out"
	mkdir -p $(UPDATE_BUILD)/timing
	echo "$$UPDATE_TIMING_SYNTH" > $(UPDATE_BUILD)/timing/synth.ys
	yosys -q -l $(UPDATE_BUILD)/timing/synth.log -s $(UPDATE_BUILD)/timing/synth.ys
	@echo "update: worst paths of the update units at SS with ideal wires"
	echo "$$UPDATE_TIMING_STA" > $(UPDATE_BUILD)/timing/sta.tcl
	openroad -no_init -no_splash -threads $(UPDATE_THREADS) -exit $(UPDATE_BUILD)/timing/sta.tcl > $(UPDATE_BUILD)/timing/sta.log 2>&1
	grep -q '^update path' $(UPDATE_BUILD)/timing/sta.log
	grep '^update path' $(UPDATE_BUILD)/timing/sta.log | head -30
