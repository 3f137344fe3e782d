source flow/load.tcl
source flow/repair.tcl
load_design [result 4_pdn.odb]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TIME PULSE REGISTER
# The flip-flop that drives pps_out is fixed at the core's edge in front of its pad, because the
# pad-to-pad delay of the pulse is bounded.
set block [ord::get_db_block]
set pulse_pad [$block findInst u_pad_pps_out]
set pulse_register [[[[$pulse_pad findITerm c2p] getNet] getFirstOutput] getInst]
if {![[$pulse_register getMaster] isSequential]} {
  error "pps_out is not driven straight from a flip-flop"
}
set dbu [$block getDbUnitsPerMicron]
set pad_box [$pulse_pad getBBox]
set core [$block getCoreArea]
set pulse_x [expr {floor((([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu - 10.0) / 0.48) * 0.48}]
set pulse_y [expr {[$core yMin] / double($dbu)}]
place_inst -name [$pulse_register getName] -location "$pulse_x $pulse_y" -status FIRM

# GLOBAL PLACEMENT
# The rebuffering inside timing-driven placement stops on the reset trees (RSZ-2008, wire step options
# empty), so nets of more than 500 pins are held until repair_design buffers them below. The flag is
# set on the database nets, because get_nets finds no net by a name with escaped brackets (the lanes'
# own reset nets).
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] > 500} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  $net setDoNotTouch 1
}
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach net $wide_nets {
  $net setDoNotTouch 0
}

# MEMORY OUTPUT REGISTERS
# They go to their pins before the chains are stitched, so that the chain order follows them.
place_memory_registers

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIE CELLS
# The floorplan gives every constant input a tie cell of its own (the stitching step takes the scan
# outputs' ties from there). Most of them hold the reset pin of a register without a reset, since
# every flip-flop of the kit has one: in R31 4,116 tie-high cells, 29,872 um2 or 1.6 points of
# utilisation, each with one load. Once the loads are placed, the loads of each kind of tie within one
# TIE_GROUP_SPAN square share one tie cell, up to TIE_MAX_LOADS of them (the kit's fanout limit), in
# rows across the square; the tie goes to the centre of its loads for legalisation.
# A memory pin's point moves out past the macro's halo on the pin's edge, so that a tie at the
# centre of its loads lands in the rows.
proc outside_macro {term x y} {
  set macro [$term getInst]
  if {![[$macro getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$macro getBBox]
  set margin [expr {round(($::env(MACRO_HALO) + 2) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                 [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 {return [list $x [expr {[$box yMin] - $margin}]]}
    1 {return [list $x [expr {[$box yMax] + $margin}]]}
    2 {return [list [expr {[$box xMin] - $margin}] $y]}
    3 {return [list [expr {[$box xMax] + $margin}] $y]}
  }
}

proc share_ties {master_name pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(TIE_GROUP_SPAN) * $dbu}]
  set row [expr {3.78 * $dbu}]
  set master [[ord::get_db] findMaster $master_name]
  set before 0
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term getInst] ne $inst} {
        lassign [$term getAvgXY] found x y
        lappend loads [list $term {*}[outside_macro $term $x $y]]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr before
  }
  array set squares {}
  foreach load $loads {
    lassign $load term x y
    lappend squares([expr {int($x / $span)}],[expr {int($y / $span)}]) \
      [list $term [expr {int($y / $row)}] $x $y]
  }
  set after 0
  foreach square [lsort [array names squares]] {
    # rows bottom to top, each row left to right
    set sorted [lsort -integer -index 1 [lsort -integer -index 2 $squares($square)]]
    for {set first 0} {$first < [llength $sorted]} {incr first $::env(TIE_MAX_LOADS)} {
      set group [lrange $sorted $first [expr {$first + $::env(TIE_MAX_LOADS) - 1}]]
      set name "${master_name}_shared_$after"
      set tie [odb::dbInst_create $block $master $name]
      # A net may not take its driver's name: in Verilog both are names of one module.
      set net [odb::dbNet_create $block ${name}_out]
      [$tie findITerm $pin_name] connect $net
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load term - x y
        $term connect $net
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      $tie setLocation [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]
      $tie setPlacementStatus PLACED
      incr after
    }
  }
  puts "Tie cells $master_name: $before with [llength $loads] loads, shared by $after"
}
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# ELECTRICAL REPAIR
# The mode's case analysis holds scan_en and test_mode low, and repair skips a constant net. They are
# freed here so that both get their buffer trees. The test_mode pad drove its 17 loads at a 2.0 ns slew
# without one. test_mode is held again for timing repair, since it selects the clocks.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# SETUP REPAIR
# Hold is left to the stages after the clock tree, where the clock arrivals are known.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

remove_buffer_chains

# LEGALIZATION
join_lane_fences
detailed_placement
check_placement -verbose

global_connect

write_db [result 5_place.odb]
