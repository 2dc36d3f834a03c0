# Timing ECO on the routed partition

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design 11_route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Read the routed parasitics at each corner
# The route stage extracted them from its own database. Read once without -corner, the fast corner
# kept the slow corner's wires and hold came out 6 ps off.
read_spef -corner SS $out/11_route.spef
read_spef -corner FF $out/11_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Note each cell and its master before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance and fanout on the extracted wires
global_route -start_incremental
repair_design
report_check_types -max_slew -max_capacitance -max_fanout

# Repair setup, then hold with RVT buffers
# Setup is repaired to 5 ps above the route margin, for the rerouted nets that the repair times
# without wires. Buffer removal is skipped, because it crashes on nets that carry extracted
# parasitics instead of an estimate.
repair_timing -setup -setup_margin [expr {$setup_margin(route) + 5}] -repair_tns 100 -skip_buffer_removal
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
report_worst_slack -max
report_worst_slack -min

# Find the new and resized cells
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

# Legalize only the new and resized cells
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a changed cell
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}

# Drop the wires of the neighbours too
# On the first ECO run the router stopped with DRT-1231 on the scan enable pin of a flop beside a
# new buffer, on a net that was not touched. The nets of every cell in the same or an adjacent row
# and within 1 um of a changed cell are routed again as well.
set dbu [$block getDbUnitsPerMicron]
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach other [dict get $rows $y] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $dbu || [$other_box xMin] > [$box xMax] + $dbu} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
          lappend touched $net
          incr neighbours
        }
      }
    }
  }
}
puts "flow: $neighbours nets of neighbouring cells added"

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [llength $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
detailed_route -output_drc $reports/eco.drc.rpt -output_maze $out/eco_maze.log -verbose 1

# Count routing violations
set violations 0
if {[file exists $reports/eco.drc.rpt]} {
  set fh [open $reports/eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
}
puts "flow: $violations routing violations after the ECO route"
set metrics [open $reports/eco.metrics w]
puts $metrics "changed_cells [llength $changed]"
puts $metrics "rerouted_nets [llength $touched]"
puts $metrics "drc $violations"
close $metrics

global_connect
check_supplies
save_stage 12_eco
