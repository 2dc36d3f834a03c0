# Trial of a setup repair of the routed top by threshold-voltage swaps alone, in OpenSTA
# Not a stage of the flow: make learner-vt-setup-trial runs it on the final netlist and SPEF and
# changes no database. Every cell on the data part of the SS paths that miss setup goes from L or R
# to SL, for ROUNDS rounds of the PATHS worst endpoints; registers, clock gates, the partitions,
# the SRAMs and ties are left (a path's points are its data part, so no clock buffer is among
# them). ASAP7's cells keep outline and pins at every Vt, so no placement or routing changes.
# Swapped cells on paths that then miss hold at FF or SS go back to their old Vt. The swaps are
# written to OUT, one "instance master" a line.
source $::env(TECH_DIR)/tech.tcl
sta::set_thread_count $::env(THREADS)
suppress_msg 1111
suppress_msg 1212
suppress_msg 1140
define_corners SS FF
foreach corner {SS FF} { foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib } }
read_verilog $::env(NETLIST)
link_design vtep_learner
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)

proc figures {tag} {
  set ss [sta::find_scene SS]
  set ff [sta::find_scene FF]
  puts [format "vt: %s setup SS %.1f ps TNS %.1f ns, hold FF %.1f ps, hold SS %.1f ps" $tag \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]/1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_scene $ff min]] [sta::time_sta_ui [sta::worst_slack_scene $ss min]]]
}
proc faster {master} {
  foreach {from to} {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} {
    if {[string match *$from $master]} { return [string range $master 0 end-[string length $from]]$to }
  }
  return ""
}
proc skip {master} {
  foreach p {*DFF* *SDF* *DHL* *DLL* *ICG* *ASYNC* vtep_bank fakeram* TIE*} { if {[string match $p $master]} { return 1 } }
  return 0
}
figures before
set original [dict create]
for {set round 1} {$round <= $::env(ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count $::env(PATHS) -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set picked [dict create]
  foreach e $ends {
    foreach p [get_property $e points] {
      set pin [get_property $p pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {[dict exists $original $name] || [dict exists $picked $name]} continue
      set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
      if {[skip $master]} continue
      set new [faster $master]
      if {$new eq ""} continue
      dict set picked $name [list $master $new]
    }
  }
  if {![dict size $picked]} break
  dict for {name pair} $picked {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $pair 1]] 0]
    dict set original $name [lindex $pair 0]
  }
  figures "round $round ([llength $ends] paths, [dict size $picked] cells)"
}
# Undo swaps on hold paths that now fail
for {set round 1} {$round <= 6} {incr round} {
  set undone 0
  foreach corner {FF SS} {
    foreach e [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
      foreach p [get_property $e points] {
        set pin [get_property $p pin]
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set name [get_full_name $inst]
        if {[dict exists $original $name]} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $original $name]] 0]
          dict unset original $name
          incr undone
        }
      }
    }
  }
  figures "hold round $round ($undone undone)"
  if {!$undone} break
}
puts "vt: [dict size $original] cells swapped to SLVT"
report_checks -corner SS -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(REPORT)
set fh [open $::env(OUT) w]
dict for {name master} $original { puts $fh "$name [faster $master]" }
close $fh
