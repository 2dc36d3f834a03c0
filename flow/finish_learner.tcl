# Top fill and final database

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design 11_route

set block [ord::get_db_block]

# Restore the partition's abstract
# The route was made with the global route stage's copy of the abstract, which lacks the M5
# obstruction (groute_learner.tcl). The missing obstructions are added to the master from the
# partition's LEF, and the top's blockages that lie wholly inside them are removed.
set tech [[ord::get_db] getTech]
set views [odb::dbDatabase_create]
odb::read_lef $views $tech_lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  odb::read_lef $views $lef
}

# Compare each block master with its LEF and add the missing obstructions
proc shapes {boxes} {
  lsort [lmap box $boxes {
    if {[$box isVia]} {
      continue
    }
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}
set restored [dict create]
foreach lib [$views getLibs] {
  foreach view [$lib getMasters] {
    set master [[ord::get_db] findMaster [$view getName]]
    if {$master eq "NULL" || ![$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[$master getWidth] != [$view getWidth] || [$master getHeight] != [$view getHeight]} {
      error "flow: $name differs in size from its LEF"
    }
    foreach term [$view getMTerms] {
      set placed [$master findMTerm [$term getName]]
      if {$placed eq "NULL" || [shapes [concat {*}[lmap pin [$placed getMPins] {$pin getGeometry}]]] ne
          [shapes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]]} {
        error "flow: pin [$term getName] of $name differs from its LEF"
      }
    }
    set held [shapes [$master getObstructions]]
    set given [shapes [$view getObstructions]]
    foreach shape $held {
      if {$shape ni $given} {
        error "flow: $name holds an obstruction that its LEF lacks: $shape"
      }
    }
    foreach shape $given {
      if {$shape ni $held} {
        lassign $shape layer x1 y1 x2 y2
        odb::dbBox_create $master [$tech findLayer $layer] $x1 $y1 $x2 $y2
        dict lappend restored $master $shape
        puts "flow: obstruction on $layer restored to $name"
      }
    }
  }
}
odb::dbDatabase_destroy $views

# Remove the top's blockages that the restored obstructions cover
set covering {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $restored $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set height [$master getHeight]
  foreach shape [dict get $restored $master] {
    lassign $shape layer x1 y1 x2 y2
    switch [$inst getOrient] {
      R0 {
        lappend covering [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      MX {
        lappend covering [list $layer [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]]
      }
      default {
        error "flow: partition [$inst getName] in orientation [$inst getOrient]"
      }
    }
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  foreach cover $covering {
    lassign $cover cover_layer x1 y1 x2 y2
    if {$layer eq $cover_layer && [$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
puts "flow: $removed blockages removed under the restored obstructions, [llength [$block getObstructions]] left"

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
