# Top power grid

source $::env(FLOW_DIR)/common.tcl
load_design 4_taps

# Connect supply pins of cells, taps and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the channels, M7 straps, and the M8 and M9 mesh over the whole die
# M7 straps of each net repeat every 5.4 um, so every vertical channel has both nets to drop onto
# its rails. M8 and M9 repeat every 25 um, which puts each net's M9 strap under a bump at the
# 50 um bump pitch. The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing 2.54 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}

# Space the V6 cuts of the rail stacks
# The default stack put two V6 cuts 66 nm apart under each M7 strap, which leaves 34 nm between
# them against the 45 nm of the kit's rule V6.S.1-2-3. At a 78 nm pitch they are 46 nm apart.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# Cut pitch on V8 keeps the via arrays between the wide straps legal.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M6 straps across their M5 supply straps
# Each partition's supply pins are its M5 straps. M6 straps cross them and carry the current up
# to the M7 straps of the core grid.
define_pdn_grid -name bank -macro -cells vtep_bank -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_connect -grid bank -layers {M5 M6}

# Cut pitch on V6 keeps the via arrays under the M7 straps legal.
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_pdn
