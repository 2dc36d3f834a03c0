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
# A design that has been through DEF has lost the grid stage's rules, so they are set again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches from the wires.
save_stage final
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

# Extract the routed design
# The platform has one set of extraction rules, so both corners read the same SPEF. The timing is
# done by final_timing_learner.tcl in OpenSTA on the netlist written above: a design that has been
# through DEF is flat, and read_spef in this session found none of the nets whose names hold the
# hierarchy's slashes (learner-r37: 89,740 drivers without parasitics).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/final.spef
puts "flow: wrote $out/final.spef"
