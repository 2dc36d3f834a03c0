# Top timing on the extracted route, in OpenSTA
# The final stage writes the netlist and the SPEF; this reads them with both corners' Liberty views,
# so the nets are found by their flat names (see finish_learner.tcl).

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/reference_learner.tcl
set out $::env(OUT_DIR)
set reports $out/reports
sta::set_thread_count $::env(THREADS)
suppress_msg 1111
suppress_msg 1212
suppress_msg 1140

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $out/final.v
link_design $::env(DESIGN)

# Propagate the clocks, since the SDC's port references read the built tree only with this set
# The SPEF goes first, so that the port budgets' reference is picked on the extracted wires
# (reference_learner.tcl). With SS and FF loaded together it is the register nearest the mean at
# both; the sessions of corner_timing_learner.tcl time each corner alone, as sign-off does.
read_spef -corner SS $out/final.spef
read_spef -corner FF $out/final.spef
set ::clock_tree_built 1
read_constraints "final"
report_parasitic_annotation

set setup_ws [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]
set hold_ws [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
set hold_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]
report_checks -scenes SS -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $reports/final.setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $reports/final.hold.rpt
report_clock_skew -include_internal_latency > $reports/final.skew.rpt
report_clock_latency -include_internal_latency > $reports/final.latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt

# Write the figures for the run table
set metrics [open $reports/final.metrics w]
puts $metrics [format "setup_wns_ps %.1f" $setup_ws]
puts $metrics [format "setup_tns_ps %.1f" $setup_tns]
puts $metrics [format "hold_wns_ff_ps %.1f" $hold_ws]
puts $metrics [format "hold_wns_ss_ps %.1f" $hold_ss]
close $metrics
puts [format "report: extracted setup WNS %.1f ps, TNS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" \
  $setup_ws $setup_tns $hold_ws $hold_ss]
