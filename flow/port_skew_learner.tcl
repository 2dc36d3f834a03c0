# Clock arrival of the top's port registers at one corner, in OpenSTA
# The port budgets count from the mean clock arrival of core_clk's registers, so the registers on
# port paths must be clocked near that mean at every corner. A stage writes its netlist and
# parasitics, and this session reads them with one corner's Liberty views, since the flow's own
# sessions load SS and FF only. The latencies come from the same procedure that the constraints'
# at_mean_arrival uses: each register's active edge, midway between early and late, partitions
# left out. With LIMIT_CHECK=1 a register beyond the limit stops the flow.

source $::env(TECH_DIR)/tech.tcl
set out $::env(OUT_DIR)
set reports $out/reports
set corner $::env(CORNER)
set stage $::env(STAGE)
sta::set_thread_count $::env(THREADS)
suppress_msg 1111
suppress_msg 1212
suppress_msg 1140

define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner $corner $::env(SPEF)

# Every net of the clock tree must have parasitics, or its arrivals would be those of bare pins
# The global routes' parasitics leave out some signal nets between the units, which do not change
# the clock arrivals, so only the tree's nets are held to this.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation found unannotated]} {
  error "flow: the parasitic annotation report was not read"
}
set tree_pins [dict create]
foreach pin [sta::find_fanin_pins [all_registers -clock_pins] 1 0 0 0 0 0] {
  dict set tree_pins [string map {\\ {}} [get_full_name $pin]] 1
}
set missing 0
foreach line [split $annotation "\n"] {
  if {[dict exists $tree_pins [string map {\\ {}} [string trim $line]]]} {
    incr missing
    puts "flow: clock tree driver without parasitics: [string trim $line]"
  }
}
if {$missing} {
  error "flow: $missing clock tree drivers without parasitics at $corner"
}
puts "flow: $unannotated drivers without parasitics, none of them in the clock tree ([dict size $tree_pins] pins)"

# The period and the limit
# The sign-off limit on port registers is 5% of the period from the mean arrival.
set period [expr {[sta::time_sta_ui [[sta::find_clock core_clk] period]]}]
set limit [expr {0.05 * $period}]

# Find the registers on port paths
# The registers that an input port reaches and those that reach an output port, each by its
# clock pin; core_clk's alone are kept below.
# OpenSTA's own fan-in and fan-out searches stand in for OpenROAD's all_fanin and all_fanout, and
# like them pass no pin that case analysis holds constant.
set port_cells [dict create]
foreach pin [concat [sta::find_fanout_pins [sta::get_port_pins_error from [all_inputs -no_clocks]] 1 1 0 0 0 0] \
               [sta::find_fanin_pins [sta::get_port_pins_error to [all_outputs]] 1 1 0 0 0 0]] {
  dict set port_cells [sta::get_full_name [$pin instance]] 1
}

# Read every register's latency and the mean
set all [::clock_arrival::latencies {vtep_bank fakeram_256x128}]
if {![dict exists $all core_clk]} {
  error "flow: no register clocked by core_clk"
}
set sum 0.0
set count 0
set ports {}
dict for {pin corners} [dict get $all core_clk] {
  if {![dict exists $corners $corner]} {
    error "flow: [sta::get_full_name $pin] has no latency at $corner"
  }
  set latency [expr {[dict get $corners $corner] * 1e12}]
  set sum [expr {$sum + $latency}]
  incr count
  set cell [sta::get_full_name [$pin instance]]
  if {[dict exists $port_cells $cell]} {
    lappend ports [list [sta::get_full_name $pin] $latency]
  }
}
if {![llength $ports]} {
  error "flow: no core_clk register on a port path"
}
set mean [expr {$sum / $count}]

# Report each port register's distance from the mean, widest first
set rows {}
foreach entry $ports {
  lassign $entry name latency
  lappend rows [list $name [expr {$latency - $mean}]]
}
set rows [lsort -real -decreasing -index 1 [lmap row $rows {list [lindex $row 0] [expr {abs([lindex $row 1])}] [lindex $row 1]}]]
set over 0
set fh [open $reports/$stage.port_skew_$corner.rpt w]
puts $fh "# Port registers of core_clk at $corner ($stage): clock arrival less the mean of all $count registers"
puts $fh [format "# mean %.1f ps, limit %.2f ps (5%% of %.1f ps)" $mean $limit $period]
foreach row $rows {
  lassign $row name distance signed
  puts $fh [format "%+8.1f %s" $signed $name]
  if {$distance > $limit} {
    incr over
  }
}
close $fh
lassign [lindex $rows 0] widest_name widest_distance widest_signed
set line [format "report: %s port registers at %s: mean %.1f ps, widest %+.1f ps at %s, %d of %d over %.2f ps" \
  $stage $corner $mean $widest_signed $widest_name $over [llength $rows] $limit]
puts $line
set fh [open $reports/$stage.port_skew_$corner.metrics w]
puts $fh [format "port_skew_ps %.1f" $widest_distance]
puts $fh "port_skew_over $over"
close $fh
if {[info exists ::env(LIMIT_CHECK)] && $::env(LIMIT_CHECK) && $over} {
  error [format "flow: %d port registers beyond %.2f ps of the mean at %s after %s" $over $limit $corner $stage]
}
