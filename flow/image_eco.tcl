source flow/load.tcl
read_db [result 9_eco.odb]

# PICTURE
# The chip as the ECO routed it, drawn as the detailed-route stage draws its own.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area "0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area $area -width 1200 [report eco.png]
exit
