# layout picture for the README, of IMAGE_ODB; with IMAGE_LAYERS the routing layers are shown too
read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]

gui::fit
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible $::env(IMAGE_LAYERS)
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -width 360 $::env(IMAGE)
exit
