# Top clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reference_learner.tcl
source $::env(FLOW_DIR)/vt_swap_learner.tcl
load_design 9_placed
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the partitions and their clock pins
# Partitions 0 to 3 form the south row and 4 to 7 the north row, so column c holds u_bank<c> and
# u_bank<c+4>, whose clock pins face each other across the center channel.
set columns 4
for {set column 0} {$column < $columns} {incr column} {
  set pins {}
  foreach index [list $column [expr {$column + $columns}]] {
    set inst [$block findInst u_bank$index]
    if {$inst eq "NULL"} {
      error "flow: u_bank$index not found"
    }
    lappend pins [$inst findITerm core_clk]
  }
  dict set bank_pins $column $pins
  lassign [[lindex $pins 0] getAvgXY] found tap_x
  dict set tap_xs $column $tap_x
}
set south_top [[[$block findInst u_bank0] getBBox] yMax]
set north_bottom [[[$block findInst u_bank4] getBBox] yMin]
set channel_y [expr {($south_top + $north_bottom) / 2}]
set north_top [[[$block findInst u_bank4] getBBox] yMax]
puts [format "flow: taps at x = %s um, center channel at y = %.2f um" \
  [join [lmap x [dict values $tap_xs] {format %.2f [expr {double($x) / $dbu}]}] ", "] [expr {double($channel_y) / $dbu}]]

# Take every sink off the core_clk port net
set port_net [[$block findBTerm core_clk] getNet]
lassign [center_of [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] pin_x pin_y
set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}
puts "flow: [llength $sinks] sinks taken off core_clk"

# Place one trunk buffer: $name drives net ${name}_net from net $input at (x, y) in database units
# Trunk buffers stay fixed while the trees are built, because the tree builder moves the driver of
# each net it builds to the middle of that net's sinks. The net takes a name of its own, because a
# Verilog netlist cannot declare an instance and a net of one name, and Icarus rejected the netlist
# written after learner-c25's tree.
set trunk_master [$db findMaster $clock_root_buffer]
set held {}
proc trunk_buffer {name input x y {master ""}} {
  global block trunk_master held
  if {$master eq ""} {
    set master $trunk_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus FIRM
  lappend held $inst
  return $net
}

# Build the trunk down the middle vertical channel
# Segments are kept to about 70 um, so every buffer of the trunk drives a similar wire and the
# four taps see the same number of stages.
set north_strip_y [expr {($north_top + [[$block getCoreArea] yMax]) / 2}]
set root [trunk_buffer clk_trunk_root $port_net $pin_x $north_strip_y]
set middle [trunk_buffer clk_trunk_middle $root $pin_x [expr {($north_top + $north_bottom) / 2}]]

# Split west and east in the center channel
# Each half crosses two columns, so it is repeated once at its middle and branches at the
# vertical channel between its two taps.
set offset [expr {2 * [$trunk_master getWidth]}]
foreach {side column_a column_b sign} {west 0 1 -1 east 2 3 1} {
  set x_a [dict get $tap_xs $column_a]
  set x_b [dict get $tap_xs $column_b]
  set branch_x [expr {($x_a + $x_b) / 2}]
  set start [trunk_buffer clk_trunk_$side $middle [expr {$pin_x + $sign * $offset}] $channel_y]
  set repeat [trunk_buffer clk_trunk_${side}_repeat $start [expr {($pin_x + $branch_x) / 2}] $channel_y]
  dict set branch $column_a [trunk_buffer clk_trunk_${side}_branch $repeat $branch_x $channel_y]
  dict set branch $column_b [dict get $branch $column_a]
}

# Drive each tap
# The tap buffer sits at the column center in the center channel. It feeds the two partitions through
# a buffer of their own, and one root each for the top's registers in the south strip, the center
# channel and the north strip, which the tree builder then expands. The partitions' own tree is
# 145 to 152 ps deep at SS by their Liberty, about what the tree builder adds below a root.
# The south root gets no delay buffers ahead of it. With the chains stitched by clock group, four
# of them there cost 379 more hold buffers and put the south strip's registers 36 ps later.
set delay_master [$db findMaster [lindex $clock_buffers 0]]
set south_y [expr {([[$block getCoreArea] yMin] + [[[$block findInst u_bank0] getBBox] yMin]) / 2}]
set region_ys [dict create south $south_y center $channel_y north $north_strip_y]
for {set column 0} {$column < $columns} {incr column} {
  set x [dict get $tap_xs $column]
  set tap [trunk_buffer clk_tap$column [dict get $branch $column] $x $channel_y]
  dict set taps $column $tap
  set pair [trunk_buffer clk_tap${column}_banks $tap [expr {$x - $offset}] $channel_y]
  foreach pin [dict get $bank_pins $column] {
    $pin connect $pair
  }
  dict for {region y} $region_ys {
    set shift [expr {$region eq "center" ? $offset : 0}]
    dict set roots $column $region [trunk_buffer clk_tap${column}_$region $tap [expr {$x + $shift}] $y]
  }
}

# Give the center column a trunk of its own
# Its registers hung on the roots of taps 1 and 2 by their height, and shared them with the strips,
# so one unit's registers were clocked up to 227 ps apart at FF, through 115 ps of wire ahead of
# tap 1 and 84 ps between the two taps (learner-c15). The column's registers and its clock gates
# get one root each, fed from the trunk above the die center.
set column_box [lindex [[$block findRegion center] getBoundaries] 0]
set column_x [expr {([$column_box xMin] + [$column_box xMax]) / 2}]
set column_trunk [trunk_buffer clk_trunk_column $middle $column_x [expr {$channel_y + 4 * [$trunk_master getHeight]}]]
set column_root [trunk_buffer clk_column $column_trunk [expr {$column_x + $offset}] $channel_y]
set column_gate_root [trunk_buffer clk_column_gates $column_trunk [expr {$column_x - $offset}] $channel_y]
proc in_column {x y} {
  global column_box
  expr {$x >= [$column_box xMin] && $x <= [$column_box xMax] && $y >= [$column_box yMin] && $y <= [$column_box yMax]}
}

# Find the column of a point
set bounds {}
for {set column 1} {$column < $columns} {incr column} {
  lappend bounds [expr {([dict get $tap_xs [expr {$column - 1}]] + [dict get $tap_xs $column]) / 2}]
}
proc column_of {x} {
  global bounds
  set column 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr column
    }
  }
  return $column
}

