# Channel utilization of the placed top

source $::env(FLOW_DIR)/common.tcl
load_design 9_placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Find the partition rows and columns
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend xs [list [um [$box xMin]] [um [$box xMax]]]
    lappend ys [list [um [$box yMin]] [um [$box yMax]]]
  }
}
set columns [lsort -unique -real -index 0 $xs]
set bank_rows [lsort -unique -real -index 0 $ys]
if {[llength $columns] != 4 || [llength $bank_rows] != 2} {
  error "channels: expected 4 columns and 2 rows of partitions"
}
lassign [lindex $bank_rows 0] south_bottom south_top
lassign [lindex $bank_rows 1] north_bottom north_top
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Name the areas between the partitions
set areas [list \
  [list south_strip 0 0 $die_width $south_bottom] \
  [list center_channel 0 $south_top $die_width $north_bottom] \
  [list north_strip 0 $north_top $die_width $die_height] \
  [list west_margin 0 $south_bottom [lindex $columns 0 0] $north_top] \
  [list east_margin [lindex $columns 3 1] $south_bottom $die_width $north_top]]
foreach {row bottom top} [list south $south_bottom $south_top north $north_bottom $north_top] {
  for {set column 0} {$column < 3} {incr column} {
    lappend areas [list ${row}_channel[expr {$column + 1}] \
      [lindex $columns $column 1] $bottom [lindex $columns [expr {$column + 1}] 0] $top]
  }
}

proc overlap {a1 a2 b1 b2} {
  expr {max(0.0, min($a2, $b2) - max($a1, $b1))}
}

# Sum the rows and the top's cells in each area
set rows [dict create]
set cells [dict create]
foreach area $areas {
  dict set rows [lindex $area 0] 0.0
  dict set cells [lindex $area 0] 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $areas {
    lassign $area name x1 y1 x2 y2
    set shared [expr {[overlap [um [$box xMin]] [um [$box xMax]] $x1 $x2] * [overlap [um [$box yMin]] [um [$box yMax]] $y1 $y2]}]
    dict set rows $name [expr {[dict get $rows $name] + $shared}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}]
  set y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2}]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  foreach area $areas {
    lassign $area name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      dict set cells $name [expr {[dict get $cells $name] + $size}]
      break
    }
  }
}

# Report each area and the total
set report [open $reports/placed.channels.rpt w]
set line [format "%-16s %8s %8s %9s %9s %6s" area width_um height_um rows_um2 cells_um2 util]
puts $report $line
puts "channels: $line"
set all_rows 0.0
set all_cells 0.0
foreach area $areas {
  lassign $area name x1 y1 x2 y2
  set used [dict get $cells $name]
  set free [dict get $rows $name]
  set all_rows [expr {$all_rows + $free}]
  set all_cells [expr {$all_cells + $used}]
  set line [format "%-16s %8.2f %8.2f %9.0f %9.0f %5.1f%%" $name [expr {$x2 - $x1}] [expr {$y2 - $y1}] \
    $free $used [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
  puts $report $line
  puts "channels: $line"
}
set line [format "%-16s %8s %8s %9.0f %9.0f %5.1f%%" total - - $all_rows $all_cells [expr {100.0 * $all_cells / $all_rows}]]
puts $report $line
puts "channels: $line"

# Check that each metadata bus stage lies in its vertical channel
foreach {stage area} {1 north_channel1 2 north_channel3} {
  lassign [lsearch -inline -index 0 $areas $area] name x1 y1 x2 y2
  set inside 0
  set outside 0
  foreach inst [$block getInsts] {
    if {![string match u_md_stage$stage/* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      incr inside
    } else {
      incr outside
    }
  }
  set line "u_md_stage$stage: $inside cells in $area, $outside outside"
  puts $report $line
  puts "channels: $line"
}
close $report
