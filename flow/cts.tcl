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
# moved behind a buffer at the top of their channel. A clock net gets a copy of its driver, fed from
# the same net, so its moved sinks keep their latency.
proc split_at_channels {net master name clone} {
  global block channels sram_top dbu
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

# Remove the latency balancing buffers
# The builder delays the register tree to match its estimate of the gated hit-bit branches, which
# puts the request and response registers about 35 ps after the hit-bit flops at FF. Without the
# delay buffers the two trees arrive within about 10 ps of each other at both corners.
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  puts "flow: removed [$inst getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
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

# Collect the leaf buffers that drive flops
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $clock_buffers} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
if {![llength $leaves]} {
  error "flow: no leaf clock buffers found"
}

# Give each SRAM its own clock buffer, fed from the root of the register tree
# The SRAM clock pins sit at the far end of the pin columns, 60 to 90 um from any leaf. A leaf net
# stretched that far clocked the SRAMs 80 ps late, and a tap two levels up still 30 ps late. Fed
# from the root, the SRAMs are clocked a little before the response register, which the read path
# through correction and compare can use.
set sram_buffer [lsearch -inline $clock_buffers BUFx12f*]
set master [[ord::get_db] findMaster $sram_buffer]
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $leaf
    }
  }
  set driver $nearest
  while {1} {
    set tap [[$driver findITerm A] getNet]
    set above ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_buffers} {
        set above [$iterm getInst]
      }
    }
    if {$above eq ""} {
      break
    }
    set driver $above
  }
  set tap [[$driver findITerm Y] getNet]

  regexp {u_way(\d)} [$inst getName] -> way
  set buffer [odb::dbInst_create $block $master clkbuf_sram_way$way]
  set net [odb::dbNet_create $block clknet_sram_way$way]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Place the buffer in the port band above the pin column
  set box [$inst getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$pin_x + 3 * $dbu}]
  } else {
    set x [expr {$pin_x - 3 * $dbu - [$master getWidth]}]
  }
  $buffer setLocation [expr {int($x)}] [expr {$sram_top + 3 * $dbu}]
  $buffer setPlacementStatus PLACED
  puts [format "flow: %s clocked by %s from %s" [$inst getName] [$buffer getName] [$tap getName]]
}

# Time the built tree
# The port budgets follow the mean clock arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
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
