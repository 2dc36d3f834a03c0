# Top stage database to DEF

source $::env(FLOW_DIR)/common.tcl
load_design $::env(STAGE)
write_def $out/$::env(STAGE).def
puts "flow: wrote $out/$::env(STAGE).def"
