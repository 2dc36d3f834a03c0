# Top floorplan

source $::env(FLOW_DIR)/common.tcl
load_design netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Units that the floorplan places by region
# A cell joins the first unit that matches it. The notification queue and the failed-insert filter
# stay with the engine in the center column, because synthesis names their logic after the engine
# and only their registers after themselves. With the queue's registers in a channel of their own
# and its logic in the column, the path from ntf_ready to the queue's head pointer ran through
# both and was the worst after placement repair (-68.3 ps, learner-p23).
set unit_members [dict create \
  result_group0 {u_result_buffer/gen_group*0*.u_group/*} \
  result_group1 {u_result_buffer/gen_group*1*.u_group/*} \
  result_group2 {u_result_buffer/gen_group*2*.u_group/*} \
  result_group3 {u_result_buffer/gen_group*3*.u_group/*} \
  results {u_result_buffer/* u_ingress/*} \
  center {u_lookup1_pool/* u_lookup2_pool/* u_scheduler/* u_request_crossbar/* u_response_crossbar/* u_decide/* u_engine/*} \
  register_port {u_regs/* u_command_sync/*} \
  md_stage1 {u_md_stage1/*} \
  md_stage2 {u_md_stage2/*}]

# Find the unit of a cell
proc member_unit {name} {
  global unit_members
  dict for {unit members} $unit_members {
    foreach pattern $members {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

# Measure the top's own cells, each unit's cells and the partitions
# Cell areas count each flop as the scan flop that replaces it.
set cell_area 0.0
set scan_area 0.0
set unit_area [dict map {unit members} $unit_members {expr 0.0}]
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![regexp {^u_bank(\d)$} [$inst getName] -> index]} {
      error "floorplan: unexpected block [$inst getName]"
    }
    dict set banks $index $inst
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set scan_twin_area [master_area [$db findMaster $scan_twin($name)]]
    set scan_area [expr {$scan_area + $scan_twin_area - $area}]
    set area $scan_twin_area
  }
  set unit [member_unit [$inst getName]]
  if {$unit ne ""} {
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  }
}
if {[dict size $banks] != 8} {
  error "floorplan: expected 8 partitions, found [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
puts [format "floorplan: partition %.3f x %.3f um from its abstract" $bank_width $bank_height]

# Size the die from the partitions and the channels
# Strips are rounded down to whole rows. Vertical channels and margins are rounded down to
# 0.432 um, a whole number of sites (0.054 um) and of M5 tracks (0.048 um), since the partition's
# pins are all on its own M5 tracks, which meet the top's only when the partition's west edge lies
# on an M5 track of the top. On learner-p26, with edges on the site grid alone, six of the eight
# partitions had every pin between two of the top's tracks (DRT-0419 in learner-r15). The
# partition is 284 such steps wide. No channel exceeds its nominal width.
set column_step 0.432
set channel [expr {floor(12.0 / $column_step) * $column_step}]
set strip [expr {floor(12.0 / $row_height) * $row_height}]
set margin [expr {floor(10.0 / $column_step) * $column_step}]
set inset_x [expr {20 * $site_width}]
set inset_y [expr {2 * $row_height}]
set halo [expr {2 * $row_height}]

# Widen a strip where its units need it
# Each is made tall enough that its units fill at most 65% of its rows before repair. Repair and
# the tree then add about a fifth, which leaves the rows near the placement density of 0.8. A
# strip wider than the nominal 12 um is reported. The south strip is filled to 25% only. At 55%
# it reached 64% after repair and 88% with the tree, and the legalizer had to move cells up to
# 100 um (learner-p17, learner-c7). At 45% it was 17.01 um high, 52.9% full after placement, and a
# cut across it carried up to 1,018 nets after global placement (learner-p22). At 35% it was
# 21.60 um high, and global routing still left 4,903 of overflow in it, 4,801 of it on the
# horizontal layers west and east of the column (learner-r12, iteration 15). At 25% it is
# 29.70 um high, and 280 are left (learner-r14).
set fill_limit 0.65
proc sized_strip {area row_length keep_out nominal fill} {
  global row_height
  set rows [expr {int(ceil($area / $fill / $row_length / $row_height))}]
  expr {max($nominal, $rows * $row_height + $keep_out)}
}

# Size the center column
# The lookup pools, scheduler, crossbars, decision stage and engine sit at the die center, in a
# column that takes the place of the middle vertical channel from the south strip to the north
# strip and crosses the center channel there. In a center channel 27.54 um high along the whole
# die they spread over 520 um, and a cut across the channel carried up to 2,244 of their own nets
# for about 1,240 horizontal tracks (learner-c10). In the column their nets cross the vertical
# layers of a 60 um wide box, and the center channel goes back to the 12 um of a channel, left to
# the crossbar trunks and their buffers. The column is filled to 50%, as the center channel was.
set center_fill 0.50
set column_height [expr {2 * $bank_height + $strip}]
set column_rows [expr {[dict get $unit_area center] / $center_fill / $column_height}]
set middle [expr {ceil(($column_rows + 2 * $halo) / $column_step) * $column_step}]
set channels [list $channel $middle $channel]
set die_width [expr {2 * $margin + 4 * $bank_width + [tcl::mathop::+ {*}$channels]}]
set row_length [expr {$die_width - 2 * $inset_x}]

# Size the strips and the center channel
# The south strip lies between the partitions and the die edge, so it is no channel. The north
# strip keeps only the register port.
set south_units [tcl::mathop::+ {*}[lmap unit {result_group0 result_group1 result_group2 result_group3 results} {dict get $unit_area $unit}]]
set south_strip [sized_strip $south_units $row_length [expr {$inset_y + $halo}] $strip 0.25]
set center_channel $strip
set north_units [dict get $unit_area register_port]
set north_strip [sized_strip $north_units $row_length [expr {$inset_y + $halo}] $strip $fill_limit]
foreach {name width area units} [list "south strip" $south_strip $south_units results \
  "north strip" $north_strip $north_units "register port"] {
  set note ""
  if {$width > 12.0} {
    set note ", wider than the plan's 12 um"
  }
  puts [format "floorplan: %s %.3f um for %.0f um2 of %s%s" $name $width $area $units $note]
}
puts [format "floorplan: center column %.3f x %.3f um for %.0f um2 of lookup units and engine, wider than the 12 um channel limit" \
  $middle $column_height [dict get $unit_area center]]
puts [format "floorplan: center channel %.3f um" $center_channel]
set die_height [expr {$south_strip + $center_channel + $north_strip + 2 * $bank_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
source $tech_dir/tracks.tcl

set die_area [expr {$die_width * $die_height}]
set core_area [expr {($die_width - 2 * $inset_x) * ($die_height - 2 * $inset_y)}]
puts [format "floorplan: vertical channels %s um, north strip %.3f um, margins %.3f um" \
  [join [lmap width $channels {format %.3f $width}] ", "] $north_strip $margin]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um (%.0f um2)" \
  $die_width $die_height $die_area \
  [expr {$die_width - 2 * $inset_x}] [expr {$die_height - 2 * $inset_y}] $core_area]

# West edge of a partition column, and of the vertical channel east of a column
proc column_left {column} {
  global margin bank_width channels
  expr {$margin + $column * $bank_width + [tcl::mathop::+ 0.0 {*}[lrange $channels 0 [expr {$column - 1}]]]}
}
proc channel_left {column} {
  global bank_width
  expr {[column_left $column] + $bank_width}
}

# Place the partitions in two rows of four
# The south row is R0 and the north row MX, so both port edges face the center channel.
# Partitions 0 to 3 run west to east in the south row, 4 to 7 in the north row.
set south_y $south_strip
set north_y [expr {$south_strip + $bank_height + $center_channel}]
dict for {index inst} $banks {
  set column [expr {$index % 4}]
  set x [column_left $column]
  if {$index < 4} {
    set y $south_y
    set orient R0
  } else {
    set y $north_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# Stop on a partition pin off the top's M5 tracks
set m5_grid [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
set off_track 0
dict for {index inst} $banks {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found && [lsearch -sorted -integer -exact $m5_grid $pin_x] < 0} {
      incr off_track
    }
  }
}
if {$off_track} {
  error "floorplan: $off_track partition pins lie between the top's M5 tracks"
}
puts "floorplan: every partition pin on an M5 track of the top"

# Keep standard cells off the partition edges
# The keep-out leaves the partitions' M5 pins free for access from the channel.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Compare the top's cells with the rows left in the channels
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set top_area [expr {$cell_area + $scan_area}]
puts [format "floorplan: top cells %.0f um2 synthesized, %.0f um2 with scan flops" $cell_area $top_area]
puts [format "floorplan: rows in channels, strips and margins %.0f um2, %.1f%% filled by the top's cells" \
  $row_area [expr {100.0 * $top_area / $row_area}]]
if {$top_area > 0.6 * $row_area} {
  error "floorplan: the top's cells need more than 60% of the channel rows; widen the channels"
}

# Place pins on a track, at the edge
# Pins on the north and south edges are on M5. The metadata bus pins are on M6, the layer that
# carries the bus over the north row.
proc edge_pin {name edge position} {
  global die_width die_height
  switch $edge {
    south {
      set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M5 -location [list $x 0.192] -pin_size {0.024 0.384} -force_to_die_boundary
    }
    north {
      set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.192}]] \
        -pin_size {0.024 0.384} -force_to_die_boundary
    }
    west {
      set y [expr {0.016 + round(($position - 0.016) / 0.064) * 0.064}]
      place_pin -pin_name $name -layer M6 -location [list 0.192 $y] -pin_size {0.384 0.032} -force_to_die_boundary
    }
    east {
      set y [expr {0.016 + round(($position - 0.016) / 0.064) * 0.064}]
      place_pin -pin_name $name -layer M6 -location [list [expr {$die_width - 0.192}] $y] \
        -pin_size {0.384 0.032} -force_to_die_boundary
    }
  }
}

# List a bus's bits in order
proc bits {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# South edge: results west, descriptors at the middle, notifications east
# The descriptor pins are centered under the lookup pools at the die center.
set south [concat res_valid [bits res_data 32] desc_ready desc_valid [bits desc_data 128] \
  ntf_valid ntf_ready [bits ntf_data 96]]
set pitch 1.2
set start [expr {$die_width / 2 - ([lsearch $south desc_valid] + 64) * $pitch}]
set index 0
foreach name $south {
  edge_pin $name south [expr {$start + $index * $pitch}]
  incr index
}
puts [format "floorplan: %d pins on the south edge from x = %.1f um, %.1f um apart" [llength $south] $start $pitch]

# North edge: register port west of core_clk, resets and scan east of it
set west_of_clock [concat [bits reg_rdata 32] reg_ack [bits reg_wdata 32] [bits reg_addr 12] reg_write reg_req \
  cfg_rst_n cfg_clk]
set east_of_clock [concat core_rst_n scan_mode scan_en [bits scan_in 8] [bits scan_out 8]]
set pitch 1.5
set center [expr {$die_width / 2}]
edge_pin core_clk north $center
set index 0
foreach name [lreverse $west_of_clock] {
  edge_pin $name north [expr {$center - (2 + $index) * $pitch}]
  incr index
}
set index 0
foreach name $east_of_clock {
  edge_pin $name north [expr {$center + (2 + $index) * $pitch}]
  incr index
}
puts [format "floorplan: %d pins on the north edge, core_clk at x = %.1f um" \
  [expr {1 + [llength $west_of_clock] + [llength $east_of_clock]}] $center]

# Metadata bus: west and east edges, across the north row's outer band
# Bit 0 is lowest, and the band ends 2 um below the north strip.
set pitch 0.128
set top [expr {$die_height - $north_strip - 2.0}]
for {set bit 0} {$bit < 512} {incr bit} {
  set y [expr {$top - (511 - $bit) * $pitch}]
  edge_pin "md_in\[$bit\]" west $y
  edge_pin "md_out\[$bit\]" east $y
}
puts [format "floorplan: md_in and md_out from y = %.1f to %.1f um on M6" [expr {$top - 511 * $pitch}] $top]

# Regions for the units
# Global placement keeps each unit inside its region, so the units take the places the data flow
# gives them: the result buffer and the descriptor input in the south strip, the lookup pools,
# scheduler, crossbars, decision, engine and failed-insert filter in the center column, the
# register port in the north strip, and each metadata bus stage at the bus band of its vertical
# channel. The placer treats a region as one rectangle, so each has one box.
proc add_region {name x1 y1 x2 y2} {
  global block dbu unit_members
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  odb::dbStringProperty_create $region members [dict get $unit_members $name]
}

set south_top [expr {$south_y + $bank_height}]
set north_top [expr {$north_y + $bank_height}]
set band_bottom [expr {$top - 511 * 0.128 - 2.0}]

# Give each group of result slots a box of its own
# The words of every slot are read into registers beside the buffer's own logic, so with the slots
# spread along the strip each cut across it carried some 3,500 nets (learner-c6). Each group
# reads its eight slots where they stand and passes one share of the words on. Groups 0 and 1
# stand west of the buffer's own logic and groups 2 and 3 east of it. Every box is filled to 45%,
# since at 60% and 55% the south strip kept 13,779 violations after detailed routing
# (learner-r16), most of them in these boxes.
set group_fill 0.45
set group_rows [expr {$south_y - $inset_y - $halo}]
set group_widths [lmap group {0 1 2 3} {expr {[dict get $unit_area result_group$group] / $group_fill / $group_rows}}]
set middle_width [expr {[dict get $unit_area results] / $group_fill / $group_rows}]
set middle_west [expr {$die_width / 2 - $middle_width / 2}]
set group_lefts [list [expr {$middle_west - [lindex $group_widths 1] - [lindex $group_widths 0]}] \
  [expr {$middle_west - [lindex $group_widths 1]}] [expr {$middle_west + $middle_width}] \
  [expr {$middle_west + $middle_width + [lindex $group_widths 2]}]]
foreach group {0 1 2 3} {
  set left [lindex $group_lefts $group]
  add_region result_group$group $left 0 [expr {$left + [lindex $group_widths $group]}] $south_y
  puts [format "floorplan: result slot group %d from x = %.1f to %.1f um" $group $left [expr {$left + [lindex $group_widths $group]}]]
}

# Keep the buffer's own logic and the descriptor input between the groups
# With a box over the whole strip they spread into group 2's box, which global placement then
# filled to about 95% from x = 300 to 375 um. Global routing found some 42,000 of overflow in
# the strip and over the partitions beside it there (learner-r6). The placer fills each region
# on its own, so regions must not overlap.
add_region results $middle_west 0 [expr {$middle_west + $middle_width}] $south_y
add_region center [channel_left 1] $south_y [expr {[channel_left 1] + $middle}] $north_top
add_region register_port 0 $north_top $die_width $die_height
foreach {stage column} {1 0 2 2} {
  set left [channel_left $column]
  add_region md_stage$stage $left $band_bottom [expr {$left + $channel}] $north_top
}

# Compare each region's rows with the cells of its units
proc overlap {a1 a2 b1 b2} {
  expr {max(0.0, min($a2, $b2) - max($a1, $b1))}
}
foreach region [$block getRegions] {
  set members [[odb::dbStringProperty_find $region members] getValue]
  set rows 0.0
  foreach row [$block getRows] {
    set r [$row getBBox]
    foreach box [$region getBoundaries] {
      set rows [expr {$rows + [overlap [um [$r xMin]] [um [$r xMax]] [um [$box xMin]] [um [$box xMax]]] \
        * [overlap [um [$r yMin]] [um [$r yMax]] [um [$box yMin]] [um [$box yMax]]]}]
    }
  }
  set cells [dict get $unit_area [$region getName]]
  puts [format "floorplan: region %-9s rows %6.0f um2, cells with scan flops %6.0f um2 (%.0f%%): %s" \
    [$region getName] $rows $cells [expr {100.0 * $cells / $rows}] $members]
}

# Check that every port has its pin
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

save_stage 2_floorplan
