source flow/load.tcl
load_design [result 2_floorplan.odb]

# SCAN FLOPS
# The swap runs before the power grid exists, because on this kit it fails once the grid is built.
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} {
    continue
  }
  if {![string match sg13g2_sdf* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
  incr scan_flops
}
puts "Scan flip-flops: $scan_flops"

write_db [result 3_scan.odb]
