# Top placement repair

source $::env(FLOW_DIR)/repair.tcl

# Repair slew and load again after legalization
# The strips are so full that legalization moves cells far from where global placement put them,
# and the nets that it stretches broke the slew limit at 1,789 pins on learner-p16. Only the new
# buffers need a place now, so the same window leaves the other cells where they are.
estimate_parasitics -placement
repair_design
detailed_placement {*}$displacement
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max

# Swap the cells of the paths that still miss setup to SLVT (vt_swap_learner.tcl)
# The repair above sizes and buffers; the worst paths after it run from the partitions into the
# filter pools and keep LVT and RVT cells. The clocks are ideal here, so hold is left to the tree
# stage's repair. SLVT stays within 25% of the cells, so later stages keep room under the 35% limit.
source $::env(FLOW_DIR)/vt_swap_learner.tcl
vt_setup_swaps SS 3 3000 0.25

save_stage 8_repair
