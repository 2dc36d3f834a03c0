# Global placement

source $::env(FLOW_DIR)/common.tcl
load_design 5_pdn
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Leave scan_in out of this session's timing until the chain is stitched
# Before stitching it drives nothing, and the placer then takes its input delay for the worst slack
# of the design, which flattens the timing weights of every real path.
set_false_path -from [get_ports scan_in]

# Place for timing and routability
# The target density keeps the logic packed near the SRAM read pins and the port band instead of
# spreading it over the whole free area.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Report the placed slack
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global
