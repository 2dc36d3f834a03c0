# Top global placement

source $::env(FLOW_DIR)/common.tcl
load_design 5_pdn
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Fill each region with its units
# The scan swap has rebuilt the flops, so the units join their regions only now. Regions come in
# the floorplan's order and a cell joins only the first that matches it.
foreach region [$block getRegions] {
  set members [[odb::dbStringProperty_find $region members] getValue]
  set group [odb::dbGroup_create $region [$region getName]]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $members {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "place: region [$region getName] has no cells"
  }
  puts "place: $count cells in region [$region getName]"
}

# Place for timing and routability
# The resizer's buffers stay virtual here: kept, they would join no region and be placed outside
# the regions of the nets they drive.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# Release the units from their regions
# Repair and legalization add buffers that belong to no region, and a region would keep them out.
# The units stay where global placement put them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}

# Give every constant input a tie cell of its own
# A unit's constant inputs otherwise hang on the single tie cell of the top, whose net crosses
# the die and is never repaired, since it carries no timing.
foreach {cell pin} [concat $tie_low $tie_high] {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$cell/$pin] 0]
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global
