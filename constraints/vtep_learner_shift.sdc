# Learner top, scan shift mode (ps, fF)

set shift_period 10000

# Clocks
# Both clocks come from the tester in phase, so chains may pass from one domain to the other and
# those shift paths are timed, and hold-repaired, as ordinary paths.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# Test controls
# Scan enable is held high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan mode is held high, so the reset synchronizers are bypassed by their pins.
set_case_analysis 1 [get_ports scan_mode]

# Resets
# The tester holds both resets released while the chains shift. Scan mode hands each reset pin
# straight to the synchronous resets, so a toggling pin would be a path into every flop.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Limit slew at the partitions' inputs
# The partition views carry no transition limit on their pins, so repair left a 421 ps wire into
# u_bank0/req_key[19] unbuffered at 1,275 ps of slew (learner-p22). The design limit is the cells' own.
set_max_transition 320 [current_design]

# Register port crossings
# Scan enable puts every scan flop on its scan input, but the kit's scan flop keeps a setup and hold
# check on D under any enable, so the functional crossings between the two clocks are still timed
# here, with the core tree's 700 ps of insertion against the cfg side's short tree.
set core_data [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == D"]
set cfg_data [get_pins -of_objects [all_registers -clock cfg_clk] -filter "lib_pin_name == D"]
# These paths get the bound of functional mode and no hold check. Only paths that end on a D pin
# are covered, so chain links between the domains, which end on SI, keep their hold checks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_data
set_false_path -hold -from [get_clocks cfg_clk] -to $core_data
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $cfg_data
set_false_path -hold -from [get_clocks core_clk] -to $cfg_data

# Clock gate enables from the register port
# The kit's clock gate latches its enable ORed with the test enable, so with scan enable held high
# no enable changes a gated clock. The command synchronizer's core_clk gates take their enables
# from cfg_clk transfer words, so these paths get the functional bound and no hold check, like the
# D pins above (-290.5 ps of hold into u_control_gate on learner-r43).
set command_enables [get_pins {u_command_sync/*_gate.u_icg/ENA}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to $command_enables
set_false_path -hold -from [get_clocks cfg_clk] -to $command_enables

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan chains
# The stitch stage ends one chain, chosen by placement, with the register port's cfg_clk flops, so
# the scan outputs count from cfg_clk's arrival, the earlier of the two trees. The tester strobes
# them against its own edge, which both trees follow.
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, quiet while shifting
set core_inputs [get_ports {desc_valid desc_data[*] ntf_ready md_in[*]}]
set core_outputs [get_ports {desc_ready res_valid res_data[*] ntf_valid ntf_data[*] md_out[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set cfg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
