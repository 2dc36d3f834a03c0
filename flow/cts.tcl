# Clock tree synthesis

source $::env(FLOW_DIR)/common.tcl
load_design 9_placed
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the two SRAM pin channels
# Ways 1 and 2 abut, and neither M2 nor M4 crosses an SRAM, so the channels are joined only through
# the port band above the SRAMs.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list $inst [[$inst getBBox] xMin]]
  }
}
set srams [lmap entry [lsort -integer -index 1 $srams] {lindex $entry 0}]
set sram_top 0
foreach inst $srams {
  set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
}
set channels {}
# Each span reaches 1 um into the SRAMs, so it holds their edge pins.
foreach {left right} $srams {
  lappend channels [list [expr {[[$left getBBox] xMax] - $dbu}] [expr {[[$right getBBox] xMin] + $dbu}]]
}

proc channel_of {x y} {
  global channels sram_top
  if {$y >= $sram_top} {
    return -1
  }
  set index 0
  foreach span $channels {
    lassign $span low high
    if {$x >= $low && $x <= $high} {
      return $index
    }
    incr index
  }
  return -1
}

# Split a net that has pins in both channels
# The global router does not find the detour through the port band for a net whose pins lie low in
# both channels, and overflows on the SRAMs instead. The pins in the channel away from the driver are
# moved behind a buffer at the top of their channel. A clock leaf's far sinks go to the nearest leaf
# of their own channel instead, because a copy of the leaf at the top of the channel, fed from the
# far side, clocked rsp_data[79] 50 ps after the mean at FF on bank-r8. Sinks in a channel without
# a leaf, and the sinks of other clock nets, still get such a copy.
proc nearest_leaf {iterm channel} {
  global leaves
  lassign [$iterm getAvgXY] found x y

  # Look among the leaves of the register's own kind first, so that it keeps its latency
  foreach pool [list [set ::[register_kind $iterm]_leaves] $leaves] {
    set nearest ""
    set nearest_distance 1e18
    foreach leaf $pool {
      set box [$leaf getBBox]
      set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[channel_of $leaf_x $leaf_y] != $channel || [[$leaf getFirstOutput] getNet] eq [$iterm getNet]} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $leaf
      }
    }
    if {$nearest ne ""} {
      return $nearest
    }
  }
  return ""
}

proc split_at_channels {net master name clone} {
  global block channels sram_top dbu leaves
  set driver ""
  set driver_channel -1
  set pins [dict create]
  set reached {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set channel [channel_of $x $y]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_channel $channel
    }
    if {$channel < 0} {
      continue
    }
    lappend reached $channel
    if {![$iterm isOutputSignal]} {
      dict lappend pins $channel $iterm
    }
  }
  if {[llength [lsort -unique $reached]] < 2} {
    return 0
  }
  set moved [expr {$driver_channel == 1 ? 0 : 1}]
  lassign [lindex $channels $moved] low high

  # Hang a leaf's far sinks on the nearest leaf in their channel
  if {$clone && [lsearch -exact $leaves [$driver getInst]] >= 0} {
    set rehung 0
    foreach iterm [dict get $pins $moved] {
      set leaf [nearest_leaf $iterm $moved]
      if {$leaf eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect [[$leaf getFirstOutput] getNet]
      puts "flow: [[$iterm getInst] getName] moved from [[$driver getInst] getName] to [$leaf getName]"
      incr rehung
    }
    if {$rehung == [llength [dict get $pins $moved]]} {
      return 1
    }
    dict set pins $moved [lmap iterm [dict get $pins $moved] {
      expr {[$iterm getNet] eq $net ? $iterm : [continue]}
    }]
  }

  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  if {$clone} {
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  } else {
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm Y] connect $branch
  foreach iterm [dict get $pins $moved] {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {($low + $high) / 2}] [expr {$sram_top + 3 * $dbu}]
  $buffer setPlacementStatus PLACED
  return 1
}

# Split the signal nets
set clock_net [[$block findBTerm core_clk] getNet]
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {$net ne $clock_net && [$net getSigType] eq "SIGNAL"} {
    incr split [split_at_channels $net $split_master channel_buffer_$split 0]
  }
}
puts "flow: $split signal nets split at the SRAM channels"

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the flops.
# They are hung on the register tree after it is built instead.
foreach inst $srams {
  set pin [$inst findITerm clk]
  $pin disconnect
}
puts "flow: [llength $srams] SRAM clock pins taken off [$clock_net getName]"

