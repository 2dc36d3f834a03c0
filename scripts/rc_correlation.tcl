# Pre-route RC correlation

foreach name {DESIGN DB SPEF SDC TECH_DIR TABLE} {
  if {![info exists ::env($name)]} {
    error "rc: $name is not set"
  }
}
foreach name {DB SPEF SDC} {
  if {![file isfile $::env($name)]} {
    error "rc: $name file $::env($name) is missing"
  }
}
set design $::env(DESIGN)

source $::env(TECH_DIR)/tech.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
suppress_message STA 1212

# Read the slow corner and the routed database
define_corners SS
foreach lib $corner_libs(SS) {
  read_liberty -corner SS $lib
}
puts "rc: $design: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/rc.tcl

# Slack and data delay from the startpoint of one path (ps)
proc path_figures {path} {
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  list [get_property $path slack] $delay [get_property [lindex $points 0] pin]
}

# Time the worst paths on the extracted parasitics
puts "rc: $design: reading $::env(SPEF)"
read_spef $::env(SPEF)

# Require parasitics on every loaded net
# The clock tree's dummy loads drive nothing, so the SPEF has no net for them.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } elseif {[$block findBTerm $name] ne "NULL"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    error "rc: cannot find the unannotated driver '$name'"
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "rc: [llength $bare] loaded nets have no extracted parasitics, first [lindex $bare 0]"
}

# Take the worst path to each of the 1,000 worst endpoints
set path_count 1000
set extracted {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  lassign [path_figures $path] slack delay start
  lappend extracted [list $slack $delay $start [get_property $path endpoint]]
}
set extracted [lrange [lsort -real -index 0 $extracted] 0 [expr {$path_count - 1}]]
puts "rc: $design: [llength $extracted] worst endpoints timed on extracted parasitics"
if {![llength $extracted]} {
  error "rc: no timed setup path"
}

# Time the same paths on the pre-route estimate
# The estimate is made on the routed database's own cells and placement, so the netlist and the
# clock tree are the same in both timings and only the parasitics differ. It replaces the SPEF.
estimate_parasitics -placement
set estimated {}
foreach entry $extracted {
  lassign $entry slack delay start end
  set paths [find_timing_paths -path_delay max -from $start -to $end]
  if {[llength $paths]} {
    lappend estimated [lrange [path_figures [lindex $paths 0]] 0 1]
  } else {
    lappend estimated {}
  }
}
puts "rc: $design: the same paths timed on placement estimates"

# Compare path by path, matched by startpoint and endpoint
set slack_limit 25.0
set table [open $::env(TABLE) w]
puts $table [format "%-5s %10s %10s %8s %10s %10s %8s  %s" rank extracted estimated error% \
  "ext slack" "est slack" move "startpoint -> endpoint"]
set rank 0
set error_sum 0.0
set signed_sum 0.0
set worst_move 0.0
set worst_endpoint ""
set moved 0
set unmatched {}
foreach entry $extracted figures $estimated {
  lassign $entry slack delay start end
  set label "[get_full_name $start] -> [get_full_name $end]"
  incr rank
  if {![llength $figures]} {
    lappend unmatched $label
    continue
  }
  lassign $figures estimated_slack estimate
  if {$delay <= 0} {
    error "rc: path $label has no delay on extracted parasitics"
  }
  set error [expr {100.0 * ($estimate - $delay) / $delay}]
  set move [expr {$estimated_slack - $slack}]
  set error_sum [expr {$error_sum + abs($error)}]
  set signed_sum [expr {$signed_sum + $error}]
  if {abs($move) > abs($worst_move)} {
    set worst_move $move
    set worst_endpoint [get_full_name $end]
  }
  if {abs($move) > $slack_limit} {
    incr moved
  }
  puts $table [format "%-5d %10.1f %10.1f %8.2f %10.1f %10.1f %8.1f  %s" $rank $delay $estimate $error \
    $slack $estimated_slack $move $label]
}
close $table
puts "rc: $design: wrote $::env(TABLE)"

# Judge the mean error and the largest slack move
set mean_limit 5.0
set matched [expr {[llength $extracted] - [llength $unmatched]}]
if {!$matched} {
  error "rc: no endpoint was timed on both parasitics"
}
set mean [expr {$error_sum / $matched}]
set bias [expr {$signed_sum / $matched}]
puts [format "rc: %s: %d paths, mean delay error %.2f%% (estimate %+.2f%% on average), largest slack move %+.1f ps at %s" \
  $design $matched $mean $bias $worst_move $worst_endpoint]
set faults {}
if {[llength $unmatched]} {
  lappend faults "[llength $unmatched] paths have no estimated timing, first [lindex $unmatched 0]"
}
if {$mean > $mean_limit} {
  lappend faults [format "mean delay error %.2f%% over %.1f%%" $mean $mean_limit]
}
if {$moved} {
  lappend faults [format "%d slacks move over %.0f ps" $moved $slack_limit]
}
if {[llength $faults]} {
  puts "rc: FAIL $design: [join $faults {, }]"
  exit 1
}
puts [format "rc: PASS %s: mean delay error %.2f%% (limit %.1f%%), largest slack move %.1f ps (limit %.0f ps)" \
  $design $mean $mean_limit [expr {abs($worst_move)}] $slack_limit]
