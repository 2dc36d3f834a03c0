# OpenROAD session set-up

source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/cells.tcl
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Silence known kit Liberty warnings
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

# Read the slow and fast corners
# Cell libraries go first, so the session works in the kit's ps and fF (the SRAM view is in ns).
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Read a stage database, or the netlist for the first stage
proc load_design {stage} {
  global out design tech_lef cell_lefs macro_lefs
  if {$stage eq "netlist"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
      read_lef $lef
    }
    read_verilog $out/1_synth.v
    link_design $design
  } else {
    read_db $out/$stage.odb
  }
  read_sdc $::env(SDC)
  source $::env(TECH_DIR)/rc.tcl
  set_dont_use $::dont_use
}

# Save a stage database
proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  puts "flow: wrote $out/$stage.odb"
}

# Stop on any unconstrained endpoint, unclocked register or other timing set-up fault
proc check_constraints {stage} {
  global reports
  check_setup -verbose > $reports/$stage.check_setup.rpt
  set fh [open $reports/$stage.check_setup.rpt]
  set found [string trim [read $fh]]
  close $fh
  if {$found ne ""} {
    puts $found
    error "flow: check_setup reports faults, see $reports/$stage.check_setup.rpt"
  }
  puts "flow: check_setup clean"
}

# Stop on any supply pin off its net
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "flow: $loose supply pins are not connected"
  }
  puts "flow: every supply pin connected"
}
