# Detailed placement

source $::env(FLOW_DIR)/common.tcl
load_design 8_repair
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Legalize and check
detailed_placement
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
