# Partition floorplan

source $::env(FLOW_DIR)/common.tcl
load_design netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Measure the synthesized netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set twin [$db findMaster $scan_twin($name)]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
if {[llength $srams] != 4} {
  error "floorplan: expected 4 SRAMs, found [llength $srams]"
}

# Size the core for the target utilization
# Placement repair and the scan_en tree add about 8% to the scan netlist's cell area, and tap
# cells come to about four a row (end caps at every SRAM channel), both as measured on placed runs.
set utilization 0.52
set repair_allowance 0.08
set tap_area 0.02916
set taps_per_row 4
set aspect [expr {125.0 / 127.0}]
set placed_area [expr {($cell_area + $scan_area) * (1 + $repair_allowance)}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area * $aspect) / $row_height)}]
set taps [expr {$rows * $taps_per_row}]
set core_area [expr {$core_area + $taps * $tap_area / $utilization}]

# Snap the core to whole sites and rows
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width / 4) * 4 * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tech_dir/tracks.tcl

puts [format "floorplan: std cells %.1f um2, scan swap +%.1f um2, allowance %.0f%%, macros %.1f um2" \
  $cell_area $scan_area [expr {100 * $repair_allowance}] $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, expected utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($placed_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

# Place the SRAMs along the south edge in two facing pairs
# Ways 0 and 2 are mirrored so their pin columns face ways 1 and 3 across a logic channel. All four
# are also flipped top to bottom, which puts the read data pins (the macro's lowest pins) next to the
# port band, where correction, compare and the response register sit.
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set channel [expr {($core_width - 4 * $sram_width) / 2}]
if {$channel < 20} {
  error "floorplan: pin channels of [format %.1f $channel] um are too narrow for correction and compare"
}
set left $margin
set bottom $margin
set sram_x [list $left \
  [expr {$left + $sram_width + $channel}] \
  [expr {$left + 2 * $sram_width + $channel}] \
  [expr {$left + 3 * $sram_width + 2 * $channel}]]
set sram_orient {R180 MX R180 MX}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {u_way(\d)} $name -> way]} {
    error "floorplan: SRAM $name is not under a u_way wrapper"
  }
  place_macro -macro_name $name -location [list [lindex $sram_x $way] $bottom] \
    -orientation [lindex $sram_orient $way]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: way %d %s at (%.3f, %.3f) %s" $way $name \
    [lindex $sram_x $way] $bottom [lindex $sram_orient $way]]
}
puts [format "floorplan: pin channels %.2f um, port band %.2f um" $channel [expr {$core_height - $sram_height}]]

# Check the SRAMs lie inside the core and clear of each other
set core [$block getCoreArea]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $srams {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep standard cells off the SRAM edges
# Rows are cut back around each SRAM, which leaves room for pin access on M4.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
puts [format "floorplan: %.1f um keep-out around each SRAM, %d rows" $halo [llength [$block getRows]]]

# Order the ports along the north edge
# Response outputs take the middle of the edge, next to core_clk, because the response register
# gathers the data of all four ways. Request inputs take both ends, split by bit, with their narrow
# control ports next to the outputs.
set widths [dict create]
foreach term [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$term getName] -> bus]} {
    dict incr widths $bus
  }
}
set keyed {}
set narrow 0
foreach term [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  set bterm [$block findBTerm $term]
  if {$term eq "core_clk" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set spread 0.0
  if {[regexp {^(\w+)\[(\d+)\]$} $term -> bus bit] && [dict get $widths $bus] >= 16} {
    set spread [expr {2.0 * ($bit + 0.5) / [dict get $widths $bus] - 1.0}]
  } else {
    set spread [expr {[incr narrow] % 2 ? -0.01 : 0.01}]
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set position [expr {0.4 * $spread}]
  } else {
    set position [expr {($spread < 0 ? -0.4 : 0.4) + 0.6 * $spread}]
  }
  lappend keyed [list $position $term]
}
set ordered [lsort -real -index 0 $keyed]
set names {}
foreach entry $ordered {
  if {[lindex $entry 0] < 0} {
    lappend names [lindex $entry 1]
  }
}
lappend names core_clk
foreach entry $ordered {
  if {[lindex $entry 0] >= 0} {
    lappend names [lindex $entry 1]
  }
}

# Place the pins on M5 tracks, with core_clk at the center of the edge
set pitch 0.048
set offset 0.012
set count [llength $names]
set span [expr {$core_width - 4.0}]
set step [expr {floor($span / $count / $pitch) * $pitch}]
set center [expr {$die_width / 2}]
set start [expr {$center - [lsearch $names core_clk] * $step}]
if {$start < 1.0 || $start + ($count - 1) * $step > $die_width - 1.0} {
  error "floorplan: the pins do not fit the edge around core_clk"
}
set index 0
foreach name $names {
  set x [expr {$start + $index * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.192}]] \
    -pin_size {0.024 0.384} -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d pins on M5 along the north edge, %.3f um apart" $count $step]

save_stage 2_floorplan
