# Top scan chain stitching

source $::env(FLOW_DIR)/common.tcl
load_design 6_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Collect the top's scan flops with their placed centers
set twins [lsort -unique [lmap {plain twin} [array get scan_twin] {set twin}]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
if {![llength $flops]} {
  error "stitch: no scan flops"
}

# Split the flops into one segment for each partition
# The flops are cut into four columns of equal count from west to east, and each column into a
# southern half for the south row's partition and a northern half for the north row's.
set per_column [expr {int(ceil([llength $flops] / 4.0))}]
set by_x [lsort -real -index 1 $flops]
set segments [dict create]
for {set column 0} {$column < 4} {incr column} {
  set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
  set by_y [lsort -real -index 2 $members]
  set half [expr {[llength $by_y] / 2}]
  dict set segments $column [lrange $by_y 0 [expr {$half - 1}]]
  dict set segments [expr {$column + 4}] [lrange $by_y $half end]
}

# Insert each segment between scan_in[i] and the partition's scan input
# Each segment runs in serpentine strips 5 um deep, from its far side towards the partition's
# scan_in pin, so its last flop lies next to the partition.
set strip 5.0
set total 0.0
dict for {index members} $segments {
  set bank [$block findInst u_bank$index]
  set bank_pin [$bank findITerm scan_in]
  if {$index < 4} {
    set pin_y [expr {[[$bank getBBox] yMax] / double($dbu)}]
  } else {
    set pin_y [expr {[[$bank getBBox] yMin] / double($dbu)}]
  }

  set rows [dict create]
  foreach flop $members {
    lassign $flop inst x y
    dict lappend rows [expr {int(abs($y - $pin_y) / $strip)}] [list $inst $x]
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 0}]
    set eastward [expr {!$eastward}]
  }

  # Move the partition's scan input from scan_in[i] to the segment's first flop
  set previous [$bank_pin getNet]
  $bank_pin disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "stitch: [$inst getName] drives nothing"
    }
  }
  $bank_pin connect $previous

  set length 0.0
  for {set step 1} {$step < [llength $order]} {incr step} {
    lassign [center [lindex $order [expr {$step - 1}]]] x1 y1
    lassign [center [lindex $order $step]] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set total [expr {$total + $length}]
  puts [format "stitch: chain %d: %d top flops, then u_bank%d, %.0f um between neighbours" \
    $index [llength $order] $index $length]
}
puts [format "stitch: %d top flops in 8 chains, %.0f um between neighbours" [llength $flops] $total]

save_stage 7_stitch
