# Top detailed routing

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design 11_groute
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route in detail
# Stop after pass 3, the fourth search-and-repair pass, since the router counts from 0. On
# learner-r15 the first pass alone took 35 minutes on 12 threads and left 123,390 violations, so
# twelve passes would take the rest of a working day.
detailed_route -output_drc $reports/route.drc.rpt -output_maze $out/maze.log -verbose 1 \
  -droute_end_iter 3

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

