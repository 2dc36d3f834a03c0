# Timing of one view, mode and corner

foreach name {VIEW MODE CORNER TECH_DIR SDC FIGURES} {
  if {![info exists ::env($name)]} {
    error "flat: $name is not set"
  }
}
set view $::env(VIEW)
set corner $::env(CORNER)
set label "$view $::env(MODE) $corner"
source $::env(TECH_DIR)/tech.tcl
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
suppress_msg 1212

proc need {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "flat: $name file [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
  }
  return $::env($name)
}

# Read one corner
foreach lib $corner_libs($corner) {
  read_liberty $lib
}

# Link the view
# The partition's parasitics go on every copy under its instance path.
switch $view {
  flat {
    read_verilog [need BANK_NETLIST]
    read_verilog [need TOP_NETLIST]
    link_design vtep_learner
    read_spef [need TOP_SPEF]
    set banks [lsort [lmap cell [get_cells -filter "ref_name == vtep_bank" *] {get_full_name $cell}]]
    if {![llength $banks]} {
      error "flat: the top netlist holds no vtep_bank"
    }
    foreach bank $banks {
      read_spef -path $bank [need BANK_SPEF]
    }
  }
  bank {
    read_verilog [need BANK_NETLIST]
    link_design vtep_bank
    read_spef [need BANK_SPEF]
    set banks {}
  }
  top {
    read_liberty [need BANK_LIB]
    read_verilog [need TOP_NETLIST]
    link_design vtep_learner
    read_spef [need TOP_SPEF]
    set banks {}
  }
  default {
    error "flat: unknown view $view"
  }
}
puts "flat: $label: linked and annotated"

# Count the drivers without parasitics
with_output_to_variable report {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "flat: cannot read the parasitic annotation report: $report"
}
puts "flat: $label: $unannotated drivers without parasitics, $partial partly without"

# Read the mode's constraints after the parasitics, so the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc [need SDC]
puts "flat: $label: read $::env(SDC)"

# Worst path of one kind: slack in ps and endpoint
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set figures [open $::env(FIGURES) w]
puts $figures "unannotated all $unannotated -"
puts $figures "partial all $partial -"
foreach kind {max min} {
  set found [worst $kind]
  if {[llength $found]} {
    puts $figures "$kind all [join $found { }]"
    puts "flat: $label: $kind [format %.1f [lindex $found 0]] ps at [lindex $found 1]"
  }
}

# Paths that start and end inside one partition
# At the partition's own level these are the paths between its registers and SRAMs.
set registers [all_registers -cells]
switch $view {
  flat { set groups $banks }
  bank { set groups vtep_bank }
  default { set groups {} }
}
foreach group $groups {
  set cells {}
  foreach cell $registers {
    if {$view eq "bank" || [string match $group/* [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  foreach kind {max min} {
    set found [worst $kind -from $cells -to $cells]
    if {[llength $found]} {
      puts $figures "$kind $group [join $found { }]"
      puts "flat: $label: $kind inside $group [format %.1f [lindex $found 0]] ps"
    }
  }
}
close $figures
puts "flat: $label: wrote $::env(FIGURES)"
