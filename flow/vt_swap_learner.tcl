# Setup repair by threshold-voltage swaps, for OpenROAD and OpenSTA sessions of the top
# Every ASAP7 cell has the same outline and pins at each threshold voltage, so a swap needs no
# placement or routing, and a routed layout's extraction stays valid. The cells on the data part of
# the paths that miss setup at the slow corner go from LVT or RVT to SLVT, round by round over the
# worst endpoints. Registers, latches, clock gates, the partitions, the SRAMs and ties keep their
# Vt, and a path's points are its data part, so no clock buffer is swapped. The architecture gives
# SLVT only by repair and at most 35% of cells; the swaps stop at the share that the caller names.
# On learner-r51's route, four rounds of 3,000 endpoints took the worst setup from -214.0 to
# -179.7 ps and TNS from -84.9 to -26.2 ns, with 6,204 cells (learner-e6).

proc vt_faster {master} {
  foreach {from to} {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc vt_kept {master} {
  foreach pattern {*DFF* *SDF* *DHL* *DLL* *ICG* *ASYNC* vtep_bank fakeram* TIE* TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Standard cells and SLVT cells now, taps and fill aside, as scripts/vt_mix.py counts them
proc vt_counts {} {
  set total 0
  set slvt 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master found vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr total
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

proc vt_figures {tag corner hold_corners} {
  set scene [sta::find_scene $corner]
  set line [format "flow: vt %s: setup %s %.1f ps, TNS %.1f ns" $tag $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] / 1000.0}]]
  foreach hold_corner $hold_corners {
    append line [format ", hold %s %.1f ps" $hold_corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $hold_corner] min]]]
  }
  puts $line
}

# Swap for setup at CORNER: up to ROUNDS rounds of the PATHS worst missing endpoints, while SLVT stays
# within SHARE of the cells. Returns {instance old_master} for each swap. The cells are changed
# through the timer's own instance objects, since a hierarchical name read back by get_cells can
# miss (learner-e7: brackets in the names of the placed top's hierarchy).
proc vt_setup_swaps {corner rounds paths share {hold_corners {}}} {
  lassign [vt_counts] total slvt
  set room [expr {int(floor($share * $total)) - $slvt}]
  puts [format "flow: vt: %d of %d cells SLVT (%.1f%%), room for %d within %.0f%%" $slvt $total \
    [expr {100.0 * $slvt / $total}] $room [expr {100.0 * $share}]]
  vt_figures before $corner $hold_corners
  set original [dict create]
  for {set round 1} {$round <= $rounds && $room > 0} {incr round} {
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count $paths -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    set picked [dict create]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $original $name] || [dict exists $picked $name]} {
          continue
        }
        set master [get_property $inst ref_name]
        if {[vt_kept $master]} {
          continue
        }
        set new [vt_faster $master]
        if {$new eq "" || ![llength [get_lib_cells -quiet */$new]]} {
          continue
        }
        if {[dict size $picked] >= $room} {
          break
        }
        dict set picked $name [list $master $new]
        set ::vt_instances($name) $inst
      }
    }
    if {![dict size $picked]} {
      break
    }
    dict for {name pair} $picked {
      replace_cell $::vt_instances($name) [lindex [get_lib_cells */[lindex $pair 1]] 0]
      dict set original $name [lindex $pair 0]
    }
    incr room -[dict size $picked]
    vt_figures "round $round ([llength $ends] endpoints, [dict size $picked] cells)" $corner $hold_corners
  }
  return $original
}

# Put back the swapped cells that lie on paths missing hold at the given corners, until none does.
# Returns the swaps that stand.
proc vt_undo_for_hold {original corner hold_corners margin} {
  for {set round 1} {$round <= 6} {incr round} {
    set undone 0
    foreach hold_corner $hold_corners {
      foreach end [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 5000 -endpoint_path_count 1 \
          -slack_max $margin] {
        foreach point [get_property $end points] {
          set inst [[get_property $point pin] instance]
          if {$inst eq "NULL"} {
            continue
          }
          set name [get_full_name $inst]
          if {[dict exists $original $name]} {
            replace_cell $inst [lindex [get_lib_cells */[dict get $original $name]] 0]
            dict unset original $name
            incr undone
          }
        }
      }
    }
    vt_figures "hold round $round ($undone put back)" $corner $hold_corners
    if {!$undone} {
      break
    }
  }
  return $original
}
