read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# SCAN FLIP-FLOPS
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "scan flip-flops $scan_flops"

# NETLIST
# Bond pads, pad fillers, corners and filler cells have no function, and most have no model.
set empty_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {COVER PAD_SPACER CORE_SPACER}} {
      lappend empty_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $empty_cells $::env(SCAN_NETLIST)
