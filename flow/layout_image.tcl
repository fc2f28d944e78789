# placed layout picture for the README; run by 'make picture'
read_db $::env(RESULTS_DIR)/3_place.odb
set die [[ord::get_db_block] getDieArea]

gui::fit
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -width 300 $::env(IMAGE)
exit
