# PLACEMENT PICTURE
# Run as: openroad -gui -no_init save_image.tcl, with IMAGE_ODB, IMAGE_FILE and QT_QPA_PLATFORM=offscreen.
read_db $::env(IMAGE_ODB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# save_image fails here with -resolution alone, so the area and width are given instead.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set width [expr {max(200, round(800.0 * [$die dx] / [$die dy]))}]
save_image -area $area -width $width $::env(IMAGE_FILE)
exit
