# Top synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/cells.tcl
file mkdir $out/reports

# Read kit cells as black boxes
foreach lib $corner_libs(SS) {
  read_liberty -lib $lib
}

# Read the partition as a black box
# It is elaborated alone from its own RTL and then emptied, so the top sees exactly its ports.
# Read together with the top and kept as a module, it would carry its loop variables as parameters.
foreach module [split [string trim $::env(BLACKBOXES)]] {
  read_slang --top $module --ignore-assertions --compat=vcs {*}$::env(BLOCK_RTL)
  blackbox $module
}

# Read the RTL
set slang_args [list --top $design --ignore-assertions --compat=vcs --keep-hierarchy]
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design

# Generic synthesis, flattened inside each unit
# The top's units and the synchronizers stay modules, so every cell's name starts with its unit's
# instance name (u_result_buffer/...). The floorplan places the units by these names, and the
# synchronizer flops are found by theirs. The result buffer's slot groups stay modules too, so
# that each group's read logic is neither merged with another's nor placed away from its slots.
setattr -mod -set keep_hierarchy 1 {*$vtep_learner.u_*} {*$vtep_learner.u_*.*} %d {vtep_sync$*} %u {vtep_result_group$*} %u
synth -top $design -flatten -noabc
opt -purge

# Carry constants and unused outputs across the units' ports
# Without this, a constant output of one unit is driven through a tie cell and port buffers into
# logic of the next unit that can never switch.
opt_hier
opt -purge

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flip-flops to LVT
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $synth_libs *SEQ_LVT*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay
# No full-adder map: ABC maps the carry chains for delay instead.
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell $port_buffer"
puts $fh "set_load 3.9"
close $fh
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/synth.abc {*}$lib_args {*}$dont_use_args -constr $constr -D $::env(CLOCK_PERIOD)

# Clean up and tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y

# Report and write
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$lib_args -liberty [lindex $corner_libs(SS) end] -liberty [lsearch -inline -glob $corner_libs(SS) *SEQ_RVT*]
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
