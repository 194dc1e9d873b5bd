# ============================================================================
# save_image.tcl : picture of a placed level
# ============================================================================
# Run with QT_QPA_PLATFORM=offscreen openroad -gui, IMAGE_ODB and IMAGE_FILE
# set. Power and routing are hidden, so the cells and macros show.

read_db $::env(IMAGE_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1200.0}] $::env(IMAGE_FILE)
exit