# Split each clock gate whose registers span more than a column
# Every result-buffer slot has its registers along the whole south strip, so its gate is copied
# once for each column, with the same clock, enable and test inputs, and each copy drives that
# column's registers. A single gate reached its far registers about 1 ns late.
set column_width [expr {[dict get $tap_xs 1] - [dict get $tap_xs 0]}]
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_column [dict create]
  set low_x {}
  set high_x {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend by_column [column_of $x] $iterm
      set low_x [expr {$low_x eq "" ? $x : min($low_x, $x)}]
      set high_x [expr {$high_x eq "" ? $x : max($high_x, $x)}]
    }
  }
  if {$high_x eq "" || $high_x - $low_x <= $column_width} {
    continue
  }
  set kept [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $by_column] 0]
  dict for {column loads} $by_column {
    if {$column == $kept} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_column$column]
    set net [odb::dbNet_create $block [$gated getName]_column$column]
    $net setSigType CLOCK
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend sinks [$copy findITerm CLK]
    } else {
      [$copy findITerm CLK] connect [[$inst findITerm CLK] getNet]
    }
    incr copies
  }
}
puts "flow: $copies copies of clock gates, one for each further column that a gate reaches"

# Move each clock gate to the middle of the registers it drives
# The gates are fixed while the trees are built, because the tree builder otherwise clones a gate
# whose registers lie far apart and leaves the clones' nets without a tree when the clock nets
# are listed.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  $inst setPlacementStatus FIRM
  lappend held $inst
}

