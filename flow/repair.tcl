# Placement repair

source $::env(FLOW_DIR)/common.tcl
load_design 7_stitch
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# Lift case analysis from the test ports while their nets are buffered
# buffer_ports and repair_design pass by a net held constant, but scan_en must still drive every
# scan flop with a legal slew. The constraints are read again afterwards.
foreach port [split [string trim $::env(CASE_PORTS)]] {
  unset_case_analysis [get_ports $port]
}

# Buffer the ports, then fix slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]
repair_design
read_sdc $::env(SDC)
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

# Legalize before timing repair
# Widen the legalizer's search where the flow asks for it
# At the top a full strip must push cells into the next vertical channel, beyond the default window.
set displacement {}
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
}
detailed_placement {*}$displacement
estimate_parasitics -placement
report_worst_slack -max

# Repair setup to the placement margin
repair_timing -setup -setup_margin $setup_margin(place) -repair_tns 100
report_design_area

# Repair again from legal positions
# Legalizing the first round's buffers and upsized cells moves their neighbours; the second round
# works on the wires as they now are.
detailed_placement {*}$displacement
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin(place) -repair_tns 100
report_design_area

save_stage 8_repair
