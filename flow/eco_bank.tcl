# Timing ECO on the routed partition

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# Pick the pass
# The first pass works on the route, the second on the first pass's own wires, which it extracts.
set pass $::env(ECO_PASS)
set source [dict get {1 11_route 2 12_eco} $pass]
set target [dict get {1 12_eco 2 13_eco} $pass]
load_design $source
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Read the routed parasitics at each corner
# The stage before extracted them from its own database. Read once without -corner, the fast
# corner kept the slow corner's wires and hold came out 6 ps off.
read_spef -corner SS $out/$source.spef
read_spef -corner FF $out/$source.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Note each cell and its master before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Size the response and port branches on the extracted wires
# The tree stage sizes them on placement parasitics, whose fitted clock RC makes the long trunk
# wires slower than extraction does, so on bank-r9 the response registers came out at the mean
# instead of 10% after it. The first pass sizes them again from the route's own extraction, before
# any repair. Each response branch takes the buffer that gives its registers, which end the SRAM
# read paths, the most setup slack at SS, counted up to 20 ps so that a branch with room keeps its
# place near the mean. Each port branch takes the buffer that clocks its request
# registers earliest, for hold at FF. Every register of a branch must stay 4 ps inside the port
# skew limit of the mean at SS and FF, which leaves room for the reroute of the resized buffers.
# The mean moves with every choice, so the choices are made twice.
proc port_offsets {port_registers} {
  lassign [::clock_arrival::measure core_clk] name latencies means
  set offsets [dict create]
  dict for {pin corners} $latencies {
    set register [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $port_registers $register]} {
      foreach corner {SS FF} {
        dict set offsets $register $corner [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
      }
    }
  }
  return $offsets
}

proc branch_figures {registers offsets} {
  set setup 1e9
  set earliest 1e9
  set latest -1e9
  foreach register $registers {
    set setup [expr {min($setup, [get_property [sta::find_pin $register/D] slack_max])}]
    if {![dict exists $offsets $register]} {
      continue
    }
    foreach corner {SS FF} {
      set offset [dict get $offsets $register $corner]
      set earliest [expr {min($earliest, $offset)}]
      set latest [expr {max($latest, $offset)}]
    }
  }
  return [list $setup $earliest $latest]
}

if {$pass == 1} {
  # Find the port registers
  # As in sign-off, these are the registers behind the inputs and ahead of the outputs. Scan enable
  # reaches every scan flop but is held by case analysis.
  set port_registers [dict create]
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] eq "scan_en"} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
      }
    }
  }
  puts "flow: [dict size $port_registers] port registers"

  # Collect the registers of each response and port branch
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_branch_* [$inst getName]]} {
      continue
    }
    set registers {}
    foreach leaf_input [[[$inst findITerm Y] getNet] getITerms] {
      if {![$leaf_input isInputSignal]} {
        continue
      }
      foreach sink [[[[$leaf_input getInst] getFirstOutput] getNet] getITerms] {
        if {[$sink isInputSignal] && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
          lappend registers [[$sink getInst] getName]
        }
      }
    }
    if {[string match request_* [lindex $registers 0]]} {
      dict set branches $inst [list port $registers [[$inst getMaster] getName]]
    } elseif {[string match rsp_* [lindex $registers 0]]} {
      dict set branches $inst [list response $registers [[$inst getMaster] getName]]
    }
  }

  # Try each clock buffer size in each flavour
  # A later candidate must be better by 1 ps, so a branch stays LVT unless another flavour gains.
  set skew_limit [expr {0.05 * 941}]
  set skew_margin 4
  set candidates {}
  foreach flavor {L R SL} {
    foreach size $clock_buffers {
      lappend candidates [regsub {_L$} $size _$flavor]
    }
  }
  foreach round {1 2} {
    foreach wanted {response port} {
      dict for {branch entry} $branches {
        lassign $entry kind registers
        if {$kind ne $wanted} {
          continue
        }
        set best ""
        set best_score 0
        set fallback ""
        set fallback_offset 1e9
        foreach candidate $candidates {
          $branch swapMaster [[ord::get_db] findMaster $candidate]
          lassign [branch_figures $registers [port_offsets $port_registers]] setup earliest latest
          set worst [expr {max(abs($earliest), abs($latest))}]
          set score [expr {$kind eq "response" ? min($setup, 20) : -$latest}]
          if {$worst <= $skew_limit - $skew_margin && ($best eq "" || $score > $best_score + 1)} {
            set best $candidate
            set best_score $score
          }
          if {$worst < $fallback_offset} {
            set fallback $candidate
            set fallback_offset $worst
          }
        }
        if {$best eq ""} {
          puts [format "flow: no buffer keeps %s inside the port skew limit, %.1f ps at best" [$branch getName] $fallback_offset]
          set best $fallback
        }
        $branch swapMaster [[ord::get_db] findMaster $best]
      }
    }
  }

  # Report each decision
  set offsets [port_offsets $port_registers]
  dict for {branch entry} $branches {
    lassign $entry kind registers old
    lassign [branch_figures $registers $offsets] setup earliest latest
    puts [format "flow: %s (%s, %d registers) %s to %s, setup %.1f ps at SS, %+.1f to %+.1f ps from the mean" \
      [$branch getName] $kind [llength $registers] $old [[$branch getMaster] getName] $setup $earliest $latest]
  }
  lassign [::clock_arrival::measure core_clk] clock_name latencies means
  foreach corner {SS FF} {
    set earliest 1e9
    set latest -1e9
    dict for {register corners} $offsets {
      set earliest [expr {min($earliest, [dict get $corners $corner])}]
      set latest [expr {max($latest, [dict get $corners $corner])}]
    }
    puts [format "flow: port registers at %s from %+.1f to %+.1f ps of the mean %.1f ps, limit %.2f ps" $corner \
      $earliest $latest [sta::time_sta_ui [dict get $means $corner]] $skew_limit]
  }
  report_worst_slack -max
  report_worst_slack -min
}

