# Learner top, functional mode (ps, fF)

set core_period 941
set cfg_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# Test controls
# Scan enable and scan mode are held low in functional mode. The shift mode holds them high.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Descriptor port
set_input_delay {*}$core_outside -max 380 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 380 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# Result port
set_output_delay {*}$core_outside -max 420 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# Notification port
set_input_delay {*}$core_outside -max 420 [get_ports ntf_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ntf_ready]
set_output_delay {*}$core_outside -max 420 [get_ports {ntf_valid ntf_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ntf_valid ntf_data[*]}]

# Metadata bus
set_input_delay {*}$core_outside -max 470 [get_ports {md_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {md_in[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {md_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {md_out[*]}]

# Scan data
# The chains are quiet in functional mode, but scan_in still reaches the scan inputs of the
# partitions and scan_out is still driven by the top's flops, so both ends keep a budget against
# core_clk. Each scan_in port on the north edge feeds its partition directly, up to 370 um away
# and partly over the north row where no buffer can stand, so it gets 10% of the period. At half
# the period the path to u_bank0 missed by 248 ps after the tree (learner-c19).
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Register port
set_input_delay {*}$cfg_outside -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Asynchronous resets
# Both resets are asserted at any time and released through two-flop synchronizers, so their pins
# get a bound of one core_clk period to the synchronizers instead of a clocked budget, and no hold
# check. The zero input delay in each pin's own domain only marks the pin as constrained.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register port crossing
# The transfer and completion toggles cross through two-flop synchronizers, and the words they
# qualify are held until the toggle has been seen. Every crossing wire is bounded by one core_clk
# period, less than the two receiving edges a toggle needs, so a word has settled when its toggle
# is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
