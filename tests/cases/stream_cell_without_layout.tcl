# A final database with one extra instance of a cell that no GDS file holds, written as DEF.
read_db $::env(CHECK_SOURCE)

set db [ord::get_db]
set block [ord::get_db_block]
set library [odb::dbLib_create $db case_library [$db getTech]]
set master [odb::dbMaster_create $library case_cell]
$master setWidth 1920
$master setHeight 3780
$master setType CORE
$master setFrozen

set instance [odb::dbInst_create $block $master case_instance]
$instance setLocation 400000 400000
$instance setPlacementStatus PLACED

write_def $::env(CHECK_DEF)
