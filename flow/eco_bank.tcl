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

# Time the ports against sign-off's reference registers
# With both corners loaded, the SDC takes one reference register for both, while sign-off loads one
# corner at a time and takes the register nearest that corner's mean. At FF the shared one sat 6.7 ps
# late on bank-r5 and 4.1 ps early on bank-r7. The registers behind the inputs get the difference at
# each corner added to the SDC's 30 ps setup and 8 ps hold uncertainty, and the outputs get the
# difference at SS added to their output delay, so the repair times the ports as sign-off does. On
# bank-r11 the outputs were left out, the shared register sat 22.8 ps late at SS, and rsp_data[42]
# read +15.6 ps here but -4.7 ps in sign-off.
proc reference_offsets {} {
  lassign [::clock_arrival::measure core_clk] clock_name latencies means
  set reference [lindex [array get ::clock_arrival::chosen] 1]
  set offsets [dict create]
  foreach corner {SS FF} {
    set nearest {}
    dict for {pin corners} $latencies {
      lappend nearest [list [expr {abs([dict get $corners $corner] - [dict get $means $corner])}] [dict get $corners $corner]]
    }
    set nearest [lindex [lsort -real -index 0 $nearest] 0 1]
    dict set offsets $corner [sta::time_sta_ui [expr {[dict get $latencies $reference $corner] - $nearest}]]
  }
  return $offsets
}

proc time_outputs {offset} {
  set reference [lindex [array get ::clock_arrival::chosen] 1]
  set period [get_property [get_clocks core_clk] period]
  set_output_delay -clock core_clk -reference_pin $reference -max [expr {0.70 * $period + $offset}] \
    [get_ports {rsp_* scan_out}]
}

proc time_as_signoff {} {
  set offsets [reference_offsets]
  set input_clock_pins {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 5000 -endpoint_path_count 1] {
    set flop [[get_property $path endpoint] instance]
    set pin [get_pins -quiet [get_full_name $flop]/CLK]
    if {[llength $pin]} {
      lappend input_clock_pins $pin
    }
  }
  set_clock_uncertainty -setup [expr {30 - [dict get $offsets SS]}] $input_clock_pins
  set_clock_uncertainty -hold [expr {8 + [dict get $offsets FF]}] $input_clock_pins
  time_outputs [dict get $offsets SS]
  puts [format "flow: shared reference %.1f ps from sign-off's at SS and %.1f ps at FF, on %d input registers" \
    [dict get $offsets SS] [dict get $offsets FF] [llength $input_clock_pins]]
}

# Size the response and port branches on the extracted wires
# The tree stage sizes them on placement parasitics, whose fitted clock RC makes the long trunk
# wires slower than extraction does, so on bank-r9 the response registers came out at the mean
# instead of 10% after it. The first pass sizes them again from the route's own extraction, before
# any repair. Each response branch takes the buffer that gives its registers, which end the SRAM
# read paths and start the rsp_ outputs, the most setup slack at SS on both sides, counted up to
# 20 ps so that a branch with room keeps its place near the mean. Each port branch takes the buffer that clocks its request
# registers earliest, for hold at FF. Every register of a branch must stay 4 ps inside the port
# skew limit of the mean at SS and FF, which leaves room for the reroute of the resized buffers.
# The mean moves with every choice, so the choices are made twice, and the outputs are timed against
# sign-off's reference again for each candidate.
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
    set output [sta::find_pin $register/QN]
    if {$output ne "NULL"} {
      set setup [expr {min($setup, [get_property $output slack_max])}]
    }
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

set rehung_nets {}
# Start the incremental route before the first change
# The first pass inserts output buffers before its repairs. Started after them, the incremental
# route gave two of the seven new nets no guides, and they stayed without wires (bank-r12).
global_route -start_incremental

