# Top tap cells

source $::env(FLOW_DIR)/common.tcl
load_design 3_scan

# Place taps and end caps
# The halo equals the floorplan's keep-out around the partitions, so no row is cut again.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {4 * $row_height}] -halo_width_y [expr {4 * $row_height}]

save_stage 4_taps
