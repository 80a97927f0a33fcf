# Pictures of a routed database ($DATABASE) into build/flow/reports

read_db $::env(DATABASE)
set name [file rootname [file tail $::env(DATABASE)]]
set reports $::env(FLOW_DIR)/reports
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Signal routing without the supply grid, small for the README
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / 700.0}] $reports/${name}_routing.png

# Full size, supply grid included
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / 1400.0}] $reports/${name}_layout.png
