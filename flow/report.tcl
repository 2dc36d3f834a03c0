# Placement reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set stage $report_stage
set prefix $reports/$stage

# Report slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# Report the worst paths
# Setup is read at SS and hold at FF.
report_checks -scenes SS -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $prefix.setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $prefix.hold.rpt
report_checks -scenes SS -path_delay max -group_path_count 200 -format end > $prefix.setup_endpoints.rpt

set setup_ws [sta::worst_slack_scene [sta::find_scene SS] max]
set hold_ws [sta::worst_slack_scene [sta::find_scene FF] min]
set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]
set hold_ss [sta::worst_slack_scene [sta::find_scene SS] min]

# Count cells by kind and threshold voltage
set counts [dict create cells 0 area 0.0 flops 0 scan 0 buffers 0 physical 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* $name]} {
    dict incr counts scan
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffers
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}

# Measure utilization (cells, taps and macros over the core)
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $used / $core_area}]
set die [$block getDieArea]

# Write the figures for the run table
set metrics [open $prefix.metrics w]
puts $metrics [format "setup_wns_ps %.1f" [sta::time_sta_ui $setup_ws]]
puts $metrics [format "setup_tns_ps %.1f" [sta::time_sta_ui $setup_tns]]
puts $metrics [format "hold_wns_ff_ps %.1f" [sta::time_sta_ui $hold_ws]]
puts $metrics [format "hold_wns_ss_ps %.1f" [sta::time_sta_ui $hold_ss]]
puts $metrics [format "cells %d" [dict get $counts cells]]
puts $metrics [format "cell_area_um2 %.1f" [dict get $counts area]]
puts $metrics [format "flops %d" [dict get $counts flops]]
puts $metrics [format "scan_flops %d" [dict get $counts scan]]
puts $metrics [format "buffers %d" [dict get $counts buffers]]
puts $metrics [format "taps %d" [dict get $counts physical]]
puts $metrics [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
puts $metrics [format "lvt_pct %.1f" [expr {100.0 * [dict get $counts LVT] / max(1, [dict get $counts cells])}]]
puts $metrics [format "rvt_pct %.1f" [expr {100.0 * [dict get $counts RVT] / max(1, [dict get $counts cells])}]]
puts $metrics [format "utilization_pct %.2f" $utilization]
puts $metrics [format "core_um %.3f %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $metrics [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $metrics

puts "report: $stage"
foreach line [split [string trim [exec cat $prefix.metrics]] "\n"] {
  puts "report: $line"
}
