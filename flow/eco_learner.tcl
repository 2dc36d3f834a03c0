# Top ECO on the extracted route

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_design 12_extract
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the routed parasitics at each corner
read_spef -corner SS $out/12_extract.spef
read_spef -corner FF $out/12_extract.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Note each cell and its master before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Start the incremental route before the first change
global_route -start_incremental

# Size up the drivers of slew misses
# repair_design times extracted nets with wire-load models (EST-0027), and the buffers it adds
# over a partition have no legal place nearer than the next channel. The driver of each pin over
# 290 ps, 30 ps inside the limit for the reroute, takes the next stronger cell of its kind instead,
# for up to three rounds.
set_max_transition 290 [current_design]
set stronger [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> kind size suffix flavor]} {
      dict lappend stronger $kind,$flavor [list $size [$master getName]]
    }
  }
}

# Find the free sites beside each cell
# A resized cell must fit where it stands, because every other cell is locked for legalization. On
# learner-e1, the first ECO of learner-r21, 41 wire buffers sized up in full rows could not be placed
# (DPL-0036), so a driver is only sized up as far as the gaps beside it allow.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
proc segment_of {y x} {
  global segments
  if {[dict exists $segments $y]} {
    foreach segment [dict get $segments $y] {
      if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
        return $segment
      }
    }
  }
  return [list $x $x]
}
set gaps [dict create]
set neighbours [dict create]
set taken [dict create]
dict for {y cells} $row_cells {
  set previous ""
  set previous_segment ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x1 x2 inst
    set segment [segment_of $y $x1]
    if {$previous ne "" && $segment eq $previous_segment} {
      dict set gaps $inst,left [expr {max(0, $x1 - $previous_end)}]
      dict set gaps $previous,right [dict get $gaps $inst,left]
      dict set neighbours $previous,right $inst
      dict set neighbours $inst,left $previous
    } else {
      dict set gaps $inst,left [expr {max(0, $x1 - [lindex $segment 0])}]
      if {$previous ne ""} {
        dict set gaps $previous,right [expr {max(0, [lindex $previous_segment 1] - $previous_end)}]
      }
    }
    set previous $inst
    set previous_end $x2
    set previous_segment $segment
  }
  dict set gaps $previous,right [expr {max(0, [lindex $previous_segment 1] - $previous_end)}]
}
proc take_space {inst width} {
  global gaps neighbours taken
  dict incr taken $inst $width
  set from_right [expr {min($width, [dict get $gaps $inst,right])}]
  set from_left [expr {$width - $from_right}]
  dict set gaps $inst,right [expr {[dict get $gaps $inst,right] - $from_right}]
  dict set gaps $inst,left [expr {[dict get $gaps $inst,left] - $from_left}]
  if {[dict exists $neighbours $inst,right]} {
    dict set gaps [dict get $neighbours $inst,right],left [dict get $gaps $inst,right]
  }
  if {[dict exists $neighbours $inst,left]} {
    dict set gaps [dict get $neighbours $inst,left],right [dict get $gaps $inst,left]
  }
}

set upsized 0
set no_room 0
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators > $reports/eco.slew$round.rpt
  set fh [open $reports/eco.slew$round.rpt]
  set misses [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [read $fh]]
  close $fh
  set drivers {}
  foreach {line name} $misses {
    foreach pin [get_pins -quiet $name] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm ne "NULL" && $iterm ne ""} {
          lappend drivers [$iterm getInst]
        }
      }
    }
  }
  set drivers [lsort -unique $drivers]
  puts "flow: slew round $round, [expr {[llength $misses] / 2}] pins over 290 ps, [llength $drivers] drivers"
  if {![llength $drivers]} {
    break
  }
  foreach inst $drivers {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> kind size suffix flavor]} {
      continue
    }
    set next ""
    foreach candidate [lsort -integer -index 0 [dict get $stronger $kind,$flavor]] {
      if {[lindex $candidate 0] > $size} {
        set next [lindex $candidate 1]
        break
      }
    }
    if {$next eq ""} {
      continue
    }
    set master [[ord::get_db] findMaster $next]
    set growth [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
    if {$growth > [dict get $gaps $inst,left] + [dict get $gaps $inst,right]} {
      incr no_room
      continue
    }
    take_space $inst $growth
    $inst swapMaster $master
    incr upsized
  }
}
puts "flow: $upsized drivers sized up for slew, $no_room times without room beside the driver"

