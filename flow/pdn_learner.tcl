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
# its rails. The M9 straps are the top's supply pins. With four-cut rail stacks this grid dropped
# 7.4 mV on VDD and 9.8 mV on VSS on learner-p26's placed database (learner-g7), and with the
# two-cut stacks below 10.0 mV and 11.6 mV on learner-c20 (learner-g9), against the top's 11.9 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Widen the M7 straps to 0.288 um
# At 0.16 um the M7 run between an M8 strap and the M6 straps over a partition took 20 mV of the
# 38 mV VDD drop of learner-r16 (reproduced as learner-g2). At 0.288 um the grid takes 14% of the
# M7 tracks, against 9% before and 24% at 0.544 um (learner-g5).
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35

# Pack the M8 and M9 mesh at the layers' 2 um maximum width
# M8 and M9 carry no signals, so each net repeats every 6.25 um. That keeps every M7 run under
# 3.2 um, and puts three of its own M9 straps under each 16 um bump. The M8 offset sets the VDD
# straps on this die's bump rows (first row at 10.19 um).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 6.525
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}

# Space the V6 cuts of the rail stacks and keep the stacks two cuts wide
# The default stack put two V6 cuts 66 nm apart under each M7 strap, which leaves 34 nm between
# them against the 45 nm of the kit's rule V6.S.1-2-3. At a 78 nm pitch they are 46 nm apart.
# Under the 0.288 um M7 straps the stacks grew to four cuts on V2 to V4 and took 6% of the M3 and
# M5 capacity, which raised the global route's overflow from 850 to 1,173 (learner-r18). Two cuts
# give the capacity back (843, learner-r19) for 10.0 mV and 11.6 mV of drop in the flow's own
# analysis (learner-g9).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}

# Cut pitch on V8 keeps the via arrays between the wide straps legal.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M6 straps across their M5 supply straps
# Each partition's supply pins are its M5 straps. M6 straps cross them and carry the current up
# to the M7 straps of the core grid.
define_pdn_grid -name bank -macro -cells vtep_bank -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7

# Add a VDD and a VSS strap across the middle of each partition
# The IR check draws a partition's whole current at the middle of each of its M5 straps, 1.6 to
# 3.8 um from the nearest M6 strap, and those 0.12 um M5 runs took 6.5 mV of VDD and 14 mV of VSS
# (learner-g2). The pair straddles the middle 0.31 um away on either side. Pdngen drops the second
# strap at a gap under 0.2 um.
set middle [expr {[[[ord::get_db] findMaster vtep_bank] getHeight] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
add_pdn_stripe -grid bank -layer M6 -nets VDD -width 0.416 -pitch 200 -number_of_straps 1 -offset [expr {$middle - 0.308}]
add_pdn_stripe -grid bank -layer M6 -nets VSS -width 0.416 -pitch 200 -number_of_straps 1 -offset [expr {$middle + 0.308}]
add_pdn_connect -grid bank -layers {M5 M6}

# Cut pitch on V6 keeps the via arrays under the M7 straps legal.
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_pdn
