# Hold repair of the top with RVT buffers, for the tree and global route stages
# Scan enable is left free here so that the shift paths along the chains get their hold buffers too.
# Only the hold buffers are left free for this round, so hold delay is not spent on fast cells.
# On learner-c25 one call of the repair stopped at -91.4 ps at FF, on scan links from the center
# column into the result buffer that had 668 ps of setup slack, and a second call on that tree met
# the margin with 837 buffers and lost no setup. The repair ends its passes early on this design,
# so it is called again until hold meets the margin or a call gains nothing. The caller estimates
# the parasitics again afterwards, from placement or from the global routes.
set other_buffers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(BUF|HB)} $name] && $name ni $hold_buffers} {
      lappend other_buffers $name
    }
  }
}
proc worst_hold {} {
  expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]],
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]])}
}
proc repair_hold {when margin} {
  global other_buffers
  unset_case_analysis [get_ports scan_en]
  set_dont_use $other_buffers
  set hold_before [worst_hold]
  puts [format "flow: hold repair %s, worst hold %.1f ps at FF and SS before it" $when $hold_before]
  for {set call 1} {$call <= 6} {incr call} {
    repair_timing -hold -hold_margin $margin
    set hold_after [worst_hold]
    puts [format "flow: hold repair %s, call %d, worst hold %.1f ps at FF and SS" $when $call $hold_after]
    if {$hold_after >= $margin - 0.5 || $hold_after <= $hold_before + 0.1} {
      break
    }
    set hold_before $hold_after
  }
  unset_dont_use $other_buffers
  set_dont_use $::dont_use
  set_case_analysis 0 [get_ports scan_en]
}
