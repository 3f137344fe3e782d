# A database with the irq pad moved from the north edge to the middle of the east edge.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

set pad [$block findInst u_pad_irq]
set die [$block getDieArea]
set depth [[$pad getMaster] getHeight]
$pad setPlacementStatus PLACED
$pad setOrient R90
$pad setLocation [expr {[$die xMax] - $depth - 140 * [$block getDbUnitsPerMicron]}] [expr {([$die yMin] + [$die yMax]) / 2}]
$pad setPlacementStatus FIRM

write_db $::env(CHECK_ODB)
