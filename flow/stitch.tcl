# Scan chain stitching

source $::env(FLOW_DIR)/common.tcl
load_design 6_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_in [$block findBTerm scan_in]
set scan_out [$block findBTerm scan_out]

# Collect the scan flops with their placed centers
set twins [lsort -unique [lmap {plain twin} [array get scan_twin] {set twin}]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {![llength $flops]} {
  error "stitch: no scan flops"
}

# Order the flops in a U through the placement
# The chain runs south through the west half in serpentine strips and back north through the east
# half, so both ends lie beside scan_in and scan_out at the middle of the port edge.
set strip 5.0
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set halves {}
foreach side {west east} {
  set rows [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    if {($side eq "west") != ($x < $center)} {
      continue
    }
    dict lappend rows [expr {int(($top - $y) / $strip)}] [list $inst [expr {abs($x - $center)}]]
  }
  set order {}
  set outward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$outward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 0}]
    set outward [expr {!$outward}]
  }
  lappend halves $order
}
set chain [concat [lindex $halves 0] [lreverse [lindex $halves 1]]]

# Connect scan_in, each flop's output to the next scan input, and the last flop to scan_out
set previous [$scan_in getNet]
foreach inst $chain {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}

# Drive scan_out from the chain instead of its tie cell
set tied [$scan_out getNet]
foreach iterm [$tied getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
    }
  }
}
$scan_out disconnect
odb::dbNet_destroy $tied
$scan_out connect $previous

# Report the chain length
set length 0.0
for {set index 1} {$index < [llength $chain]} {incr index} {
  set a [[lindex $chain [expr {$index - 1}]] getBBox]
  set b [[lindex $chain $index] getBBox]
  set length [expr {$length + (abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
}
puts [format "stitch: one chain of %d flops, %.0f um between neighbours" [llength $chain] $length]

# Check no endpoint is left unconstrained
# Every scan input has a driver from here on.
check_constraints stitch

save_stage 7_stitch
