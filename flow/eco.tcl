source flow/load.tcl
source flow/report.tcl

set ::clock_tree_built 1
set step $::env(ECO_STEP)

# EXTRACTION
# Each extraction runs in a session of its own, since it drops the router's patches from the database
# in memory. The repair reads the routed database's parasitics, and the check reads the ECO's own, each
# at its corner's RC scale, as sign-off reads them.
if {$step in {extract check}} {
  set name [expr {$step eq "extract" ? "8_route" : "9_eco"}]
  load_design [result $name.odb]
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef [result $name.spef]
  foreach corner $::env(CORNERS) {
    write_corner_spef [result $name.spef] $corner [result ${name}_$corner.spef]
  }
  exit
}

# The timing of a routed database in both modes at both corners, on its extracted parasitics.
proc load_routed {name} {
  load_modes [result $name.odb]
  foreach corner $::env(CORNERS) {
    foreach scene [list $corner ${corner}_shift] {
      read_spef -corner $scene [result ${name}_$corner.spef]
    }
  }
}

if {$step eq "report"} {
  load_routed 9_eco
  report_stage eco
  exit
}

# RESIDUE
# Global-route repair leaves margin for the routed wires, so the routed database normally meets timing
# in both modes, and the ECO then only copies it.
load_routed 8_route
report_stage eco_start
set residue 0
foreach scene [get_scenes] {
  if {[sta::worst_slack -max -scene $scene] < 0.0 || [sta::worst_slack -min -scene $scene] < 0.0} {
    set residue 1
  }
}
# A net over the antenna ratio after the detailed route's own repair rounds is residue too.
if {[check_antennas]} {
  set residue 1
}
# A trial of the repair and route on a database without residue: ECO_TRIAL=1 counts it as residue, and
# a hold margin above the routed slack (ECO_HOLD_MARGIN on make's command line) gives the repair work.
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "1"} {
  puts "ECO trial: the routed database is repaired and routed as if it had residue"
  set residue 1
}
if {!$residue} {
  puts "ECO residue: none, the routed database is kept"
  file copy -force [result 8_route.odb] [result 9_eco.odb]
  exit
}
puts "ECO residue: timing missed in at least one mode or corner, or an antenna ratio broken"

# CLOCK NETS
# Every clock net keeps its routing. Repair may neither buffer on a clock net nor resize a tree cell.
# A register or memory on a clock net stays free, because repair cannot buffer in front of a cell that
# is dont_touch, and a register that the repair resizes gets its own master back below.
set block [ord::get_db_block]
set clock_nets [lmap net [$block getNets] {
  expr {[$net getSigType] eq "CLOCK" && ![$net isSpecial] ? $net : [continue]}
}]
set tree_cells [dict create]
set clock_cells [dict create]
foreach net $clock_nets {
  $net setDoNotTouch 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    dict set clock_cells [$inst getName] $inst
    if {[$term isOutputSignal]} {
      dict set tree_cells [$inst getName] $inst
    }
  }
}
# Clock gates and clock muxes stay free too, since their enable and select pins are data loads that
# repair may buffer (RSZ-3006 stopped it at a gate's scan enable). Any of them resized gets its own
# master back below, with the registers.
dict for {name inst} $tree_cells {
  if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# REPAIR
remove_fillers
set locations [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Electrical repair stays with the global-route stage, which sees the same RC scale. Run here, in an R25
# trial, repair_design buffered 65 nets for fanout that counted antenna diodes (sign-off does not),
# placed the buffers on wire-load estimates, and left 2.9 ns slews and setup at -0.944 ns.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

foreach net $clock_nets {
  $net setDoNotTouch 0
}
dict for {name inst} $tree_cells {
  $inst setDoNotTouch 0
}
set restored 0
dict for {name inst} $clock_cells {
  set master [dict get $masters $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "Cells on clock nets given their own master back: $restored"

# Cells that the repair left alone are locked while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Every net of a new, resized or moved cell loses its wires and is routed again. None may be a clock net.
set touched [dict create]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed_cells $inst
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    error "The ECO changed a cell on the clock net $name"
  }
}
puts "Nets whose cells changed: [dict size $touched]"

# ROUTING
# The ECO routes the whole block again from its guides, as the detailed-route stage does, with the
# new cells' nets given guides by the incremental global route. The routed wires of every signal net
# are destroyed once those guides exist, and the router starts from an empty block.
# Two partial routes failed before this one:
# - Nets left routed and free (R23, R26): the router ripped up clock trunks near the changed nets
#   and did not join them again, 654 and 593 clock nets open at sign-off.
# - Every net that the ECO left alone held as a special net (R27 to R33): the markers between held
#   and rerouted wires never cleared (38 in R33 from the tenth iteration on, 99 in a trial on R27's
#   database), and at the end the router crashed writing its result back (signal 11 in
#   drt::io::Writer::updateDbAccessPoints, in scratch runs on R27's and R33's databases). R25's
#   trials held only the clock nets, and their markers did not clear either (85 and 32).
# A full route from the guides is the detailed-route stage's own, which ended clean in R31 and R33,
# at the price of its run time (R33: 1 h 29 min at 14 threads before the antenna rounds).
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set unguided {}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
puts "Signal nets whose wires the ECO destroyed: $destroyed"
if {[llength $unguided] > 0} {
  error "[llength $unguided] routed nets have no guide to be routed again from: [lrange $unguided 0 9]"
}

set route_args [list -output_drc [report eco_drc.rpt] -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# As in the detailed-route stage: diodes where the routed wires break a ratio, and the router again,
# at most four times.
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file [report eco_antennas.rpt]

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose
write_db [result 9_eco.odb]
