# Detailed placement

source $::env(FLOW_DIR)/common.tcl
load_design 8_repair
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Widen the legalizer's search where the flow asks for it
# At the top a full strip must push cells into the next vertical channel, beyond the default window.
set displacement {}
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
}

# Legalize and check
detailed_placement {*}$displacement
optimize_mirroring
check_placement -verbose

# Tie the repair cells to the supplies
global_connect
check_supplies
check_constraints placed

save_stage 9_placed
write_def $out/9_placed.def

# Report the placed design
set report_stage placed
source $::env(FLOW_DIR)/report.tcl
