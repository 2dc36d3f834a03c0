# Top fill and final database

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design 11_route

set block [ord::get_db_block]

# Rename the nets that share an instance's name
# write_spef names a net's inner nodes NET:N, and read_spef takes them for pins of the instance of
# that name, so the tree's tap nets lost their parasitics with STA-1652 on learner-r16.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "flow: $renamed nets renamed apart from instances of the same name"

# Fill the rows
filler_placement $fill_cells
check_placement -verbose

# Check that no row keeps a gap
# Rows are cut around the partitions, so the pieces at one height are summed together.
set row_width [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  dict incr row_width $y [expr {[$box xMax] - [$box xMin]}]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {y width} $row_width {
  if {![dict exists $cell_width $y] || [dict get $cell_width $y] != $width} {
    incr gaps
  }
}
if {$gaps} {
  error "flow: $gaps rows are not filled"
}
puts "flow: all [dict size $row_width] row heights filled"

# Tie the fill to the supplies
global_connect
check_supplies

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches from the wires.
save_stage final
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

# Extract and time the routed design
# The platform has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner SS $out/final.spef
read_spef -corner FF $out/final.spef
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
