# Reading the constraints once the parasitics are in place, and the port budgets' reference
# The constraints count every port delay from the register that at_mean_arrival picks when they are
# read: with one corner loaded, the register clocked nearest that corner's mean arrival; with
# several, the one nearest at all of them at once. The pick is made on the parasitics loaded at that
# moment. Sign-off reads the extracted parasitics first and then the constraints, in a session for
# each corner. Read before any parasitics (learner-r51's final timing read the SPEF after the
# constraints, and the global route stage read them on bare pins), the pick is the register nearest
# the mean of an unwired tree, which the wires then clock tens of ps away from the mean, and every
# input and output is timed from there. Sourced by OpenROAD and OpenSTA sessions alike.

# With several corners loaded, no register need lie at the mean at every corner at once: on the
# placed-partition trial of the tree stage (learner-e7) the pick lay 12.8 ps before the mean at SS
# and 0.7 ps before it at FF, where a session of its own picks a register within a fraction of a ps.
# Each port delay that counts from a reference is therefore moved, while the constraints are read, by
# the difference between this session's reference and the one that a session of each corner alone
# would pick, in the direction that makes the port harder at every corner: the flow's timing, and
# the hold and setup repairs that act on it, then read no input or output more easily than sign-off
# does at any corner that the session times, and exactly as sign-off does at the corner that binds.
# With one corner loaded the two picks are the same register and nothing moves.

namespace eval ::port_bound {
  variable cache {}
  variable moved {}

  # {corner ps}: the offset from the mean of the register that a session of that corner alone picks
  proc single_corner_picks {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set best {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name]} {
        continue
      }
      dict for {corner seconds} [dict get $rising $name] {
        set offset [expr {($seconds - [dict get $means $corner]) * 1e12}]
        if {![dict exists $best $corner] || abs($offset) < abs([dict get $best $corner])} {
          dict set best $corner $offset
        }
      }
    }
    return [list $name $means $best]
  }

  # {corner ps}: this session's reference offset less the single-corner pick's, for each corner
  proc differences {clock pin} {
    variable cache
    set key "[sta::get_name [sta::get_clock_error clock $clock]],[sta::get_full_name $pin]"
    if {[dict exists $cache $key]} {
      return [dict get $cache $key]
    }
    lassign [single_corner_picks $clock] name means best
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set found {}
    dict for {corner seconds} [dict get $rising $name] {
      set offset [expr {($seconds - [dict get $means $corner]) * 1e12}]
      dict set found $corner [expr {$offset - [dict get $best $corner]}]
    }
    dict set cache $key $found
    return $found
  }

  # The delay of one side of a port, moved to be no easier than sign-off's at any corner
  proc bounded {direction side delay differences} {
    set values [dict values $differences]
    set most [tcl::mathfunc::max 0.0 {*}$values]
    set least [tcl::mathfunc::min 0.0 {*}$values]
    # A reference later than sign-off's makes the inputs arrive later (easier hold, harder setup)
    # and moves the outputs' requirements later (harder hold, easier setup)
    switch -- $direction,$side {
      input,min { return [expr {$delay - $most}] }
      input,max { return [expr {$delay - $least}] }
      output,min { return [expr {$delay + $least}] }
      output,max { return [expr {$delay + $most}] }
    }
  }

  # The SDC's set_input_delay and set_output_delay, with the delay moved where a reference pin is given
  proc set_delay {direction args} {
    variable moved
    set clock ""
    set pin ""
    set sides {}
    set flags {}
    set positional {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set arg [lindex $args $i]
      switch -- $arg {
        -clock { set clock [lindex $args [incr i]]; lappend flags -clock $clock }
        -reference_pin { set pin [lindex $args [incr i]]; lappend flags -reference_pin $pin }
        -min - -max { lappend sides [string range $arg 1 end] }
        default {
          if {[string match -* $arg] && ![string is double -strict $arg]} {
            lappend flags $arg
          } else {
            lappend positional $arg
          }
        }
      }
    }
    if {$pin eq "" || [llength $positional] != 2} {
      return [::port_bound::original_$direction {*}$args]
    }
    lassign $positional delay ports
    set pin [sta::get_port_pin_error "reference_pin" $pin]
    set differences [differences $clock $pin]
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      set value [bounded $direction $side [expr {double($delay)}] $differences]
      dict set moved "$clock $direction $side" [expr {$value - $delay}]
      ::port_bound::original_$direction {*}$flags -$side $value $ports
    }
  }
}

# Read the constraints and report the reference that they picked
proc read_constraints {tag} {
  array unset ::clock_arrival::chosen
  set ::port_bound::cache {}
  set ::port_bound::moved {}
  rename ::set_input_delay ::port_bound::original_input
  rename ::set_output_delay ::port_bound::original_output
  proc ::set_input_delay {args} { ::port_bound::set_delay input {*}$args }
  proc ::set_output_delay {args} { ::port_bound::set_delay output {*}$args }
  set failed [catch {read_sdc $::env(SDC)} message options]
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::port_bound::original_input ::set_input_delay
  rename ::port_bound::original_output ::set_output_delay
  if {$failed} {
    return -options $options $message
  }
  report_port_reference $tag
  foreach clock [lsort -unique [lmap key [dict keys $::port_bound::moved] {lindex $key 0}]] {
    set parts {}
    foreach key {{input min} {input max} {output min} {output max}} {
      if {[dict exists $::port_bound::moved "$clock $key"]} {
        lappend parts [format "%s %s %+.1f ps" {*}$key [dict get $::port_bound::moved "$clock $key"]]
      }
    }
    puts "flow: $tag: $clock port delays moved to be no easier than from each corner's own reference: [join $parts {, }]"
  }
}

# For each clock, the register that the last read picked, and its clock arrival less the mean arrival
# of all the clock's registers at each corner, on the parasitics now loaded
# The offsets are kept in ::port_reference_offsets as {clock {corner ps}}.
proc report_port_reference {tag} {
  set ::port_reference_offsets [dict create]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      error "flow: reference [sta::get_full_name $pin] of $name has no rising clock arrival"
    }
    set parts {}
    dict for {corner seconds} [dict get $rising $name] {
      set offset [expr {($seconds - [dict get $means $corner]) * 1e12}]
      dict set ::port_reference_offsets $name $corner $offset
      lappend parts [format "%s %+.1f ps" $corner $offset]
    }
    set line [format "flow: %s: %s port reference %s, from the mean arrival: %s" $tag $name \
      [sta::get_full_name $pin] [join $parts ", "]]
    set key "$name,[sta::get_full_name $pin]"
    if {[dict exists $::port_bound::cache $key]} {
      set parts {}
      dict for {corner difference} [dict get $::port_bound::cache $key] {
        lappend parts [format "%s %+.1f ps" $corner $difference]
      }
      append line "; from the register that each corner alone picks: [join $parts {, }]"
    }
    puts $line
  }
}
