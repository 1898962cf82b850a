read_db $::env(LAYOUT_ODB)

# VIEW
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The supply grid would hide the cells, the macros and the M7 reservation.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 0.2 $::env(LAYOUT_IMAGE)

exit
