# Top global routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reference_learner.tcl
source $::env(FLOW_DIR)/vt_swap_learner.tcl
set ::clock_tree_built 1

# Take the M5 obstruction out of the partition's abstract
# The global router counts M6 as a transition layer, since its vias are wide, and halves M6 over
# every macro obstruction on M5. Over the partitions that left about 4 of the 9 M6 tracks in each
# gcell for the crossbar trunks, and the nets between the column and the partitions' pins made long
# detours there. A routing blockage of the top's own is not a macro obstruction, so the stage
# reads a copy of the abstract without its M5 rectangle, puts that rectangle back over each
# partition as a blockage and reads the tree stage's design through DEF, since a database keeps
# the abstract that it was built with. The same global route of learner-c24 then had no overflow,
# against 926 in 801 gcells with the abstract as written (learner-r34).
set fh [open [string trim $::env(BLOCK_LEFS)]]
set abstract [read $fh]
close $fh
if {![regexp {\n  OBS\n.*?(    LAYER M5 ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n)} $abstract found m5_obstruction \
  obs_x1 obs_y1 obs_x2 obs_y2]} {
  error "flow: no M5 obstruction in the partition's abstract"
}
set routing_abstract $out/vtep_bank_routing.lef
set fh [open $routing_abstract w]
puts -nonewline $fh [string map [list $m5_obstruction ""] $abstract]
close $fh
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $routing_abstract
read_def $out/10_cts.def
# The clocks are needed now; the port budgets' reference is picked again once the routes are timed.
read_sdc $::env(SDC)
# DEF carries the supply connections but not the rules that make them, so the delay stages added
# below got no supply nets on learner-r35 (the final stage of learner-r37 found their 42 pins off).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
source $::env(TECH_DIR)/rc.tcl
set_dont_use $::dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Block M5 over each partition, open at its pins
# The blockage is the abstract's rectangle less the partition's own M5 pin shapes, the signal pins
# along the port edge and the supply straps that the top's via stacks land on, so the router
# still reaches every pin as it did through the abstract.
proc m5_blockage {inst x1 y1 x2 y2} {
  global block tech dbu
  set master [$inst getMaster]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  switch [$inst getOrient] {
    R0 {
      set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    MX {
      set box [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]]
    }
    default {
      error "flow: partition [$inst getName] in orientation [$inst getOrient]"
    }
  }
  odb::dbObstruction_create $block [$tech findLayer M5] {*}$box
}
set m5 [$tech findLayer M5]
set bank_master [[ord::get_db] findMaster vtep_bank]
set pin_shapes {}
foreach mterm [$bank_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $m5} {
        lappend pin_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set obs_x1 [expr {round($obs_x1 * $dbu)}]
set obs_y1 [expr {round($obs_y1 * $dbu)}]
set obs_x2 [expr {round($obs_x2 * $dbu)}]
set obs_y2 [expr {round($obs_y2 * $dbu)}]
set pieces {}
set strip_x $obs_x1
set band_y $obs_y2
foreach shape $pin_shapes {
  set band_y [expr {[lindex $shape 3] >= $obs_y2 ? min($band_y, [lindex $shape 1]) : $band_y}]
}
set straps {}
set pins {}
foreach shape $pin_shapes {
  if {[lindex $shape 3] >= $obs_y2} {
    lappend pins $shape
  } else {
    lappend straps $shape
  }
}
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap sx1 sy1 sx2 sy2
  if {$sx1 > $strip_x} {
    lappend pieces [list $strip_x $obs_y1 $sx1 $band_y]
  }
  if {$sy1 > $obs_y1} {
    lappend pieces [list $sx1 $obs_y1 $sx2 $sy1]
  }
  if {$sy2 < $band_y} {
    lappend pieces [list $sx1 $sy2 $sx2 $band_y]
  }
  set strip_x $sx2
}
lappend pieces [list $strip_x $obs_y1 $obs_x2 $band_y]
set band_x $obs_x1
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin px1 py1 px2 py2
  if {$px1 > $band_x} {
    lappend pieces [list $band_x $band_y $px1 $obs_y2]
  }
  set band_x $px2
}
lappend pieces [list $band_x $band_y $obs_x2 $obs_y2]
set blockages 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} {
    continue
  }
  foreach piece $pieces {
    m5_blockage $inst {*}$piece
    incr blockages
  }
}
puts "flow: [llength $pins] pins and [llength $straps] straps left open in $blockages M5 blockages over the partitions"