if {$pass == 1} {
  time_as_signoff

  # Hang far registers on the nearest leaf of the same feed
  # The tree stage moves each register to the nearest leaf of its own kind, however far. On bank-r11
  # compare_valid sat 60.6 um from its leaf and reached 62.9 ps of clock slew at TT against 60 ps,
  # while the next farthest registers (35.3 um) passed. A register more than 40 um from its leaf
  # moves to the nearest leaf whose branch hangs on the same net (the root or a trunk), so that it
  # stays early or late with its kind, and both leaf nets are routed again with the pass.
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set feeds [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set feed [[$inst findITerm A] getNet]
    if {$feed eq "NULL" || [$feed getFirstOutput] eq "NULL"} {
      continue
    }
    set branch [[$feed getFirstOutput] getInst]
    if {[string match clkbuf_branch_* [$branch getName]]} {
      lappend leaves $inst
      dict set feeds $inst [[$branch findITerm A] getNet]
    }
  }
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set far {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isInputSignal] && abs($x - $leaf_x) + abs($y - $leaf_y) > 40 * $dbu} {
        lappend far $iterm
      }
    }
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set nearest_distance 1e18
      foreach other $leaves {
        if {[dict get $feeds $other] ne [dict get $feeds $leaf]} {
          continue
        }
        lassign [[$other findITerm Y] getAvgXY] found other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
      if {$nearest eq $leaf} {
        continue
      }
      set register [[$iterm getInst] getName]
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      dict unset before $register
      lappend rehung_nets $net
      puts [format "flow: %s moved from %s to %s, %.1f um away" $register [$leaf getName] [$nearest getName] \
        [expr {double($nearest_distance) / $dbu}]]
    }
  }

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

  # Buffer the long output nets of the response registers
  # A response register sits beside the SRAM read data. On bank-r11 rsp_data[42] drove 53 um of wire
  # to its output inverter from the QN pin of an SDFHx1 (136 ps at SS, with a slew of 206 ps) and
  # missed its output budget by 4.7 ps in sign-off. Scan flops are not sized, so each response
  # register with an output path under 40 ps of slack gets a BUFx4f beside it for its loads more
  # than 30 um away. The threshold is wide, because the branch sizing below still moves sign-off's
  # reference register, by 13.7 ps on bank-r11.
  set output_buffers 0
  foreach path [find_timing_paths -path_delay max -to [get_ports rsp_*] -slack_max 40 -group_path_count 200 \
      -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    set register [sta::sta_to_db_inst [$start instance]]
    set output [$register findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found x y
    set far {}
    foreach iterm [[$output getNet] getITerms] {
      lassign [$iterm getAvgXY] found load_x load_y
      if {[$iterm isInputSignal] && abs($load_x - $x) + abs($load_y - $y) > 30 * $dbu} {
        lappend far [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $far]} {
      continue
    }
    lassign [$register getLocation] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $far \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name output_drive_$output_buffers -net_name output_drive_net_$output_buffers
    puts [format "flow: %s buffered to %d far loads, output slack %.1f ps" [$register getName] [llength $far] \
      [get_property $path slack]]
    incr output_buffers
  }
  puts "flow: $output_buffers response registers buffered"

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
    # Judge the kind by most registers, since a far register may have joined another kind's leaf
    set requests [llength [lsearch -all $registers request_*]]
    set responses [llength [lsearch -all $registers rsp_*]]
    if {2 * $requests > [llength $registers]} {
      dict set branches $inst [list port $registers [[$inst getMaster] getName]]
    } elseif {2 * $responses > [llength $registers]} {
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
          time_outputs [dict get [reference_offsets] SS]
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

# Time the ports as sign-off does
time_as_signoff
report_worst_slack -min

# Repair slew, capacitance and fanout on the extracted wires
repair_design
report_check_types -max_slew -max_capacitance -max_fanout

# Repair setup by sizing and Vt only, then hold with RVT buffers
# Setup is repaired to 5 ps above the route margin. A pin swap, a new buffer or a clone drops the
# extracted wires of its nets, which are then timed as if they had none: on bank-r7 two pin swaps
# read as 11 ps of gain that the reroute took back. Buffer removal crashes on extracted nets.
# The hold repair keeps setup 5 ps above the route margin as well. With no setup margin, the second
# pass of bank-r11 spent the +30.2 ps of setup on request_data[61] on a BUFx2 for a hold of +2.7 ps,
# and the register ended at -2.9 ps of setup and +17.7 ps of hold.
repair_timing -setup -setup_margin [expr {$setup_margin(route) + 5}] -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Split the slow long wires of the worst setup paths
# Sizing cannot mend a stage whose driver is already the largest of its kind. On bank-r13 the SRAM
# read paths to rsp_data[118], rsp_data[54] and rsp_data[75] shared a NOR2x2 that drove 56 um of
# wire with 126 ps of slew and 33.2 ps of wire delay at SS, and rsp_data[118] missed sign-off by
# 4.9 ps. On every path still within 5 ps of the route margin, each stage whose driver slew is over
# 90 ps and whose wire takes over 15 ps gets a BUFx4f halfway between driver and load.
set dbu [$block getDbUnitsPerMicron]
set split_nets {}
set splits 0
foreach path [find_timing_paths -path_delay max -slack_max [expr {$setup_margin(route) + 5}] \
    -group_path_count 20 -endpoint_path_count 1] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous driver driver_arrival
      set wire_delay [expr {$arrival - $driver_arrival}]
      if {[get_property $driver direction] eq "output" && [get_property $pin direction] eq "input" \
          && [get_property $driver slew_max] > 90 && $wire_delay > 15} {
        set net [get_nets -of_objects $driver]
        if {[get_full_name $net] ni $split_nets} {
          lappend split_nets [get_full_name $net]
          lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x1 y1
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x2 y2
          insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [list $pin] \
            -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
            -buffer_name wire_split_${pass}_$splits -net_name wire_split_net_${pass}_$splits
          puts [format "flow: %s to %s split halfway, slew %.1f ps, wire %.1f ps, path slack %.1f ps" \
            [get_full_name $driver] [get_full_name $pin] [get_property $driver slew_max] $wire_delay \
            [get_property $path slack]]
          incr splits
        }
      }
    }
    set previous [list $pin $arrival]
  }
}
puts "flow: $splits slow wires split"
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
repair_timing -hold -hold_margin $hold_margin(route) -setup_margin [expr {$setup_margin(route) + 5}]
unset_dont_use $other_buffers
set_dont_use $::dont_use
report_worst_slack -max
report_worst_slack -min

# Mend the hold misses that the repair leaves
# repair_timing -hold leaves some input endpoints below its margin (RSZ-0064), bank_rst_n among
# them, though their setup has room for a buffer. Each endpoint under 3 ps gets one BUFx2 beside its
# register, in the slowest flavour that keeps setup 15 ps above the route margin, or none if no
# flavour does. The threshold is not zero, because the reroute of the neighbours moves hold as
# well. On bank-r8 six request registers within 1 ps of zero before the reroute ended at -0.9 ps.
# The setup read with the new buffer is optimistic, since its nets have no wires yet. On bank-r11
# the mended registers lost 5.4 to 16.2 ps of it to the reroute, and request_hit[1] went from
# +5.1 to -0.4 ps.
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
    if {$setup >= $setup_margin(route) + 15} {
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

foreach net $rehung_nets {
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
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
