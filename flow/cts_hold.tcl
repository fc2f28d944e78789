# hold repair after the clock tree, one corner and one mode a session: with both corners loaded, the
# divided clocks take the slow corner's latency up to their dividers at the fast corner too, so a session
# of two corners sees hold misses on the crossings and front-end ports that sign-off, one corner at a time,
# does not (run 8 inserted 10,050 hold buffers so); the tree stage therefore repairs setup only, and this
# script repairs hold at HOLD_CORNER in HOLD_MODE, reading HOLD_IN and writing HOLD_OUT
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach name {RESULTS_DIR REPORTS_DIR LOG_DIR OBJECTS_DIR} {
  set keep($name) $::env($name)
}
uplevel #0 [list source $::env(OBJECTS_DIR)/vars.tcl]
array set ::env [array get keep]
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(CORNERS) $::env(HOLD_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_IN)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(HOLD_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
clock_wire_rc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

utl::info FLW 960 "hold repair in $::env(HOLD_MODE) mode at the $::env(HOLD_CORNER) corner"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# at the slow corner the setup margin is the flow's own; at the fast corner it stands in for the slow
# corner's setup, which this session doesn't see: a path with 250 ps of setup slack at the fast corner has
# about 25 ps left at the slow one at 833 ps, since delays there are about 1.7 times longer
set setup_margin [expr {$::env(HOLD_CORNER) eq "slow" ? $::env(SETUP_SLACK_MARGIN) : 250}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -min
write_db $::env(HOLD_OUT)