# Give each metadata stage a root of its own
# The stages' registers sit in the north row's first and third vertical channels, where they shared
# the north roots of their columns with the north strip. On learner-c20 the leaves of tap 0's north
# root drove 33 to 40 of the first stage's registers each, up to 77 ps of slew at SS on placement
# parasitics (73.2 ps at TT on the routed learner-r16, against the 60 ps limit), and on the global
# routes of learner-r18 two registers of the second stage were clocked 98 ps apart at FF, so its
# scan link missed hold by 31.9 ps. Each stage's root sits at the middle of its region and is fed by
# the tap of its column, like the region roots.
set md_roots [dict create]
foreach stage {1 2} {
  set region [$block findRegion md_stage$stage]
  if {$region eq "NULL"} {
    error "flow: no region md_stage$stage"
  }
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set md_roots $stage [trunk_buffer clk_md_stage$stage [dict get $taps [column_of $x]] $x $y]
}

# Hang every register on the root of its column and region
# The clock gates of a column and region get a root of their own in that region, fed from the
# branch one stage above the tap buffer. The tree from there to the gates, the gate and the gated
# tree then end near the ungated registers. With the gates' root at the tap, the last wire of its
# tree ran from the center channel to the south strip, 199 ps at FF with 600 ps of slew at the
# gates, and the result slots' registers were clocked about 200 ps after the ingress registers
# that write them (learner-c10, learner-c11).
set counts [dict create]
set gate_roots [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_md_stage([12])/} [$inst getName] found stage]} {
    $iterm connect [dict get $md_roots $stage]
    dict incr counts "md_stage$stage"
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {[in_column $x $y]} {
    if {[[$inst getMaster] getName] eq $clock_gate} {
      $iterm connect $column_gate_root
      dict incr counts "column gates"
    } else {
      $iterm connect $column_root
      dict incr counts "column"
    }
    continue
  }
  set column [column_of $x]
  set nearest ""
  dict for {region region_y} $region_ys {
    if {$nearest eq "" || abs($y - $region_y) < abs($y - [dict get $region_ys $nearest])} {
      set nearest $region
    }
  }
  if {[[$inst getMaster] getName] eq $clock_gate} {
    if {![dict exists $gate_roots "$column $nearest"]} {
      dict set gate_roots "$column $nearest" [trunk_buffer clk_tap${column}_${nearest}_gates [dict get $branch $column] \
        [expr {[dict get $tap_xs $column] - 2 * $offset}] [dict get $region_ys $nearest]]
    }
    $iterm connect [dict get $gate_roots "$column $nearest"]
    dict incr counts "$column $nearest gates"
  } else {
    $iterm connect [dict get $roots $column $nearest]
    dict incr counts "$column $nearest"
  }
}
dict for {key count} [lsort -stride 2 $counts] {
  if {[lindex $key 0] eq "column"} {
    puts "flow: center column [lrange $key 1 end]: $count sinks"
  } elseif {[string match md_stage* $key]} {
    puts "flow: root of u_$key: $count sinks"
  } else {
    puts "flow: tap [lindex $key 0] [lrange $key 1 end]: $count sinks"
  }
}

# Count the scan links between registers on different clock nets
# Each such link joins two trees whose latencies the builder does not match, so it may need hold
# delay. Placement repair may have buffered a link or a scan input's wire, so the walk passes
# through up to 16 buffers. Chain i runs through u_bank<i> first, so the walk starts at the
# partition's scan output.
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set links 0
set crossings 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  if {![regexp {\[([0-9]+)\]} [$bterm getName] found index]} {
    error "flow: no chain index in [$bterm getName]"
  }
  set flop [next_scan_flop [[[$block findInst u_bank$index] findITerm scan_out] getNet] 16]
  set clock_net ""
  while {$flop ne "" && ![[$flop getMaster] isBlock]} {
    set flop_clock [[$flop findITerm CLK] getNet]
    if {$clock_net ne ""} {
      incr links
      if {$flop_clock ne $clock_net} {
        incr crossings
      }
    }
    set clock_net $flop_clock
    set flop [next_scan_flop [[$flop findITerm QN] getNet] 16]
  }
}
puts "flow: $crossings of $links scan links join registers on different clock nets"

