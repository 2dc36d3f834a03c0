# Nets across the top's strips

# Count the signal nets whose pins lie on both sides of a north-south cut, every 40 um, by where
# their pins lie: all in the south strip, all in the center channel, all in the north strip, or
# spread over more than one of them. In the south strip, the center channel and the spread nets,
# the nets are also counted by the units that drive and load them, at the cut that carries the most.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_bottom [[[$block findInst u_bank0] getBBox] yMin]
set south_top [[[$block findInst u_bank0] getBBox] yMax]
set north_bottom [[[$block findInst u_bank4] getBBox] yMin]
set north_top [[[$block findInst u_bank4] getBBox] yMax]
set slack [expr {2 * $dbu}]
set die_width [[$block getDieArea] xMax]

# Collect each net's pin box and units
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    lappend xs $x
    lappend ys $y
    set unit [lindex [split [[$iterm getInst] getName] /] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
    if {[$iterm isOutputSignal]} {
      set driver $unit
    } else {
      dict set loads $unit 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    set driver port
  }
  if {[llength $xs] < 2} {
    continue
  }
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  if {$y_high < $south_bottom + $slack} {
    set place south
  } elseif {$y_low > $south_top - $slack && $y_high < $north_bottom + $slack} {
    set place center
  } elseif {$y_low > $north_top - $slack} {
    set place north
  } else {
    set place spread
  }
  lappend nets [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $place "$driver -> [join [lsort [dict keys $loads]] ,]"]
}

# Count at each cut
set worst [dict create south {0 -1} center {0 -1} spread {0 -1}]
for {set cut [expr {40 * $dbu}]} {$cut < $die_width} {incr cut [expr {40 * $dbu}]} {
  set counts [dict create south 0 center 0 north 0 spread 0]
  foreach net $nets {
    lassign $net x_low x_high place
    if {$x_low < $cut && $x_high > $cut} {
      dict incr counts $place
    }
  }
  dict for {place best} $worst {
    if {[dict get $counts $place] > [lindex $best 1]} {
      dict set worst $place [list $cut [dict get $counts $place]]
    }
  }
  puts [format "cuts: x = %3.0f um, south strip %5d, center channel %5d, north strip %5d, spread %5d" \
    [expr {double($cut) / $dbu}] {*}[dict values $counts]]
}

# Count the nets of the south strip, the center channel and those spread over more than one area
# at the cut that carries the most of them, by the units that drive and load them
dict for {place best} $worst {
  set worst_cut [lindex $best 0]
  set units [dict create]
  foreach net $nets {
    lassign $net x_low x_high net_place key
    if {$net_place eq $place && $x_low < $worst_cut && $x_high > $worst_cut} {
      dict incr units $key
    }
  }
  puts [format "cuts: %s at x = %.0f um by driving and loading units" $place [expr {double($worst_cut) / $dbu}]]
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    if {$count >= 20} {
      puts [format "cuts: %5d %s" $count $key]
    }
  }
}
