read_db $::env(ODB)
set box [[ord::get_db_block] getDieArea]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -width 1000 $::env(OUT)
exit
