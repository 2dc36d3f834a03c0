# Port-register clock skew ECO of the routed top, in OpenSTA: choose the clock buffers to swap
# The routed tree can leave port registers farther from the mean clock arrival at FF than at SS
# (learner-r50: +52.2 ps at FF, +32.7 ps at SS under one leaf of tap 1's south tree, behind 24 ps
# of wire to the leaf buffer), since wire delay scales less between corners than cell delay.
# Every cell of ASAP7 has the same outline and pins at each threshold voltage, so a clock buffer
# swapped to another Vt needs no new placement or routing, and the route's extraction stays
# valid. This session reads the final netlist and SPEF at SS, TT and FF, and while a port
# register lies beyond TARGET of the mean at any corner, swaps the clock buffer nearest to it that
# is not yet swapped: a late register's to a faster Vt (L to SL, R to L), an early one's to a
# slower one (SL to L, L to R). A swap is refused if it would take another port register of the
# buffer's subtree beyond TARGET on the other side at any corner. The swaps are written to
# final.swaps, one "instance master" a line, for apply_swaps_learner.tcl.

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/reference_learner.tcl
set out $::env(OUT_DIR)
set reports $out/reports
set target $::env(TARGET)
sta::set_thread_count $::env(THREADS)
suppress_msg 1111
suppress_msg 1212
suppress_msg 1140

set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $out/final.v
link_design $::env(DESIGN)
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_constraints "final, before the skew ECO"

# The registers on port paths, as flow/port_skew_learner.tcl finds them
set port_cells [dict create]
foreach pin [concat [sta::find_fanout_pins [sta::get_port_pins_error from [all_inputs -no_clocks]] 1 1 0 0 0 0] \
               [sta::find_fanin_pins [sta::get_port_pins_error to [all_outputs]] 1 1 0 0 0 0]] {
  dict set port_cells [sta::get_full_name [$pin instance]] 1
}

# Each port register's distance from the mean at each corner, in ps: {pin name} -> {corner ps}
proc distances {} {
  global port_cells corners
  set all [::clock_arrival::latencies {vtep_bank fakeram_256x128}]
  set sum [dict create]
  set count 0
  dict for {pin by_corner} [dict get $all core_clk] {
    incr count
    foreach corner $corners {
      if {![dict exists $by_corner $corner]} {
        error "flow: [sta::get_full_name $pin] has no latency at $corner"
      }
      if {![dict exists $sum $corner]} {
        dict set sum $corner 0.0
      }
      dict set sum $corner [expr {[dict get $sum $corner] + [dict get $by_corner $corner] * 1e12}]
    }
  }
  set result [dict create]
  dict for {pin by_corner} [dict get $all core_clk] {
    if {![dict exists $port_cells [sta::get_full_name [$pin instance]]]} {
      continue
    }
    set row {}
    foreach corner $corners {
      lappend row $corner [expr {[dict get $by_corner $corner] * 1e12 - [dict get $sum $corner] / $count}]
    }
    dict set result [sta::get_full_name $pin] $row
    set ::pin_of([sta::get_full_name $pin]) $pin
  }
  return $result
}

# The clock buffers from a register's clock pin up to the clock port, nearest first
proc clock_path {pin_name} {
  set path {}
  set pin $::pin_of($pin_name)
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend path [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      break
    }
  }
  return $path
}

# The master of the other Vt, or "" where there is none in that direction
proc swapped_master {master late} {
  if {$late} {
    set map {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_L}
  } else {
    set map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  }
  foreach {from to} $map {
    if {[string match *$from $master]} {
      set new [string range $master 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$new]]} {
        return $new
      }
      return ""
    }
  }
  return ""
}

# The port registers clocked through a cell
# The walk goes down the tree's nets through buffers, inverters and clock gates, and stops at the
# other cells' pins, so it never leaves the clock network.
proc subtree_registers {cell} {
  global port_cells
  set found {}
  set cells [list $cell]
  while {[llength $cells]} {
    set cells [lassign $cells next]
    foreach out [get_pins -of_objects [get_cells $next] -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        set master [get_name [get_lib_cells -of_objects $inst]]
        if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {ICG*} $master]} {
          lappend cells [get_full_name $inst]
        } elseif {[dict exists $port_cells [get_full_name $inst]]} {
          lappend found [get_full_name $load]
        }
      }
    }
  }
  return $found
}

set touched [dict create]
set swaps {}
set refused [dict create]
for {set round 1} {$round <= 24} {incr round} {
  set now [distances]
  # The register farthest beyond the target at any corner, not yet given up
  set worst ""
  set worst_excess 0.0
  dict for {name row} $now {
    if {[dict exists $refused $name]} {
      continue
    }
    foreach {corner distance} $row {
      set excess [expr {abs($distance) - $target}]
      if {$excess > $worst_excess} {
        set worst $name
        set worst_excess $excess
        set worst_late [expr {$distance > 0}]
        set worst_corner $corner
      }
    }
  }
  if {$worst eq ""} {
    break
  }
  puts [format "eco: round %d, %s %+.1f ps beyond %.2f at %s" $round $worst \
    [expr {$worst_late ? $worst_excess : -$worst_excess}] $target $worst_corner]
  set done 0
  foreach cell [clock_path $worst] {
    if {[dict exists $touched $cell]} {
      continue
    }
    set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
    set new [swapped_master $master $worst_late]
    if {$new eq ""} {
      continue
    }
    # The other side: no port register under this cell may already be within 4 ps of the target
    # on the side that the swap moves it towards.
    set blocked 0
    foreach reg [subtree_registers $cell] {
      foreach {corner distance} [dict get $now $reg] {
        if {($worst_late && $distance < -($target - 4.0)) || (!$worst_late && $distance > $target - 4.0)} {
          set blocked 1
        }
      }
    }
    if {$blocked} {
      puts "eco: $cell not swapped, another port register under it would go beyond the target"
      break
    }
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$new] 0]
    dict set touched $cell 1
    lappend swaps [list $cell $new]
    puts "eco: $cell $master -> $new"
    set done 1
    break
  }
  if {!$done} {
    puts "eco: no clock buffer left to swap for $worst"
    dict set refused $worst 1
  }
}

# Report the result at each corner
set now [distances]
foreach corner $corners {
  set widest 0.0
  set over 0
  dict for {name row} $now {
    set distance [dict get $row $corner]
    if {abs($distance) > abs($widest)} {
      set widest $distance
      set widest_name $name
    }
    if {abs($distance) > 0.05 * 941.0} {
      incr over
    }
  }
  puts [format "report: skew ECO %s widest %+.1f ps at %s, %d over 47.05 ps" $corner $widest $widest_name $over]
}
set fh [open $out/final.swaps w]
foreach swap $swaps {
  puts $fh [join $swap " "]
}
close $fh
puts "report: skew ECO swapped [llength $swaps] clock buffers ([dict size $refused] port registers left beyond [format %.2f $target] ps)"
