source $::env(PROJECT_ROOT)/flow/setup.tcl
flow_load $::env(RESULTS_DIR)/3_place.odb $::env(RESULTS_DIR)/3_place.sdc

# one global route of the placed design for its congestion, signals on M2 to M7
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/3_grt_congestion.rpt -allow_congestion -verbose
write_db $::env(RESULTS_DIR)/3_grt.odb

# wire length and timing with the global route's parasitics
estimate_parasitics -global_routing
report_wire_length -net * -global_route -summary
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set worst [find_timing_paths -path_group $clock -path_delay max -corner slow]
  if {[llength $worst]} {
    utl::info FLW 960 [format "%-8s slow setup worst %8.1f ps after global route" $clock [get_property $worst slack]]
  }
}

# congestion map over the placement, macros outlined, from this session's route
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -width 700 $::env(REPORTS_DIR)/3_grt_congestion.png
