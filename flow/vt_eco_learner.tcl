# Setup ECO of the routed top by threshold-voltage swaps, in OpenSTA
# The final stage's route can take no new cells (the router of an ECO outgrows this machine), but a
# cell swapped to another Vt keeps its outline and pins, so placement, wires and the extraction
# stand. This session reads the final netlist and SPEF at SS and FF, then the constraints, applies
# the skew ECO's clock buffer swaps (final.swaps), swaps the data cells of the paths that miss setup
# at SS to SLVT (vt_swap_learner.tcl), and puts back every swapped cell on a path that then misses
# hold at FF or SS. The swaps are written to final.vt_swaps, one "instance master" a line, for
# apply_swaps_learner.tcl.

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/reference_learner.tcl
source $::env(FLOW_DIR)/vt_swap_learner.tcl
set out $::env(OUT_DIR)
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
read_spef -corner SS $out/final.spef
read_spef -corner FF $out/final.spef

# The skew ECO's swaps first, since they move clock arrivals
set fh [open $out/final.swaps]
set count 0
foreach line [split [string trim [read $fh]] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  incr count
}
close $fh
puts "flow: $count clock buffer swaps of the skew ECO applied"
set ::clock_tree_built 1
read_constraints "final, skew ECO applied"

set swaps [vt_setup_swaps SS $::env(ROUNDS) $::env(PATHS) $::env(SHARE) {FF SS}]
set swaps [vt_undo_for_hold $swaps SS {FF SS} 0]
set fh [open $out/final.vt_swaps w]
dict for {name master} $swaps {
  puts $fh "$name [vt_faster $master]"
}
close $fh
lassign [vt_counts] total slvt
puts [format "report: Vt ECO swapped %d cells to SLVT; SLVT %d of %d cells (%.1f%%)" [dict size $swaps] $slvt $total \
  [expr {100.0 * $slvt / $total}]]