# List the nets that get a tree: the register and gate roots, cfg_clk, and every clock gate's output
set tree_nets {}
dict for {column regions} $roots {
  lappend tree_nets {*}[dict values $regions]
}
lappend tree_nets {*}[dict values $gate_roots]
lappend tree_nets {*}[dict values $md_roots]
lappend tree_nets $column_root $column_gate_root
lappend tree_nets [[$block findBTerm cfg_clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
puts "flow: [llength $tree_nets] clock nets to build"

# Drive each gated tree from a stronger clock gate
# The ICGx1 that synthesis maps drove the root buffer of its slot's tree through 230 ps at FF, so
# the registers behind the result slots' gates were clocked about 200 ps after the ingress
# registers that write them, and hold repair put 3,824 buffers into the south strip (learner-c10).
# The LVT ICGx4 has the same pins and function.
set strong_gate [$db findMaster ICGx4_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate} {
    $inst swapMaster $strong_gate
    incr swapped
  }
}
puts "flow: $swapped clock gates swapped to [$strong_gate getName]"

# Legalize the gates and the trunk before the trees are built
# The gates of a column's 32 slots all start at nearly one point, and legalization spreads them
# up to about 45 um along the south strip, beyond the default window. Trees built to the unspread
# gates reached them through 300 um of leaf wire, with over 300 ps of slew at their clock pins.
set window {100 20}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $window
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# Build the trees below the taps from LVT buffers
# The names are joined as plain text, because a Tcl list would escape the brackets in the gates'
# net names again and the tree builder would not find them. Where clock gates share a net with
# registers, as on cfg_clk, the tree builder clusters the gates like macros, up to 245 um across by
# default, so those clusters are kept to 20 um.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 20

# Release the trunk and the clock gates for legalization
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Time the built tree
# The port budgets follow the mean clock arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints "tree, built"
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# Split the clock nets whose sinks see too much slew
# The tree builder's leaves drove up to 40 registers and its gate levels up to 12 clock gates over
# 62 um, with up to 77 ps of slew at SS on placement parasitics (learner-c20), where sign-off allows
# 60 ps at TT. The driver of each clock net with a sink over 50 ps at SS is copied, and the copy
# takes the half of the sinks beyond the median along the net's longer side. Driver and copy move to
# the middle of their sinks and share the driver's input, so the tree keeps its depth. Two rounds.
proc sink_slew {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise
}
proc split_slow_nets {pass} {
  global block slew_limit
  set copies {}
  for {set round 1} {$round <= 2} {incr round} {
    set slow_nets [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      if {[sink_slew $clock_pin] > $slew_limit} {
        dict set slow_nets [[$clock_pin getNet] getName] 1
      }
    }

    # Take the long, heavily loaded leaves as well
    # The slew that this session reads can stay under the bound where the same database, timed
    # again, is over it. On learner-c22 the second pass found one net over 50 ps, but sign-off read
    # 66.3 ps at TT at u_md_stage1/q[98] on the routed learner-r21, behind a leaf that drives 37
    # registers over 28.9 um (29 pins over 60 ps). Every clock net with more than 24 register
    # sinks over more than 20 um is split too. In the metadata stages' narrow channels a leaf of 23
    # registers over 32.1 um still read 63.9 ps at SS (learner-c23), so there every net longer
    # than 15 um is split, the nets between the tree's own buffers as well as the leaves. On
    # learner-c28 one buffer of the first stage's tree drove 25 leaf buffers along 46 um of the
    # channel, so the leaves at its far end were clocked 35 ps after those at its near end through
    # wire alone, and wire delay does not scale with the corner as the cells do: the routed layout
    # of that tree had its first stage's far registers 51 ps after the mean arrival at TT and 55 ps
    # at FF while SS passed (u_md_stage1/q[96]). The root buffer itself is never copied there, since
    # the balance finds each metadata stage's registers below its one root.
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $slow_nets [$net getName]]
          || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set sinks 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        incr loads
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
        }
      }
      set box [$net getTermBBox]
      set span [expr {max([$box dx], [$box dy])}]
      if {($sinks > $::leaf_sinks && $span > $::leaf_span)
          || ($loads > 1 && $span > $::stage_leaf_span && [string match *clk_md_stage* [$net getName]]
              && [string match clkbuf_* [[$driver getInst] getName]])} {
        dict set slow_nets [$net getName] 1
      }
    }
    set split 0
    foreach name [dict keys $slow_nets] {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "flow: clock net $name has no buffer driving it, not split"
        continue
      }
      set buffer [$driver getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $x $y $iterm]
        }
      }
      if {[llength $loads] < 2} {
        continue
      }
      set box [$net getTermBBox]
      set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {[llength $loads] / 2}]
      set tag [expr {$pass == 1 ? "split$round" : "split${pass}_$round"}]
      set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_$tag]
      set copy_net [odb::dbNet_create $block [$net getName]_$tag]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] inst [list $buffer $copy] {
        set sum_x 0
        set sum_y 0
        foreach load $part {
          incr sum_x [lindex $load 0]
          incr sum_y [lindex $load 1]
          if {$inst eq $copy} {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $copy_net
          }
        }
        set count [llength $part]
        $inst setLocation [expr {$sum_x / $count - [[$inst getMaster] getWidth] / 2}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
      lappend copies $buffer $copy
      incr split
    }
    estimate_parasitics -placement
    puts "flow: pass $pass round $round, [dict size $slow_nets] clock nets with a sink over $slew_limit ps at SS or a long heavy leaf, $split split"
    if {![dict size $slow_nets]} {
      break
    }
  }
  return $copies
}
proc count_slow_pins {when} {
  global block slew_limit
  set slow_pins 0
  set worst_slew 0.0
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set slew [sink_slew $clock_pin]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $slew_limit} {
      incr slow_pins
    }
  }
  puts [format "flow: %d clock pins over %.0f ps at SS %s, worst %.1f ps" $slow_pins $slew_limit $when $worst_slew]
}
set slew_limit 50.0
set leaf_sinks 24
set leaf_span [expr {20 * [$block getDbUnitsPerMicron]}]
set stage_leaf_span [expr {15 * [$block getDbUnitsPerMicron]}]
split_slow_nets 1
count_slow_pins "after the splits"

