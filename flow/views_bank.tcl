# Partition views for the top

source $::env(TECH_DIR)/tech.tcl
set out $::env(OUT_DIR)
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)
set_thread_count $::env(THREADS)

# Read one corner only
# With several corners loaded, every view gets the slow corner's clock-to-output and the top
# then reads hold out of a partition as too easy.
if {$view ne "lef"} {
  foreach lib $corner_libs($view) {
    read_liberty $lib
  }
}
read_db $out/vtep_bank_source.odb

# Write the abstract
# Every layer the partition uses is blocked whole, so the top routes over it on M6 and M7 only.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/vtep_bank.lef
  puts "views: wrote $out/vtep_bank.lef from the $source partition"
  exit
}

# Constrain the clock alone
# No driving cell, port delay or derate is set here: a driving cell on core_clk would add its
# delay to every arc, and the top applies its own derates to the partition's arcs.
create_clock -name core_clk -period 941 [get_ports core_clk]

# Time the routed tree and wires, or the placed cells with an ideal clock
if {$source eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $out/vtep_bank_source.spef
} else {
  source $::env(TECH_DIR)/rc.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name vtep_bank_$view -cell_name vtep_bank $out/vtep_bank_$view.lib
puts "views: wrote $out/vtep_bank_$view.lib from the $source partition"
