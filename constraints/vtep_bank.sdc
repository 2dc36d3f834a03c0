# Bank partition, functional mode (ps, fF)

set period 941

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Functional mode holds scan enable low throughout, and shift mode holds it high.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Boundary electrical
# The timing views are written with the clock port's drive removed (set_drive 0), so that no arc
# out of the partition carries this driver's delay.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Request port and reset, arriving at 80% of the period
set request [get_ports {req_* rst_n}]
set_input_delay {*}$outside -max [expr {0.80 * $period}] $request
set_input_delay {*}$outside -min 0 $request

# Response port, leaving by 30% of the period
set response [get_ports rsp_*]
set_output_delay {*}$outside -max [expr {0.70 * $period}] $response
set_output_delay {*}$outside -min 0 $response

# Scan data, budgeted as the request and response ports
set_input_delay {*}$outside -max [expr {0.80 * $period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
