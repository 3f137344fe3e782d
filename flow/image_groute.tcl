source flow/load.tcl
read_db [result 7_groute.odb]
read_guides [result 7_groute.guide]

# PICTURES
# Cells and macros over the pad ring, then the same view with the global router's congestion.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area "0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area $area -width 1200 [report groute.png]
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1200 [report groute_congestion.png]
exit
