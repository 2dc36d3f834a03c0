# Top detailed routing

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design 11_groute
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route in detail
# Stop after 12 search-and-repair passes, since an overflowing global route can keep the router
# busy for many hours. The database is saved with whatever violations are left.
detailed_route -output_drc $reports/route.drc.rpt -output_maze $out/maze.log -verbose 1 \
  -droute_end_iter 12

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
