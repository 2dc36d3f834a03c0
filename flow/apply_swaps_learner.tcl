# Apply the final stage's threshold-voltage swaps to the final database
# skew_eco_learner.tcl lists its clock buffer swaps in final.swaps and vt_eco_learner.tcl its data
# cell swaps in final.vt_swaps, each as "instance master" a line. A threshold-voltage swap keeps
# the cell's outline and pins, so placement, wires and the extracted SPEF stand; the database, DEF
# and netlist are written again with the new masters.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design final
set block [ord::get_db_block]
set db [ord::get_db]

proc apply_swaps {file what} {
  global block db
  set fh [open $file]
  set swaps [split [string trim [read $fh]] "\n"]
  close $fh
  set count 0
  foreach line $swaps {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      # The timer writes the flat names with their brackets and slashes escaped
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "flow: no instance $name for the $what"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "flow: no master $master_name for the $what"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "flow: $master_name differs in outline from [$old getName]"
    }
    if {![$inst swapMaster $master]} {
      error "flow: $name could not take $master_name"
    }
    incr count
  }
  return $count
}
puts "flow: skew ECO swapped [apply_swaps $out/final.swaps {skew ECO}] clock buffers"
puts "flow: Vt ECO swapped [apply_swaps $out/final.vt_swaps {Vt ECO}] data cells"
check_placement -verbose

save_stage final
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
