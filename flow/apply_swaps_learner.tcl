# Apply the skew ECO's clock buffer swaps to the final database
# skew_eco_learner.tcl lists each swap as "instance master" in final.swaps. A threshold-voltage
# swap keeps the cell's outline and pins, so placement, wires and the extracted SPEF stand; the
# database, DEF and netlist are written again with the new masters.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design final
set block [ord::get_db_block]
set db [ord::get_db]

set fh [open $out/final.swaps]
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
    error "flow: no instance $name for the skew ECO"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "flow: no master $master_name for the skew ECO"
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
puts "flow: skew ECO swapped $count clock buffers"
check_placement -verbose

save_stage final
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
