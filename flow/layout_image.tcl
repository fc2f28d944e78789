# layout picture for the README, of IMAGE_ODB: cells and macros, with IMAGE_LAYERS the routed clock nets
# over them (signal and supply wires hidden), no heat maps, and a ruler at each band edge of the floorplan
source [file dirname [info script]]/setup.tcl
read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Rulers" visible true
gui::set_display_controls "Shape Types/*" visible true
if {$::env(IMAGE_LAYERS)} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
}
set core [[ord::get_db_block] getCoreArea]
set y0 [microns [$core yMin]]
set y1 [microns [$core yMax]]
foreach x [lrange [floorplan_bands] 1 end-1] {
  gui::add_ruler $x $y0 $x $y1 ""
}
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -width 480 $::env(IMAGE)
exit
