# Netlist from a database

foreach name {DB NETLIST TECH_DIR} {
  if {![info exists ::env($name)]} {
    error "netlist: $name is not set"
  }
}
if {![file isfile $::env(DB)]} {
  error "netlist: database $::env(DB) is missing"
}
source $::env(TECH_DIR)/tech.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
suppress_message STA 1212

# Read the database with the slow corner
foreach lib $corner_libs(SS) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Leave out taps, fill and decap
# Cells without a signal pin have no timing, and the kit gives them no Liberty.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST) without [join $physical {, }]"

# Write placement estimates for a database that is not routed yet
# The clocks are propagated, so that their nets are estimated too.
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::env(TECH_DIR)/rc.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  puts "netlist: wrote placement estimates to $::env(ESTIMATE_SPEF)"
}
