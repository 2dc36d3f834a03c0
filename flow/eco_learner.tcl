# Hold ECO on the routed top

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design 11_route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the routed parasitics at each corner
read_spef -corner SS $out/11_route.spef
read_spef -corner FF $out/11_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Note each cell and its master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Start the incremental route before the first change
global_route -start_incremental

# Repair hold with RVT buffers
# The global route stage repairs nothing, so this round takes what the routes did to hold after the
# tree. Scan enable is left free, as in the tree stage, so the shift paths keep their buffers. Setup
# is missed by far more than any hold buffer costs, so the repair is told to keep it where it is.
unset_case_analysis [get_ports scan_en]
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
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# Find the new cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
puts "flow: [llength $changed] cells new or resized"

# Legalize only the new cells
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a new cell and of its neighbours
# The partition's ECO stopped with DRT-1231 on a pin beside a new buffer, on a net that was not
# touched, so the nets of every cell in the same or an adjacent row and within 1 um of a new cell
# are routed again as well. Cells are binned by row and by 10 um of x to find them.
set touched [dict create]
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched $net 1
    }
  }
}
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend bins [$box yMin],[expr {[$box xMin] / $bin}] $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $changed {
  touch_nets $inst
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    for {set column [expr {([$box xMin] - $dbu) / $bin - 1}]} {$column <= ([$box xMax] + $dbu) / $bin} {incr column} {
      if {![dict exists $bins $y,$column]} {
        continue
      }
      foreach other [dict get $bins $y,$column] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $dbu && [$other_box xMin] <= [$box xMax] + $dbu} {
          touch_nets $other
        }
      }
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
detailed_route -output_drc $reports/eco.drc.rpt -verbose 1 -droute_end_iter 12

# Count routing violations
set violations 0
if {[file exists $reports/eco.drc.rpt]} {
  set fh [open $reports/eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
}
puts "flow: $violations routing violations after the ECO route"

# Stop on any signal net left without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "flow: [llength $unrouted] signal nets without wires after the ECO route: [lrange $unrouted 0 9]"
}
puts "flow: every signal net routed"
set metrics [open $reports/eco.metrics w]
puts $metrics "changed_cells [llength $changed]"
puts $metrics "rerouted_nets [dict size $touched]"
puts $metrics "drc $violations"
close $metrics

global_connect
check_supplies
save_stage 12_eco
