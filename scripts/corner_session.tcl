# One corner a session on a final database: the corner's own Liberty (cells, pads, memories), the
# database, the func constraints and the corner's SPEF, with propagated clocks. Set corner (slow, typ
# or fast), odb and spef before sourcing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads memories
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
read_db $odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
    read_liberty $sram_lib/[$master getName]_$memories.lib
  }
}

read_sdc constraints/func.sdc
read_spef $spef
set_propagated_clock [all_clocks]
