# Tap cells

source $::env(FLOW_DIR)/common.tcl
load_design 3_scan

# Place taps and end caps
# The halo equals the floorplan's keep-out, so no row is cut again.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2.0 -halo_width_y 2.0

save_stage 4_taps
