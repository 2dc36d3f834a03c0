# Global and detailed routing

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design 10_cts
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Reserve a quarter of every layer for the detailed router
# Half of M2 held back left 300 overflows after 50 iterations, a quarter none.
set_global_routing_layer_adjustment M2-M5 0.25

# Route globally
# global_route stops with an error while any overflow is left.
global_route -congestion_iterations 50 -congestion_report_file $reports/route.congestion.rpt -verbose
puts "flow: global route done with no overflow"

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalize the cells that a repair added or resized, and route their nets again
# Every other cell is locked, as in the ECO stage. On the first clean build the last legalization
# moved channel_buffer_105 by 1 um, the incremental route took its 82 um input net 50 um further
# through the port band, and setup fell from -18.4 to -49.3 ps on the path into rsp_data[94].
proc note_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc legalize_changed {masters} {
  global reports
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route.congestion_repair.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -global_routing
}

# Repair slew, setup and hold on the global routes
# The nets into the channel buffers detour through the port band, which the placement estimate does
# not see. On global-route parasitics repair_design finds them.
set masters [note_masters]
repair_design
report_check_types -max_slew -max_capacitance -max_fanout
repair_timing -setup -setup_margin $setup_margin(route) -repair_tns 100
set other_buffers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(BUF|HB)} $name] && $name ni $hold_buffers} {
      lappend other_buffers $name
    }
  }
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin(route)
unset_dont_use $other_buffers
set_dont_use $::dont_use
legalize_changed $masters
puts [format "flow: setup %.1f ps after the first repair and its reroute" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]]

# Repair setup again on the new routes, for up to two more rounds
# Each reroute moves the worst paths between the SRAM channels by 5 to 30 ps, in either direction,
# so the repair is judged only after its own cells are legal and routed.
for {set round 2} {$round <= 3} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] >= $setup_margin(route)} {
    break
  }
  set masters [note_masters]
  repair_timing -setup -setup_margin $setup_margin(route) -repair_tns 100
  legalize_changed $masters
  puts [format "flow: setup %.1f ps after repair round %d and its reroute" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] $round]
}
check_placement -verbose

# Judge the global route before detailed routing
# A setup miss of up to 20 ps still goes on, because the first ECO pass sizes the response branches
# and the logic again on the extracted wires (bank-r10: -27.2 to +7.1 ps). Hold is judged between
# registers only. The request inputs sit between their setup
# budget and hold at FF, which no repair here can settle, so their misses are reported and left.
set setup_ws [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]
set hold_ws [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
set hold_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]
set internal_hold [get_property [lindex [find_timing_paths -path_delay min -from [all_registers] -group_path_count 1] 0] slack]
set input_hold [get_property [lindex [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1] 0] slack]
set metrics [open $reports/groute.metrics w]
puts $metrics [format "setup_wns_ps %.1f" $setup_ws]
puts $metrics [format "setup_tns_ps %.1f" $setup_tns]
puts $metrics [format "hold_wns_ff_ps %.1f" $hold_ws]
puts $metrics [format "hold_wns_ss_ps %.1f" $hold_ss]
puts $metrics [format "hold_registers_ps %.1f" $internal_hold]
puts $metrics [format "hold_inputs_ps %.1f" $input_hold]
puts $metrics "overflow 0"
close $metrics
puts [format "report: global route setup WNS %.1f ps, TNS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" \
  $setup_ws $setup_tns $hold_ws $hold_ss]
puts [format "report: global route hold %.1f ps between registers, %.1f ps from inputs" $internal_hold $input_hold]
if {$setup_ws < -20 || $internal_hold < 0} {
  error "flow: timing at global route is too far from closure for detailed routing"
}

# Check antennas on the global routes
if {[check_antennas -report_file $reports/groute.antenna.rpt]} {
  error "flow: antenna violations at global route, and the kit has no diode cell for repair"
}

# Route in detail on the layers set above
detailed_route -output_drc $reports/route.drc.rpt -output_maze $out/maze.log -verbose 1

# Count routing violations and antennas on the final wires
# A database with violations is still saved, so the run can be read and judged.
set violations 0
if {[file exists $reports/route.drc.rpt]} {
  set fh [open $reports/route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
}
set antennas [check_antennas -report_file $reports/route.antenna.rpt]
puts "flow: $violations routing violations, $antennas antenna violations after detailed route"
set metrics [open $reports/route.metrics w]
puts $metrics "drc $violations"
puts $metrics "antennas $antennas"
close $metrics

save_stage 11_route

# Extract the routed wires for the ECO stage
# The database is written first, because extraction drops the router's patches from the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/11_route.spef
