source flow/load.tcl
# The routed database of the detailed-route stage, or the ECO's with IMAGE_STAGE=eco (make image-eco).
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "droute"}]
read_db [result [dict get {droute 8_route.odb eco 9_eco.odb} $stage]]

# PICTURES
# The routed chip, then the clock nets alone over the placement.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area "0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area $area -width 1200 [report $stage.png]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -area $area -width 1200 [report ${stage}_clock.png]
exit
