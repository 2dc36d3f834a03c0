# Partition power grid

source $::env(FLOW_DIR)/common.tcl
load_design 4_taps

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build M1 and M2 rails and M5 straps
# The straps are the partition's supply pins and run over the SRAMs, whose own supply pins are M4
# bars across the macro.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Drop vias from the straps onto the SRAM supply bars
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage 5_pdn
