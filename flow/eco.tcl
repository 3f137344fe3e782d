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
puts "Nets routed again: [dict size $touched]"

# HELD ROUTING
# The detailed router rips up and reroutes the neighbours of the nets it routes, clock trunks included,
# and a routed wire's type (FIXED) or dont_touch does not stop it. Every ECO route so far damaged clock
# nets: all nets free (R23) and no clock net held (R26) left hundreds of them open; with only the clock
# nets held (two R25 trials) the free data nets around them could not clear 85 and 32 Metal2 markers.
# Here every net that the ECO leaves alone is held: while the router runs it is a special net whose
# shapes are copies of its routing, which the router keeps clear of and never rips up, and its own wire
# is detached and attached again afterwards, unchanged. Only the touched nets are routed. A net that
# broke an antenna ratio before the ECO counts as touched, so that it is routed again and repaired.
# The shapes of a routed wire: {via VIA xMin yMin} with the via's object, or {rect LAYER xMin yMin xMax
# yMax} with the layer's object.
proc wire_items {wire} {
  set items {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        # A via of the technology or one that the router generated into the block
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend items [list via $via [$shape xMin] [$shape yMin]]
      } else {
        lappend items [list rect [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]]
      }
    }
  }
  return $items
}

# A wire's shapes as a sorted set, by name, for comparison before and after the route.
proc wire_shapes {wire} {
  return [lsort -unique [lmap item [wire_items $wire] {
    lreplace $item 1 1 [[lindex $item 1] getName]
  }]]
}

proc hold_routing {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach item [wire_items $wire] {
    lassign $item kind object x0 y0 x1 y1
    if {$kind eq "via"} {
      set box [$object getBBox]
      odb::dbSBox_create $special $object [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special $object $x0 $y0 $x1 $y1 NONE
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  dict set ::held_wires [$net getName] $wire
}

proc release_routing {} {
  set block [ord::get_db_block]
  dict for {name wire} $::held_wires {
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }
}

# Nets over an antenna ratio on the routed database, from the checker's report.
check_antennas -report_file [report eco_antennas_before.rpt] -report_violating_nets
set channel [open [report eco_antennas_before.rpt]]
set antenna_nets 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "antenna report names $name, which is not a net"
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "antenna report names the clock net $name, which the ECO does not reroute"
    }
    dict set touched $name $net
    incr antenna_nets
  }
}
close $channel
puts "Nets over an antenna ratio before the ECO: $antenna_nets"

# A new, resized or moved cell can sit under a wire of a net that the ECO left alone, and held there
# that wire keeps the router from reaching the cell's pins: in R27's trial 94 shorts on Metal2 stayed
# between held wires and new pins. Every data net with a wire or via on Metal1 to Metal3 over such a
# cell, 1 um around it included, is routed again too, and so is a clock leaf net there (its whole
# routing, from its guides); a trunk there stays held and is counted. ECO_FREE_MARGIN (um) widens that
# window for a trial.
proc nets_over_cells {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin_um [expr {[info exists ::env(ECO_FREE_MARGIN)] ? $::env(ECO_FREE_MARGIN) : 1}]
  set margin [expr {round($margin_um * $dbu)}]
  set bucket [expr {20 * $dbu}]
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend boxes "$i,$j" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set over 0
    foreach item [wire_items $wire] {
      lassign $item kind object sx0 sy0 sx1 sy1
      if {$kind eq "via"} {
        set via_box [$object getBBox]
        set sx1 [expr {$sx0 + [$via_box getDX]}]
        set sy1 [expr {$sy0 + [$via_box getDY]}]
      } elseif {[$object getName] ni {Metal1 Metal2 Metal3}} {
        continue
      }
      for {set i [expr {$sx0 / $bucket}]} {!$over && $i <= $sx1 / $bucket} {incr i} {
        for {set j [expr {$sy0 / $bucket}]} {!$over && $j <= $sy1 / $bucket} {incr j} {
          if {![dict exists $boxes "$i,$j"]} {
            continue
          }
          foreach box [dict get $boxes "$i,$j"] {
            lassign $box x0 y0 x1 y1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
              set over 1
              break
            }
          }
        }
      }
      if {$over} {
        break
      }
    }
    if {$over} {
      lappend found $net
    }
  }
  return $found
}

set trunks_over 0
set leaves_over 0
set nets_over 0
foreach net [nets_over_cells $changed_cells] {
  if {[dict exists $touched [$net getName]]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    incr trunks_over
    continue
  }
  dict set touched [$net getName] $net
  incr [expr {[$net getSigType] eq "CLOCK" ? "leaves_over" : "nets_over"}]
}
puts "Nets over a changed cell, routed again: $nets_over data nets, $leaves_over clock leaf nets;\
  clock trunks over one, held: $trunks_over"

set clock_shapes [dict create]
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} {
    dict set clock_shapes [$net getName] [wire_shapes [$net getWire]]
  }
}

# ROUTING
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
    hold_routing $net
  }
}
puts "Nets held while the ECO routes: [dict size $held_wires]"
global_route -end_incremental
# The incremental global route gives guides to nets that it saw change while they were held.
dict for {name wire} $held_wires {
  [$block findNet $name] clearGuides
}

# Held wires cannot move, so markers that they take part in stay: R27's trial stood at 98 from the
# 13th iteration to the 16th, and R25's at 85 from the 10th. The route stops after 24 iterations
# rather than the router's 64, and sign-off's routing check reads what is left.
set route_args [list -output_drc [report eco_drc.rpt] -drc_report_iter_step 5 -verbose 1 -droute_end_iter 24]
detailed_route {*}$route_args

# ANTENNAS
# The checker sees only the routed nets here, which are the touched ones.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
release_routing
check_antennas -report_file [report eco_antennas.rpt]

set trunks {}
set leaves 0
dict for {name shapes} $clock_shapes {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_shapes $wire] eq $shapes} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunks $name
  } else {
    incr leaves
  }
}
puts "Clock leaf nets rerouted by the router: $leaves of [dict size $clock_shapes] clock nets"
puts "Clock trunks rerouted by the router: [llength $trunks] ([lrange $trunks 0 4])"

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose
write_db [result 9_eco.odb]
