source flow/load.tcl
load_design [result 3_scan.odb]

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# SIZING
# Widths follow from the core current at 1.25 times the power in CORE_POWER_MW, held to 70% of
# 60% of the technology LEF's DC limit (mA per um). Each core supply pad feeds the ring at one point
# and its current splits both ways, so a ring segment carries at most one pad's share.
set supply_volts 1.2
set core_current_ma [expr {1.25 * $::env(CORE_POWER_MW) / $supply_volts}]
set limit_top1 [expr {0.7 * 0.6 * 15.0}]
set limit_top2 [expr {0.7 * 0.6 * 16.0}]
set supply_pads [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_IOPadVdd]]
set ring_width [expr {max(5.0, ceil($core_current_ma / $supply_pads / min($limit_top1, $limit_top2)))}]
if {2 * $ring_width + 9.0 > 25.0} {
  error "A core ring of $ring_width um does not fit between the pads and the core"
}

# A strap is fed at both ends, from the ring, and collects the current of its share of the core.
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / [$block getDbUnitsPerMicron]}]
set strap_pitch 75.6
set strap_current_ma [expr {$core_current_ma * $strap_pitch / $core_width / 2}]
set strap_width [expr {max(4.0, ceil(10 * $strap_current_ma / $limit_top1) / 10.0)}]
puts [format "Core current %.0f mA, ring %.1f um, straps %.1f um at %.1f um" \
  $core_current_ma $ring_width $strap_width $strap_pitch]

# CORE GRID
# The ring sits in the 25 um between the pad row and the core on both top metals.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings 3.0 \
  -core_offsets 3.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The macros' supplies are Metal4 pins across the whole macro. Upright macros get Metal5 straps across
# those pins, joined to the TopMetal1 straps. On the rings, turned by 90 degrees, the pins run
# horizontally, so the TopMetal1 straps cross them and drop onto them through Metal5.
set srams [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

define_pdn_grid -name upright_srams -macro -cells $srams -orient {R0 R180 MX MY} -halo 2.0 \
  -grid_over_boundary
add_pdn_stripe -grid upright_srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid upright_srams -layers {Metal4 Metal5}
add_pdn_connect -grid upright_srams -layers {Metal5 TopMetal1}

define_pdn_grid -name turned_srams -macro -cells $srams -orient {R90 R270 MXR90 MYR90} -halo 2.0 \
  -grid_over_boundary
add_pdn_connect -grid turned_srams -layers {Metal4 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "Supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}

write_db [result 4_pdn.odb]
