# the hold misses of the routed database, one corner and one mode a session, with extracted parasitics:
# ECO_CORNER slow or fast, ECO_MODE func or shift; reads ECO_IN and writes the endpoints to ECO_LIST
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach name {RESULTS_DIR REPORTS_DIR LOG_DIR OBJECTS_DIR} {
  set keep($name) $::env($name)
}
uplevel #0 [list source $::env(OBJECTS_DIR)/vars.tcl]
array set ::env [array get keep]
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
# one corner in the session, since with both loaded the divided clocks take the slow corner's source
# latency at the fast corner too
set ::env(CORNERS) $::env(ECO_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(ECO_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/final_pre.tcl
set_propagated_clock [all_clocks]
# the extraction reaches the timer only through a SPEF: in a session whose corner has a name, the
# extraction's own annotation is lost, and run 10's sessions timed without wire parasitics (setup +42 ps
# where sign-off found -112 ps on the same database); the SPEF is kept for the fix session
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

utl::info FLW 985 "$::env(ECO_MODE) mode at the $::env(ECO_CORNER) corner"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# each endpoint below the margin with the delay it lacks, in ps
set margin $::env(ECO_HOLD_MARGIN)
set out [open $::env(ECO_LIST) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[sta::Pin_is_top_level_port $pin]} continue
  puts $out [format "%s %.1f %s %s" [get_full_name $pin] [expr {$margin - [get_property $path slack]}] \
    $::env(ECO_CORNER) $::env(ECO_MODE)]
  incr count
}
close $out
utl::info FLW 986 "$count hold endpoints below $margin ps"