# Build the tree from LVT buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Rebuild the top of the tree
# The builder gives the clock gates and the registers trees of their own that part at the clock
# port, and its register tree runs from the middle of the partition back up to the port band. The
# request registers came out 12 to 18 ps after the mean arrival, which the hit-bit flops set, and
# every picosecond of latency adds on-chip variation to the request inputs, since no reconvergence
# credit applies to an input delay. Only the builder's leaves and gated trees are kept.
set gates {}
set leaves {}
set upper {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      continue
    }
    # Dummy loads of the builder have no output net
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend upper $inst
      continue
    }
    if {$master ni $clock_buffers} {
      error "flow: [$inst getName] hangs on [$net getName] above the leaves of the clock tree"
    }
    set drives_flops 0
    foreach sink [[$output getNet] getITerms] {
      if {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "CLK"
          && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {$drives_flops} {
      lappend leaves $inst
    } else {
      lappend upper $inst
      lappend pending [$output getNet]
    }
  }
}

# Remove the old top, keeping the leaves and the clock gates
foreach inst $leaves {
  [$inst findITerm A] disconnect
}
foreach inst $gates {
  [$inst findITerm CLK] disconnect
}
foreach inst $upper {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    odb::dbNet_destroy [$output getNet]
  }
  odb::dbInst_destroy $inst
}
puts "flow: removed [llength $upper] buffers above [llength $leaves] register leaves and [llength $gates] clock gates"

# Place the root at the clock port
# A BUFx24 drives the buffers of the clock gates, the port and compare branches and a trunk buffer
# for each half.
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster $clock_root_buffer]
set row_height [$root_master getHeight]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set root [odb::dbInst_create $block $root_master clkbuf_root]
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {$port_x - [$root_master getWidth] / 2}] [expr {[$core yMax] - 2 * $row_height}]
$root setPlacementStatus PLACED

# Add a trunk buffer for each half
set trunks [dict create]
foreach side {west east} offset {-8 8} {
  set buffer [odb::dbInst_create $block $branch_master clkbuf_trunk_$side]
  set net [odb::dbNet_create $block clknet_trunk_$side]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$port_x + $offset * $dbu}] [expr {[$core yMax] - 3 * $row_height}]
  $buffer setPlacementStatus PLACED
  dict set trunks $side $net
}

