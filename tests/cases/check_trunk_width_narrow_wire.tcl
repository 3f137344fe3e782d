# A routed database in which the core_clk pad's own net keeps the trunk rule but its wire is replaced
# by its longest segment at the layer's default width.
read_db $::env(CHECK_SOURCE)

set net [[[[ord::get_db_block] findInst u_pad_core_clk] findITerm p2c] getNet]
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set longest 0
set last {}
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  if {$opcode == $odb::dbWireDecoder_PATH} {
    set layer [$decoder getLayer]
    set last {}
  } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
    set point [lrange [$decoder getPoint] 0 1]
    if {[llength $last]} {
      set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      if {$length > $longest} {
        set longest $length
        set segment [list $layer $last $point]
      }
    }
    set last $point
  }
}
odb::dbWire_destroy [$net getWire]

lassign $segment layer start end
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint {*}$start
$encoder addPoint {*}$end
$encoder end

write_db $::env(CHECK_ODB)
