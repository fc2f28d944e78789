source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(RESULTS_DIR)/3_grt.odb

# routing congestion over the placement, macros outlined
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap RoutingCongestion ShowLegend 1
save_image -width 700 $::env(FLOW_IMAGE)
