source $::env(PROJECT_ROOT)/flow/setup.tcl
flow_load $::env(RESULTS_DIR)/1_synth.odb

# every name in the mode's constraints must match an object
set mode $::env(FLOW_MODE)
tee -variable messages -quiet "read_sdc $::env(PROJECT_ROOT)/flow/constraints/$mode.sdc"
set misses [lsearch -all -inline -regexp [split $messages "\n"] {not found|no valid objects}]
foreach line $misses {
  puts "$mode.sdc: $line"
}
if {[llength $misses]} {
  utl::error FLW 910 "$mode.sdc names [llength $misses] objects that do not exist"
}

# every endpoint must be timed
tee -variable report -quiet "check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks"
puts $report
if {[string trim $report] ne ""} {
  utl::error FLW 911 "$mode.sdc leaves timing checks open"
}
utl::info FLW 912 "$mode.sdc: every name matches and every endpoint is constrained"
