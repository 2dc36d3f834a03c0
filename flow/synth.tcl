# Synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/cells.tcl
file mkdir $out/reports

# Read kit cells and macros as black boxes
foreach lib [concat $corner_libs(SS)] {
  read_liberty -lib $lib
}

# Read the RTL
set slang_args [list --top $design --ignore-assertions --compat=vcs]
foreach module [split [string trim $::env(BLACKBOXES)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design

# Synthesize flat
synth -top $design -flatten -noabc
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
# No full-adder map: ABC maps the carry chains for delay instead. Its script maps every path for
# least delay and sizes from there, so it takes no delay target.
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell $port_buffer"
puts $fh "set_load 3.9"
close $fh
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/synth.abc {*}$lib_args {*}$dont_use_args -constr $constr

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