# Block the outer edge of each partition below M6
# The partition's abstract from its placed database leaves the outer 1.06 um open on M1 to M5, and
# the routed partition has wires there. The edge away from the port edge is blocked for the top's
# wires, which the abstract of the routed partition does by itself.
set band [expr {round(1.08 * $dbu)}]
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [[$inst findITerm core_clk] getAvgXY] found pin_x pin_y
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set y1 [$box yMin]
    set y2 [expr {[$box yMin] + $band}]
  } else {
    set y1 [expr {[$box yMax] - $band}]
    set y2 [$box yMax]
  }
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y1 [$box xMax] $y2
    incr blocked
  }
}
puts "flow: $blocked obstructions along the partitions' outer edges"

# Reserve part of every layer for the detailed router
# M6 and M7 carry the crossbar trunks and the metadata bus over the partitions, and M7 also holds
# the supply straps. M6 gets no reserve of its own, because over a partition the global router
# already halves M6, the layer above the partition's M5 obstruction, to leave room for vias that
# never come there. With 15% on top, a gcell over a partition offered 3 of its 8.9 tracks, and
# 8,548 of the 15,787 overflow of learner-r12 at iteration 15 was on M6 there, at a usage of 7
# tracks or less.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.15

# Take the non-default rules off the clock nets
# With overflow left after its iterations, the router took the double-spacing rule off one
# congested clock net at a time and ran all its iterations again, four times in 75 minutes on
# learner-r13, with the overflow still at 14,148. The clock nets are routed with the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "flow: non-default rule taken off $ndr_nets clock nets"

# Balance the clock roots on a first global route
# The tree stage balances its roots on placement parasitics, which make the trunk's branches and
# tap nets (280 to 410 um) about three times slower than extracted. On the routed learner-r21 the
# column's registers were then clocked about 60 ps after the result groups and metadata stages,
# and global-route parasitics read each group's mean within 24 ps of extraction. So a global
# route times the tree, delay stages ahead of each root and partition pair are added or removed
# toward the mean of the top's registers, and the global route then runs again.
proc register_pins {net depth} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$depth > 0} {
        lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet] [expr {$depth - 1}]]
      }
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      if {$depth > 0} {
        lappend pins {*}[register_pins [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}
proc arrival_sum {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return $sum
}
set insertion ""
foreach lib $corner_libs(SS) {
  if {[string match *vtep_bank* [file tail $lib]]} {
    set fh [open $lib]
    set text [read $fh]
    close $fh
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text found insertion
  }
}
if {$insertion eq ""} {
  error "flow: no clock tree path for core_clk in the partition's SS view"
}

# Time the tree on a first global route
# The clock nets take their final detours only in the later congestion iterations: after two of
# them the tap-fed roots read 519 to 552 ps at SS, after ten 587 to 677 ps (learner-r30).
global_route -congestion_iterations 10 -allow_congestion -resistance_aware
estimate_parasitics -global_routing

# Find the roots and the mean arrival of their registers
set root_pins [dict create]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(tap[0-9]+_(south|center|north)(_gates)?|md_stage[0-9]+|column|column_gates)$} $name]} {
    set pins [register_pins [[$inst findITerm Y] getNet] 24]
    if {[llength $pins]} {
      dict set root_pins $name $pins
      set total [expr {$total + [arrival_sum $pins]}]
      incr count [llength $pins]
    }
  }
}
if {!$count} {
  error "flow: no registers below the clock roots"
}
set target [expr {$total / $count}]
puts [format "flow: %d registers below %d clock roots at %.1f ps on average on the global routes (SS)" \
  $count [dict size $root_pins] $target]