# Group cells by place
# A plain k-means on the cell centres, started from cells spread in order of position, so the
# grouping repeats exactly from run to run. It returns a list of {x y members}.
proc group_by_place {insts size} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
  }
  set points [lsort -real -index 1 [lsort -real -index 0 $points]]
  set count [expr {max(1, int(round([llength $points] / double($size))))}]
  set means {}
  for {set k 0} {$k < $count} {incr k} {
    lappend means [lrange [lindex $points [expr {$k * [llength $points] / $count}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $means $k] mean_x mean_y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $k
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {[llength $group]} {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $group {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lset means $k [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      }
    }
  }
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    if {[llength [lindex $members $k]]} {
      lappend result [concat [lindex $means $k] [list [lmap point [lindex $members $k] {lindex $point 2}]]]
    }
  }
  return $result
}

# Flatten the gated trees to one level
# The builder puts two buffer levels under each clock gate. One level saves about 15 ps of hit-bit
# latency at FF, which sets the on-chip variation on every port path. A single BUFx16f for all 64
# flops of a group reached 84 ps of slew at TT on the widest groups, against 60 ps, so each group is
# split in two halves by place, each with a BUFx16f at its centre.
set flattened 0
foreach inst $gates {
  set first [lindex [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }] 0]
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] != 2 || [[$first getMaster] getName] ni $clock_buffers} {
    continue
  }
  set group_net [[$first findITerm Y] getNet]
  foreach iterm [$group_net getITerms] {
    set below [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$below getMaster] getName] ni $clock_buffers} {
      continue
    }
    set output [$below getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set leaf_net [$output getNet]
      foreach sink [$leaf_net getITerms] {
        if {[$sink isInputSignal]} {
          set sink_inst [$sink getInst]
          set sink_term [$sink getMTerm]
          $sink disconnect
          if {[string match *DF* [[$sink_inst getMaster] getName]]} {
            [$sink_inst findITerm [$sink_term getName]] connect $group_net
          } else {
            odb::dbInst_destroy $sink_inst
          }
        }
      }
      odb::dbNet_destroy $leaf_net
    }
    odb::dbInst_destroy $below
    incr flattened
  }

  # Split the group's flops in two halves
  set flops [lmap iterm [$group_net getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  set halves [group_by_place $flops [expr {([llength $flops] + 1) / 2}]]
  lassign [lindex $halves 0] x y
  $first setLocation [expr {int($x)}] [expr {int($y)}]
  foreach half [lrange $halves 1 end] {
    lassign $half x y members
    set gate_name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set buffer [odb::dbInst_create $block [$first getMaster] clkbuf_half_$gate_name]
    set net [odb::dbNet_create $block clknet_half_$gate_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $net
    foreach flop $members {
      set pin [$flop findITerm CLK]
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
}
puts "flow: removed $flattened buffers under the clock gates and split each group in two halves"

# Drive the clock gates in groups of four from buffers at their centres
set drivers 0
foreach group [group_by_place $gates 4] {
  lassign $group x y members
  set buffer [odb::dbInst_create $block $branch_master clkbuf_gates_$drivers]
  set net [odb::dbNet_create $block clknet_gates_$drivers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm CLK] connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr drivers
}
puts "flow: $drivers buffers drive the [llength $gates] clock gates"

# Sort the leaves into port, compare, response and inner leaves
# The request inputs arrive at 80% of the period against the mean clock arrival, which the hit-bit
# flops set, so the request registers must be clocked a little before them at every corner: early
# enough for hold at FF, not so early that setup at SS suffers. The compare registers start the
# longest paths, through the key compare to the hit bits and the response data, so they are
# clocked early as well. The response registers end the SRAM read paths and start only the rsp_
# outputs, which have 30% of the period, so they are clocked a little late. A leaf that mostly
# clocks port or compare registers is fed from the root through branches of its kind, the other
# leaves through the trunks. Each register then moves to the nearest leaf of its kind.
proc leaf_flops {leaf} {
  set flops {}
  foreach sink [[[$leaf getFirstOutput] getNet] getITerms] {
    if {[$sink isInputSignal] && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
      lappend flops $sink
    }
  }
  return $flops
}
proc register_kind {iterm} {
  set name [[$iterm getInst] getName]
  if {[string match request_* $name]} {
    return port
  }
  if {[string match compare_* $name]} {
    return compare
  }
  if {[string match rsp_* $name]} {
    return response
  }
  return inner
}
set kinds {port compare response inner}
foreach kind $kinds {
  set ${kind}_leaves {}
}
foreach inst $leaves {
  set counts [dict create port 0 compare 0 response 0 inner 0]
  foreach iterm [leaf_flops $inst] {
    dict incr counts [register_kind $iterm]
  }
  set kind inner
  foreach candidate {port compare response} {
    if {2 * [dict get $counts $candidate] >= [llength [leaf_flops $inst]]} {
      set kind $candidate
    }
  }
  lappend ${kind}_leaves $inst
}
set moved 0
foreach kind $kinds {
  foreach inst [set ${kind}_leaves] {
    foreach iterm [leaf_flops $inst] {
      set wanted [register_kind $iterm]
      if {$wanted eq $kind || ![llength [set ${wanted}_leaves]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set nearest_distance 1e18
      foreach leaf [set ${wanted}_leaves] {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $leaf
        }
      }
      $iterm disconnect
      $iterm connect [[$nearest getFirstOutput] getNet]
      incr moved
    }
  }
}
puts "flow: [llength $port_leaves] port, [llength $compare_leaves] compare, [llength $response_leaves] response and\
  [llength $inner_leaves] inner leaves, $moved registers moved"

# Drive each group of leaves from a branch buffer at its centre
# Port leaves go in groups of six. In groups of four, the east port branches clocked their request
# registers 12 ps before the 83% target at FF even as BUFx4, and 56 ps before the mean at SS, over
# the port skew limit.
set branches 0
set sized_branches [dict create]
foreach kind $kinds size {6 6 6 6} {
  foreach side {west east} {
    set side_leaves {}
    foreach inst [set ${kind}_leaves] {
      set box [$inst getBBox]
      if {(([$box xMin] + [$box xMax]) / 2 < $middle) == ($side eq "west")} {
        lappend side_leaves $inst
      }
    }
    foreach group [group_by_place $side_leaves $size] {
      lassign $group x y members
      set buffer [odb::dbInst_create $block $branch_master clkbuf_branch_$branches]
      set net [odb::dbNet_create $block clknet_branch_$branches]
      $net setSigType CLOCK
      if {$kind in {response inner}} {
        [$buffer findITerm A] connect [dict get $trunks $side]
      } else {
        [$buffer findITerm A] connect $root_net
      }
      if {$kind in {port response}} {
        dict set sized_branches $buffer $kind
      }
      [$buffer findITerm Y] connect $net
      foreach inst $members {
        [$inst findITerm A] connect $net
      }
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      puts [format "flow: clkbuf_branch_%d drives %d %s %s leaves around (%.1f, %.1f)" $branches [llength $members] \
        $side $kind [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr branches
    }
  }
}

# Split the clock nets
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $clock_buffers} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      incr split [split_at_channels [$output getNet] $master clkbuf_channel_$split 1]
    }
  }
}
puts "flow: $split clock nets split at the SRAM channels"

# Give each SRAM its own clock buffer, fed from the trunk of its half
# The SRAM clock pins sit at the far end of the pin columns, 60 to 90 um from any leaf. A leaf net
# stretched that far clocked the SRAMs 80 ps late.
set sram_buffer [lsearch -inline $clock_buffers BUFx12f*]
set master [[ord::get_db] findMaster $sram_buffer]
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set side [expr {$pin_x < $middle ? "west" : "east"}]
  set tap [dict get $trunks $side]

  regexp {u_way(\d)} [$inst getName] -> way
  set buffer [odb::dbInst_create $block $master clkbuf_sram_way$way]
  set net [odb::dbNet_create $block clknet_sram_way$way]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Place the buffer beside the clock pin
  # Placed at the top of the pin column, the buffer drove 60 to 90 um of wire into the pin and
  # reached it with a slew of 176 ps at SS. Beside the pin, the long wire carries only its input.
  set box [$inst getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$pin_x + 3 * $dbu}]
  } else {
    set x [expr {$pin_x - 3 * $dbu - [$master getWidth]}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int(max($pin_y, [$core yMin]))}]
  $buffer setPlacementStatus PLACED
  puts [format "flow: %s clocked by %s from %s" [$inst getName] [$buffer getName] [$tap getName]]
}

