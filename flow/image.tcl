source flow/load.tcl
read_db [result 5_place.odb]

# PICTURE
# Cells and macros over the pad ring, without the grid and the signal nets.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area "0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]" -width 1200 [report place.png]
exit
