# Top timing at one corner and in one mode, in OpenSTA, read as sign-off reads it
# Sign-off times each mode and corner in a session of its own, with the parasitics read before the
# constraints (see reference_learner.tcl). This session does the same on a stage's netlist and SPEF:
# CORNER (SS, TT or FF), MODE (func or shift, whose constraints are SDC), STAGE names the reports.
# SDC_FIRST=1 reads the constraints before the SPEF instead, as the final timing of learner-r51 did,
# to show what that order reads; no stage of the flow uses it.

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/reference_learner.tcl
set out $::env(OUT_DIR)
set reports $out/reports
set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)
set sdc_first [expr {[info exists ::env(SDC_FIRST)] && $::env(SDC_FIRST) eq "1"}]
set tag $stage.timing_${mode}_$corner[expr {$sdc_first ? "_sdc_first" : ""}]
sta::set_thread_count $::env(THREADS)
suppress_msg 1111
suppress_msg 1212
suppress_msg 1140

define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
if {$sdc_first} {
  read_constraints "$stage $mode $corner, constraints read before the SPEF"
  read_spef -corner $corner $::env(SPEF)
  report_port_reference "$stage $mode $corner, the same reference on the SPEF"
} else {
  read_spef -corner $corner $::env(SPEF)
  read_constraints "$stage $mode $corner"
}

# Count the endpoints that miss, by the slack of each endpoint's worst path
# A path's slack property is already in the session's unit (ps).
proc missing {side} {
  set count 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $count $total]
}
set scene [sta::find_scene $corner]
set setup_ws [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold_ws [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
lassign [missing max] setup_count setup_tns
lassign [missing min] hold_count hold_tns

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $reports/$tag.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $reports/$tag.hold.rpt

set metrics [open $reports/$tag.metrics w]
puts $metrics [format "setup_wns_ps %.1f" $setup_ws]
puts $metrics [format "setup_tns_ps %.1f" $setup_tns]
puts $metrics "setup_failing $setup_count"
puts $metrics [format "hold_wns_ps %.1f" $hold_ws]
puts $metrics [format "hold_tns_ps %.1f" $hold_tns]
puts $metrics "hold_failing $hold_count"
dict for {clock corners} $::port_reference_offsets {
  puts $metrics [format "reference_%s_ps %.1f" $clock [dict get $corners $corner]]
}
close $metrics
puts [format "report: %s %s %s: setup %.1f ps (%d endpoints, %.1f ns), hold %.1f ps (%d endpoints, %.1f ns)" \
  $stage $mode $corner $setup_ws $setup_count [expr {$setup_tns / 1000.0}] $hold_ws $hold_count [expr {$hold_tns / 1000.0}]]