# Repair setup by sizing and Vt only
# A new buffer, pin swap or clone drops the extracted wires of its nets, so only sizing is used.
# The top misses setup by far more than sizing can give, so the repair is bounded to the worst
# tenth of the failing endpoints.
repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal
report_worst_slack -max

# Repair hold with RVT buffers
# Scan enable is left free, as in the tree stage, so the shift paths along the chains get their
# hold buffers too. Only the hold buffers are offered.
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

# Undo the resizes that do not fit between their neighbours
# The setup repair sizes cells without regard to the room beside them, so each cell that grew past
# the gaps on both sides of its place takes its old master back.
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || ![dict exists $gaps $inst,left]} {
    continue
  }
  set old [[ord::get_db] findMaster [dict get $before $name]]
  set growth [expr {[[$inst getMaster] getWidth] - [$old getWidth]}]
  if {[dict exists $taken $inst]} {
    set growth [expr {$growth - [dict get $taken $inst]}]
  }
  if {$growth > [dict get $gaps $inst,left] + [dict get $gaps $inst,right]} {
    $inst swapMaster $old
    incr reverted
  } elseif {$growth > 0} {
    take_space $inst $growth
  }
}
puts "flow: $reverted resized cells without room beside them set back"

# Find the new and resized cells
# A swap between Vt flavours keeps the cell's outline and pins, so it stays in place with its wires.
set changed {}
set locked {}
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  set old [dict get $before $name]
  if {$old ne $master && [regsub {_ASAP7_75t_\w+$} $old ""] ne [regsub {_ASAP7_75t_\w+$} $master ""]} {
    lappend changed $inst
    continue
  }
  if {$old ne $master} {
    incr flavour_swaps
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
puts "flow: [llength $changed] cells new or resized, $flavour_swaps Vt swaps left in place"

# Legalize only the new and resized cells
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a changed cell and of its neighbours
# The partition's ECO stopped with DRT-1231 on a pin beside a new buffer, on a net that was not
# touched, so the nets of every cell in the same or an adjacent row and within 1 um of a changed
# cell are routed again as well. Cells are binned by row and by 10 um of x to find them.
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

# Drop the wires of the nets that stopped an earlier attempt
# The router can stop with DRT-1231, a pin without an access point inside its window, on a net
# that kept its wires (learner-e3 to learner-e5, u_engine/op_bank[1]/SE and a result slot's
# bd[3]/D, neither beside a changed cell). After that error the router's memory doubled to 44 GB
# on 8 threads before it returned, so make collects those pins from the log into 13_eco.retry
# and runs the stage again.
proc pin_net {pin} {
  set split [string last / $pin]
  set name [string range $pin 0 [expr {$split - 1}]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ ""} $name]]
  }
  if {$inst eq "NULL"} {
    error "flow: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "flow: pin $pin has no net"
  }
  return [$iterm getNet]
}
set retry_file $out/13_eco.retry
set retry_pins {}
if {[file exists $retry_file]} {
  set fh [open $retry_file]
  set retry_pins [split [string trim [read $fh]] "\n"]
  close $fh
}
set dropped 0
foreach pin $retry_pins {
  set net [pin_net $pin]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "flow: [llength $retry_pins] pins from earlier attempts, $dropped more nets' wires dropped"

# Route the touched nets
# The router's repair passes also work on the violations that the route left, so they are kept
# to the route stage's four.
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
detailed_route -output_drc $reports/eco.drc.rpt -output_maze $out/eco_maze.log -verbose 1 -droute_end_iter 3

# Count routing violations
set violations 0
if {[file exists $reports/eco.drc.rpt]} {
  set fh [open $reports/eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
}
puts "flow: $violations routing violations after the ECO route"

# Stop on any signal net left without wires
# The detailed router counts only design-rule violations, so a net without guides passes it.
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
puts $metrics "upsized_drivers $upsized"
puts $metrics "changed_cells [llength $changed]"
puts $metrics "rerouted_nets [dict size $touched]"
puts $metrics "drc $violations"
puts $metrics "retried_pins [llength $retry_pins]"
close $metrics

global_connect
check_supplies
save_stage 13_eco