# Plan the stages of each root and partition pair
set per_stage 30.0
set moves [dict create]
dict for {name pins} $root_pins {
  set mean [expr {[arrival_sum $pins] / [llength $pins]}]
  dict set moves $name [expr {int(round(($target - $mean) / $per_stage))}]
  puts [format "flow: root %s, %d registers at %.1f ps, %+d delay stages" $name [llength $pins] $mean \
    [dict get $moves $name]]
}
for {set column 0} {[$block findInst clk_tap${column}_banks] ne "NULL"} {incr column} {
  set arrival [expr {[get_property [get_pins u_bank$column/core_clk] arrival_max_rise] + $insertion}]
  set other [expr {$column + 4}]
  if {[llength [get_pins -quiet u_bank$other/core_clk]]} {
    set arrival [expr {($arrival + [get_property [get_pins u_bank$other/core_clk] arrival_max_rise] + $insertion) / 2}]
  }
  dict set moves clk_tap${column}_banks [expr {int(round(($target - $arrival) / $per_stage))}]
  puts [format "flow: partitions of column %d at %.1f ps with %.1f ps inside, %+d delay stages" $column $arrival \
    $insertion [dict get $moves clk_tap${column}_banks]]
}

# Balance the port registers at SS and FF
# The port budgets count from the mean clock arrival of all of core_clk's registers, and sign-off
# holds the registers on port paths within 5% of the period of that mean at every corner. A delay
# stage is a cell, while much of a root's delay is wire, so a balance made at SS alone moves at FF:
# on learner-r45 the column's registers read 8 ps before the mean at SS and 35 ps before it at FF,
# and the second metadata stage's 10 ps and 16 ps after it. The roots that hold port registers
# therefore get up to three stages more or fewer than the balance above, chosen so that the port
# register farthest from the mean at SS or FF is as near as can be, with the mean moving with the
# stages. A stage adds about 30 ps at SS and 20 ps at FF (learner-r45, learner-r46).
set stage_delay [dict create SS 30.0 FF 20.0]
set port_cells [dict create]
foreach pin [concat [sta::find_fanout_pins [sta::get_port_pins_error from [all_inputs -no_clocks]] 1 1 0 0 0 0] \
               [sta::find_fanin_pins [sta::get_port_pins_error to [all_outputs]] 1 1 0 0 0 0]] {
  dict set port_cells [string map {\\ {}} [sta::get_full_name [$pin instance]]] 1
}
set root_of [dict create]
dict for {name pins} $root_pins {
  foreach pin $pins {
    dict set root_of [string map {\\ {}} [file dirname $pin]] $name
  }
}
set latencies [::clock_arrival::latencies [list [[[$block findInst u_bank0] getMaster] getName]]]
if {![dict exists $latencies core_clk]} {
  error "flow: no core_clk latencies on the first global route"
}
# per corner: the sum over all registers, and each root's register count and port registers' range
set register_count 0
set sums [dict create SS 0.0 FF 0.0]
set root_count [dict create]
set port_range [dict create]
set port_count 0
dict for {pin corners} [dict get $latencies core_clk] {
  set cell [string map {\\ {}} [sta::get_full_name [$pin instance]]]
  set root [expr {[dict exists $root_of $cell] ? [dict get $root_of $cell] : ""}]
  incr register_count
  dict incr root_count $root
  foreach corner {SS FF} {
    set latency [expr {[dict get $corners $corner] * 1e12}]
    dict set sums $corner [expr {[dict get $sums $corner] + $latency}]
    if {[dict exists $port_cells $cell]} {
      if {[dict exists $port_range $root $corner]} {
        lassign [dict get $port_range $root $corner] low high
        dict set port_range $root $corner [list [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
      } else {
        dict set port_range $root $corner [list $latency $latency]
      }
    }
  }
  if {[dict exists $port_cells $cell]} {
    incr port_count
  }
}
proc port_spread {extra} {
  global moves sums register_count root_count port_range stage_delay
  set worst 0.0
  foreach corner {SS FF} {
    set shift 0.0
    dict for {root count} $root_count {
      if {$root ne ""} {
        set move [expr {[dict get $moves $root] + ([dict exists $extra $root] ? [dict get $extra $root] : 0)}]
        set shift [expr {$shift + $count * $move * [dict get $stage_delay $corner]}]
      }
    }
    set mean [expr {([dict get $sums $corner] + $shift) / $register_count}]
    dict for {root corners} $port_range {
      set move [expr {$root eq "" ? 0 : [dict get $moves $root] + ([dict exists $extra $root] ? [dict get $extra $root] : 0)}]
      lassign [dict get $corners $corner] low high
      set offset [expr {$move * [dict get $stage_delay $corner] - $mean}]
      set worst [expr {max($worst, abs($low + $offset), abs($high + $offset))}]
    }
  }
  return $worst
}
set extra [dict create]
set before [port_spread $extra]
for {set round 1} {$round <= 3} {incr round} {
  dict for {root corners} $port_range {
    if {$root eq ""} {
      continue
    }
    set best [expr {[dict exists $extra $root] ? [dict get $extra $root] : 0}]
    set best_spread [port_spread $extra]
    foreach try {0 -1 1 -2 2 -3 3} {
      dict set extra $root $try
      set spread [port_spread $extra]
      if {$spread < $best_spread - 0.05} {
        set best $try
        set best_spread $spread
      }
    }
    dict set extra $root $best
  }
}
puts [format "flow: %d port registers, %.1f ps from the mean at SS or FF with the balance, %.1f ps planned" \
  $port_count $before [port_spread $extra]]
dict for {root more} $extra {
  if {$more} {
    dict set moves $root [expr {[dict get $moves $root] + $more}]
    puts [format "flow: root %s, %+d delay stages for the port registers" $root $more]
  }
}
if {[dict exists $port_range ""]} {
  puts "flow: some port registers hang on no balanced root"
}

# Add or remove the stages
# The last stage of a root's chain drives the root.
set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set added {}
set removed 0
dict for {name move} $moves {
  set root [$block findInst $name]
  set input_pin [$root findITerm A]
  while {$move < 0} {
    set driver [[$input_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_delay* [[$driver getInst] getName]]} {
      puts "flow: root $name has no delay stage left to remove"
      break
    }
    set stage [$driver getInst]
    set out_net [$input_pin getNet]
    if {[llength [$out_net getITerms]] != 2} {
      error "flow: delay stage [$stage getName] drives more than its root"
    }
    set in_net [[$stage findITerm A] getNet]
    $input_pin disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $out_net
    $input_pin connect $in_net
    incr removed
    incr move
  }
  set number 0
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_delay(\[0-9\]+)\$" [$inst getName] found stage_number]} {
      set number [expr {max($number, $stage_number)}]
    }
  }
  while {$move > 0} {
    incr number
    set stage_name ${name}_delay$number
    set stage [odb::dbInst_create $block $delay_master $stage_name]
    set out_net [odb::dbNet_create $block ${stage_name}_net]
    $out_net setSigType CLOCK
    set in_net [$input_pin getNet]
    [$stage findITerm A] connect $in_net
    [$stage findITerm Y] connect $out_net
    $input_pin disconnect
    $input_pin connect $out_net
    lassign [$root getLocation] x y
    $stage setLocation [expr {$x - $number * 2 * [$delay_master getWidth]}] $y
    $stage setPlacementStatus PLACED
    lappend added $stage
    incr move -1
  }
}
puts "flow: [llength $added] delay stages added and $removed removed on the global routes"
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route globally
# The router stops after 10 congestion iterations and the run goes on with whatever overflow is
# left, which the detailed router then has to clear. Later iterations took 6 to 9 minutes each and
# gained little (learner-r11: 16,819 at iteration 10, 15,250 at 15). The congested cells are written
# every five iterations as route.congestion-<n>.rpt, and the last ones as route.congestion.rpt.
# The router weighs each layer's resistance, so the long nets between the partitions and the
# column take M6 and M7 rather than M2 to M5. On the tree of learner-c21 that gave -234.8 ps of
# setup on the global routes against -279.4 ps, with the same overflow (967 against 977).
# The router writes its congestion reports only while gcells are over capacity, so those of an
# earlier run are removed first.
file delete {*}[glob -nocomplain $reports/route.congestion*.rpt]
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/route.congestion.rpt \
  -congestion_report_iter_step 5 -verbose -resistance_aware