# Time the built tree
# The port budgets follow the mean clock arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Size the port and response branches
# Each port branch takes the size that brings its request registers nearest 83% of the mean
# latency at FF. The early and late arrivals of one clock path lie about 19% apart with the 5%
# derates and the spread of slews, so at 83% a request register meets hold at FF with only its
# input buffer and the rest of the budget goes to setup at SS. Each response branch aims at 110%,
# to give the SRAM read paths into rsp_data time inside the port skew limit of 5% of the period.
# Note that the target is met on placement parasitics only. On bank-r9 the extracted response
# registers came out at the mean, as with the trunk branches.
set target_ratio [dict create port 0.83 response 1.10]
set branch_flops [dict create]
dict for {branch kind} $sized_branches {
  set flops {}
  foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      foreach flop [leaf_flops [$iterm getInst]] {
        lappend flops [sta::find_pin [[$flop getInst] getName]/CLK]
      }
    }
  }
  dict set branch_flops $branch $flops
}
set choice [dict create]
foreach size {BUFx16f BUFx12f BUFx8 BUFx4} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  dict for {branch kind} $sized_branches {
    $branch swapMaster $master
  }
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] name pins means
  dict for {branch kind} $sized_branches {
    set target [expr {[dict get $target_ratio $kind] * [dict get $means FF]}]
    set sum 0.0
    foreach pin [dict get $branch_flops $branch] {
      set sum [expr {$sum + [dict get $pins $pin FF]}]
    }
    set error [expr {abs($sum / [llength [dict get $branch_flops $branch]] - $target)}]
    if {![dict exists $choice $branch] || $error < [lindex [dict get $choice $branch] 1]} {
      dict set choice $branch [list $master $error]
    }
  }
}
dict for {branch picked} $choice {
  $branch swapMaster [lindex $picked 0]
  puts [format "flow: %s (%s) sized to %s, %.1f ps from its target" [$branch getName] [dict get $sized_branches $branch] \
    [[lindex $picked 0] getName] [expr {[lindex $picked 1] * 1e12}]]
}

# Report the port registers against the mean at each corner
estimate_parasitics -placement
lassign [::clock_arrival::measure core_clk] name pins means
foreach corner {SS FF} {
  set mean [dict get $means $corner]
  set worst 0.0
  set worst_pin ""
  dict for {pin corners} $pins {
    if {[regexp {^(request_|rsp_|bank_rst_n)} [get_full_name $pin]]} {
      set offset [expr {[dict get $corners $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "flow: port registers at %s: mean %.1f ps, worst %s at %+.1f ps from it" $corner [expr {$mean * 1e12}] \
    $worst_pin [expr {$worst * 1e12}]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Repair setup to the tree margin
repair_timing -setup -setup_margin $setup_margin(cts) -repair_tns 100
report_worst_slack -max

# Repair hold with RVT buffers
# Only the hold buffers are left free for this round, so hold delay is not spent on fast cells.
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
repair_timing -hold -hold_margin $hold_margin(cts)
unset_dont_use $other_buffers
set_dont_use $::dont_use
report_worst_slack -max
report_worst_slack -min

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints cts

save_stage 10_cts

# Report the tree
set report_stage cts
source $::env(FLOW_DIR)/report.tcl
report_clock_skew > $reports/cts.skew.rpt
report_clock_min_period > $reports/cts.min_period.rpt