# Balance the roots to the latest one
# The tree builder balances each root's tree on its own, so the roots' registers were clocked from
# 391 to 736 ps at SS on average (learner-c16). Delay buffers go ahead of each root whose registers
# are clocked more than half a stage before the latest root's on average at SS, in two rounds. The
# first counts 30 ps a stage, more than an LVT BUFx4 stage gave, so that no root passes the target,
# and the second fills the rest at the delay per stage that the first measured. With 20 ps a stage
# the column's root took 17 stages of 28.5 ps and went 139 ps past the target (learner-c16). A root
# is never taken as earlier than its first reading plus its new stages, because the registers
# behind tap 1's north gates once read 230 ps early in the second round and took eight stages
# too many (learner-c17). Roots with fewer than 64 registers set no target.
proc register_pins {net depth} {
  global clock_gate
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate || [string match ICG* $master]} {
      if {$depth > 0} {
        lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet] [expr {$depth - 1}]]
      }
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      if {$depth > 0} {
        lappend pins {*}[register_pins [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
set root_pins [dict create]
foreach net [concat [lmap {column regions} $roots {dict values $regions}] [dict values $gate_roots] \
  [dict values $md_roots] [list $column_root $column_gate_root]] {
  foreach one $net {
    set pins [register_pins $one 24]
    if {[llength $pins]} {
      dict set root_pins [[[$one getFirstOutput] getInst] getName] $pins
    }
  }
}
set delay_stage 20.0
set root_stages [dict create]
set first_means [dict create]
set target 0.0
dict for {name pins} $root_pins {
  set mean [mean_arrival $pins]
  dict set first_means $name $mean
  if {[llength $pins] >= 64} {
    set target [expr {max($target, $mean)}]
  }
}
set per_stage 30.0
for {set round 1} {$round <= 2} {incr round} {
  set added 0
  dict for {name pins} $root_pins {
    set stages [expr {[dict exists $root_stages $name] ? [dict get $root_stages $name] : 0}]
    set mean [dict get $first_means $name]
    if {$round == 2} {
      set mean [expr {max([mean_arrival $pins], $mean + $stages * $per_stage)}]
    }
    set count [expr {int(floor(($target - $mean) / $per_stage + ($round == 1 ? 0.0 : 0.5)))}]
    set count [expr {max(0, min($count, 24 - $stages))}]
    puts [format "flow: round %d root %s, %d registers at %.1f ps, target %.1f ps, %d delay buffers" \
      $round $name [llength $pins] $mean $target $count]
    set root [$block findInst $name]
    for {set stage [expr {$stages + 1}]} {$stage <= $stages + $count} {incr stage} {
      set input [[$root findITerm A] getNet]
      lassign [$root getLocation] x y
      set delayed [trunk_buffer ${name}_delay$stage $input \
        [expr {$x + [[$root getMaster] getWidth] / 2 - ($stage - $stages) * $offset}] $y $delay_master]
      [$block findInst ${name}_delay$stage] setPlacementStatus PLACED
      [$root findITerm A] disconnect
      [$root findITerm A] connect $delayed
      incr added
    }
    if {$count > 0} {
      dict set root_stages $name [expr {$stages + $count}]
    }
  }
  estimate_parasitics -placement
  puts "flow: round $round, $added delay buffers ahead of the roots"

  # Measure the delay per stage that the first round gave
  if {$round == 1} {
    set gained 0.0
    set stages 0
    dict for {name count} $root_stages {
      set gained [expr {$gained + [mean_arrival [dict get $root_pins $name]] - [dict get $first_means $name]}]
      incr stages $count
    }
    if {$stages > 0} {
      set per_stage [expr {max(10.0, $gained / $stages)}]
    }
    puts [format "flow: %.1f ps a delay stage at SS" $per_stage]
  }
}
dict for {name pins} $root_pins {
  puts [format "flow: root %s registers at %.1f ps on average (SS)" $name [mean_arrival $pins]]
}

# Balance each column's partitions to the center column's registers
# The views give the partition's own tree as the clock tree path of core_clk. Delay buffers go ahead
# of the column's partition buffer while the partitions' registers are clocked more than half a stage
# before the mean of the center column's registers at SS, so that the partitions' 80% and 30% port
# budgets hold against the top's registers. A partition clocked later is only reported.
set insertion ""
foreach lib $corner_libs(SS) {
  if {[string match *vtep_bank* [file tail $lib]]} {
    set fh [open $lib]
    set text [read $fh]
    close $fh
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text found insertion
  }
}
if {$insertion eq ""} {
  error "flow: no clock tree path for core_clk in the partition's SS view"
}
set balance_stages 0

# Find the mean clock arrival of the center column's registers
# Every partition exchanges its requests and responses with the units of the center column, so all
# four columns of partitions are balanced to those registers. Balanced only to registers near its
# own tap, the east column had none and got no delay: u_bank7's clock pin was at 320 ps against up
# to 818 ps at the column's registers, and setup into it missed by 434 ps (learner-c14).
set members [[odb::dbStringProperty_find [$block findRegion center] members] getValue]
set arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $members {
    if {[string match $pattern [$inst getName]]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      break
    }
  }
}
if {![llength $arrivals]} {
  error "flow: no registers of the center column among the clock sinks"
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "flow: %d registers of the center column at %.1f ps on average (SS)" [llength $arrivals] $top_mean]
for {set column 0} {$column < $columns} {incr column} {
  set pair [$block findInst clk_tap${column}_banks]
  set bank_pin [get_pins u_bank$column/core_clk]
  for {set stage 1} {$stage <= 16} {incr stage} {
    set gap [expr {$top_mean - [get_property $bank_pin arrival_max_rise] - $insertion}]
    if {$gap < $delay_stage / 2} {
      break
    }
    set input [[$pair findITerm A] getNet]
    lassign [$pair getLocation] x y
    set delayed [trunk_buffer clk_tap${column}_banks_delay$stage $input \
      [expr {$x + [[$pair getMaster] getWidth] / 2 - $stage * $offset}] $y $delay_master]
    [$block findInst clk_tap${column}_banks_delay$stage] setPlacementStatus PLACED
    [$pair findITerm A] disconnect
    [$pair findITerm A] connect $delayed
    estimate_parasitics -placement
    incr balance_stages
  }
  puts [format "flow: column %d partitions at %.1f ps with %.1f ps inside, center column registers at %.1f ps (SS)" \
    $column [get_property $bank_pin arrival_max_rise] $insertion $top_mean]
}
puts "flow: $balance_stages delay buffers ahead of the partitions"

# Legalize the tree and repair slew
# The copied clock gates leave each slot's enable net along the whole south strip, so those nets
# are buffered again here.
detailed_placement -max_displacement $window
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $window
estimate_parasitics -placement
report_worst_slack -max

# Read the constraints again on the balanced tree
# The balance moves the mean clock arrival that the port budgets follow, and a fresh session on the
# tree of the first repeated hold repair read -9.7 ps at FF at scan_out[5] with budgets from before it.
# The parasitics are estimated above, so the reference is picked on the legalized tree's wires.
read_constraints "tree, balanced"

# Repair setup once, to the tree margin
# The top misses setup by several hundred ps on logic depth, so a single round is run and its
# figures are recorded rather than repeated.
repair_timing -setup -setup_margin $setup_margin(cts) -repair_tns 100
report_worst_slack -max

# Swap the cells of the paths that still miss setup to SLVT, within 30% of the cells, before the
# hold repair, which then works on the faster paths
vt_setup_swaps SS 3 3000 0.30

# Repair hold with RVT buffers (hold_learner.tcl)
source $::env(FLOW_DIR)/hold_learner.tcl
repair_hold "after the tree" $hold_margin(cts)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Legalize, repair slew once more and check
# Legalizing the hold buffers in full strips stretches nets that repair had left in limits, so
# slew and load are repaired again and only the new buffers are placed.
detailed_placement -max_displacement $window
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $window

# Split the slow clock nets again on the final placement
# The first splits come before the balancing, legalization and hold repair, which move leaves and
# registers again, so on learner-c21 the first metadata stage kept 125 clock pins over 50 ps at SS,
# behind leaves that drove up to 37 registers over 29 um. The split runs once more here. With every
# other cell locked, the copies found no room in the full channel rows (DPL-0036, first attempt of
# learner-c23), so the whole placement is legalized again within the stage's window.
split_slow_nets 2
detailed_placement -max_displacement $window
estimate_parasitics -placement

# Repair hold again on the split leaves
# The copies take registers of one leaf onto a leaf of their own, and scan links between
# neighbouring registers of the first metadata stage fell to -16.4 ps at FF after the second splits.
# The constraints are read again first, on the split tree's wires, since the splits move the mean
# arrival a little too.
read_constraints "tree, split again"
repair_hold "after the second splits" $hold_margin(cts)
estimate_parasitics -placement
detailed_placement -max_displacement $window
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
count_slow_pins "after the second splits"

# Count the hold buffers by strip, and those that end on a scan input
proc feeds_scan_input {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[string match hold* [lindex [split [$load getName] /] end]] && [feeds_scan_input $load]} {
      return 1
    }
  }
  return 0
}
set south_row [[$block findInst u_bank0] getBBox]
set north_row [[$block findInst u_bank4] getBBox]
set strips [dict create south 0 center 0 north 0 channels 0]
set scan_inputs 0
foreach inst [$block getInsts] {
  if {![string match hold* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  lassign [center_of [$inst getBBox]] x y
  if {$y < [$south_row yMin]} {
    dict incr strips south
  } elseif {$y > [$north_row yMax]} {
    dict incr strips north
  } elseif {$y > [$south_row yMax] && $y < [$north_row yMin]} {
    dict incr strips center
  } else {
    dict incr strips channels
  }
  if {[catch {feeds_scan_input $inst} found]} {
    puts "flow: scan input trace stopped at [$inst getName]: $found"
  } else {
    incr scan_inputs $found
  }
}
set hold_count [tcl::mathop::+ {*}[dict values $strips]]
puts "flow: $hold_count hold buffers ([join [lmap {strip count} $strips {list $strip $count}] {, }]), $scan_inputs of them on paths to a scan input"

check_placement -verbose
global_connect
check_supplies
check_constraints cts

save_stage 10_cts

# Report the tree
set report_stage cts
source $::env(FLOW_DIR)/report.tcl
report_clock_skew -include_internal_latency > $reports/cts.skew.rpt
report_clock_latency -include_internal_latency > $reports/cts.latency.rpt