set overflow_cells 0
if {[file exists $reports/route.congestion.rpt]} {
  set fh [open $reports/route.congestion.rpt]
  set overflow_cells [regexp -all -line {^violation type} [read $fh]]
  close $fh
}
puts "flow: global route left $overflow_cells congested cells"

# Time on the global routes
# The constraints are read again on the routes' parasitics, so that the port budgets count from the
# register clocked nearest the mean on these wires (reference_learner.tcl).
estimate_parasitics -global_routing
read_constraints "global route"

# Swap the cells of the paths that miss setup to SLVT, within 30% of the cells (vt_swap_learner.tcl)
vt_setup_swaps SS 2 3000 0.30 {FF SS}
# The repair refuses to start while any net's parasitics stand invalid after an edit (EST-0104 on
# learner-e7). The global routes' estimate leaves that set of nets as it is, and the balance's
# legalization and the swaps above fill it; the placement estimate empties it, so it runs first and
# the global routes' estimate follows.
estimate_parasitics -placement
estimate_parasitics -global_routing

# Repair hold on the global routes
# The balance above moves whole roots by delay stages, and the routes' wires differ from the tree
# stage's estimates, so hold after the tree's repair no longer stands. Here the port budgets also
# count from the right reference for the first time since the tree. Only the new hold buffers are
# legalized, and the router then routes only the nets that changed. The repair routes the nets it
# changes as it goes, so the incremental route starts after it, as it does in ORFS's own stage.
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
source $::env(FLOW_DIR)/hold_learner.tcl
repair_hold "on the global routes" $hold_margin(route)
global_connect
global_route -start_incremental
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr new_cells
  }
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
puts "flow: hold repair on the global routes added $new_cells cells"
estimate_parasitics -global_routing
read_constraints "global route, hold repaired"
dict for {name pins} $root_pins {
  puts [format "flow: root %s registers at %.1f ps on average after the balance (SS)" $name \
    [expr {[arrival_sum $pins] / [llength $pins]}]]
}
for {set column 0} {[$block findInst clk_tap${column}_banks] ne "NULL"} {incr column} {
  puts [format "flow: u_bank%d at %.1f ps with its insertion after the balance (SS)" $column \
    [expr {[get_property [get_pins u_bank$column/core_clk] arrival_max_rise] + $insertion}]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the netlist and the global routes' parasitics
# The port registers are measured at every corner in sessions of their own (port_skew_learner.tcl).
# A net that shares an instance's name is renamed first, as in the final stage.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "flow: $renamed nets renamed apart from instances of the same name"
# With two corners the estimate writes a file for each, 11_groute_SS.spef and 11_groute_FF.spef.
# The layer RC is one set for every corner (rc.tcl), so the two are equal and one is kept.
estimate_parasitics -global_routing -spef_file $out/11_groute.spef
file rename -force $out/11_groute_SS.spef $out/11_groute.spef
file delete $out/11_groute_FF.spef
write_verilog $out/11_groute.v

# Record the global route
# The top goes on to detailed routing whatever its slack and overflow, so that every stage of the
# flow is run.
set setup_ws [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]
set hold_ws [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
set hold_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]
set metrics [open $reports/groute.metrics w]
puts $metrics [format "setup_wns_ps %.1f" $setup_ws]
puts $metrics [format "setup_tns_ps %.1f" $setup_tns]
puts $metrics [format "hold_wns_ff_ps %.1f" $hold_ws]
puts $metrics [format "hold_wns_ss_ps %.1f" $hold_ss]
puts $metrics "overflow_cells $overflow_cells"
close $metrics
puts [format "report: global route setup WNS %.1f ps, TNS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" \
  $setup_ws $setup_tns $hold_ws $hold_ss]
report_checks -scenes SS -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/groute.setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/groute.hold.rpt

# Check antennas on the global routes
# The kit's technology LEF has no antenna rules and its library no diode, so this only confirms
# that nothing is found.
if {[check_antennas -report_file $reports/groute.antenna.rpt]} {
  error "flow: antenna violations at global route, and the kit has no diode cell for repair"
}

save_stage 11_groute
