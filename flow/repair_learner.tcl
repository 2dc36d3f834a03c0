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

save_stage 8_repair
