source flow/load.tcl
read_db [result 8_route.odb]

# PICTURES
# The routed chip, then the clock nets alone over the placement.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area "0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area $area -width 1200 [report droute.png]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -area $area -width 1200 [report droute_clock.png]
exit