# Time the inputs against sign-off's reference registers
# With both corners loaded, the SDC takes one reference register for both, while sign-off loads one
# corner at a time and takes the register nearest that corner's mean. At FF the shared one sat 6.7 ps
# late on bank-r5 and 4.1 ps early on bank-r7. The registers behind the inputs get the difference at
# each corner added to the SDC's 30 ps setup and 8 ps hold uncertainty, so the repair times the
# inputs as sign-off does.
lassign [::clock_arrival::measure core_clk] clock_name latencies means
set reference [lindex [array get ::clock_arrival::chosen] 1]
foreach corner {SS FF} {
  set nearest {}
  dict for {pin corners} $latencies {
    lappend nearest [list [expr {abs([dict get $corners $corner] - [dict get $means $corner])}] [dict get $corners $corner]]
  }
  set nearest [lindex [lsort -real -index 0 $nearest] 0 1]
  set offset($corner) [sta::time_sta_ui [expr {[dict get $latencies $reference $corner] - $nearest}]]
}
set input_clock_pins {}
foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 5000 -endpoint_path_count 1] {
  set flop [[get_property $path endpoint] instance]
  set pin [get_pins -quiet [get_full_name $flop]/CLK]
  if {[llength $pin]} {
    lappend input_clock_pins $pin
  }
}
set_clock_uncertainty -setup [expr {30 - $offset(SS)}] $input_clock_pins
set_clock_uncertainty -hold [expr {8 + $offset(FF)}] $input_clock_pins
puts [format "flow: shared reference %.1f ps from sign-off's at SS and %.1f ps at FF, on %d input registers" \
  $offset(SS) $offset(FF) [llength $input_clock_pins]]
report_worst_slack -min

# Repair slew, capacitance and fanout on the extracted wires
global_route -start_incremental
repair_design
report_check_types -max_slew -max_capacitance -max_fanout

# Repair setup by sizing and Vt only, then hold with RVT buffers
# Setup is repaired to 5 ps above the route margin. A pin swap, a new buffer or a clone drops the
# extracted wires of its nets, which are then timed as if they had none: on bank-r7 two pin swaps
# read as 11 ps of gain that the reroute took back. Buffer removal crashes on extracted nets.
repair_timing -setup -setup_margin [expr {$setup_margin(route) + 5}] -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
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

# Mend the hold misses that the repair leaves
# repair_timing -hold leaves some input endpoints below its margin (RSZ-0064), bank_rst_n among
# them, though their setup has room for a buffer. Each endpoint under 3 ps gets one BUFx2 beside its
# register, in the slowest flavour that keeps setup 5 ps above the route margin, or none if no
# flavour does. The threshold is not zero, because the reroute of the neighbours moves hold as
# well. On bank-r8 six request registers within 1 ps of zero before the reroute ended at -0.9 ps.
set mend_threshold 3
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max $mend_threshold -group_path_count 50 -endpoint_path_count 1] {
  lappend misses [get_full_name [get_property $path endpoint]]
}
set dbu [$block getDbUnitsPerMicron]
set mended 0
foreach name $misses {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set kept ""
  foreach master {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set setup [get_property [get_pins $name] slack_max]
    set hold [get_property [get_pins $name] slack_min]
    if {$setup >= $setup_margin(route) + 5} {
      set kept $master
      break
    }
  }
  if {$kept eq ""} {
    # Name the buffer exactly, since remove_buffers with no match strips every buffer
    set cells [get_cells -quiet [$buffer getName]]
    if {[llength $cells] != 1} {
      error "flow: cannot find the trial buffer [$buffer getName]"
    }
    remove_buffers $cells
    puts [format "flow: %s left at hold %.1f ps, no buffer keeps setup" $name $hold]
  } else {
    puts [format "flow: %s mended by %s %s, hold %.1f ps, setup %.1f ps" $name $kept [$buffer getName] $hold $setup]
    incr mended
  }
}
puts "flow: $mended of [llength $misses] hold misses mended"
report_worst_slack -max
report_worst_slack -min

# Size up the drivers of slew misses
# repair_design times the extracted nets with wire-load models (EST-0027) and misses the slew on
# long routed nets. The driver of each pin over 290 ps, 30 ps inside the kit's limit for the
# reroute, takes the next stronger cell of its kind, for up to three rounds.
set_max_transition 290 [current_design]
set stronger [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> kind size suffix flavor]} {
      dict lappend stronger $kind,$flavor [list $size [$master getName]]
    }
  }
}
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators > $reports/eco$pass.slew.rpt
  set fh [open $reports/eco$pass.slew.rpt]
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
    if {$next ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr upsized
      puts "flow: [$inst getName] $name to $next"
    }
  }
}
puts "flow: $upsized drivers sized up for slew"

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
global_route -end_incremental -congestion_report_file $reports/eco$pass.congestion.rpt
detailed_route -output_drc $reports/eco$pass.drc.rpt -output_maze $out/eco${pass}_maze.log -verbose 1

# Count routing violations
set violations 0
if {[file exists $reports/eco$pass.drc.rpt]} {
  set fh [open $reports/eco$pass.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $fh]]
  close $fh
}
puts "flow: $violations routing violations after the ECO route"
set metrics [open $reports/eco$pass.metrics w]
puts $metrics "changed_cells [llength $changed]"
puts $metrics "rerouted_nets [llength $touched]"
puts $metrics "drc $violations"
close $metrics

global_connect
check_supplies
save_stage $target

# Extract the new wires for the next pass
# The database is written first, because extraction drops the router's patches from the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/$target.spef
