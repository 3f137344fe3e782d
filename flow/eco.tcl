source flow/load.tcl

set ::clock_tree_built 1
set step $::env(ECO_STEP)

# EXTRACTION
# A session of its own writes the routed parasitics, since extraction drops the router's patches from
# the database in memory.
if {$step eq "extract"} {
  load_design [result 8_route.odb]
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef [result 8_route.spef]
  exit
}

# SCAN LINKS
# In shift mode every register runs on core_clk, so a chain link between registers on different
# branches of the trees, or between the front-end and core trees, can miss hold. Each failing scan
# input gets a delay cell right at its pin. Only the scan path passes there, so functional timing
# keeps its margins, and shift setup has over 3 ns to spare at 40 ns. The shift session finds the
# pins, round by round, and the repair session inserts the same cells.
proc failing_scan_inputs {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set pin [get_full_name [$path pin]]
      if {[string match */SCD $pin] && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc insert_scan_delays {pins} {
  foreach pin $pins {
    incr ::inserted
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
      -buffer_name scan_hold_$::inserted -net_name scan_hold_net_$::inserted
  }
}

set inserted 0
if {$step eq "shift"} {
  load_design [result 8_route.odb] constraints/shift.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [result 8_route.spef]
  }
  set rounds [open [report eco_scan_pins.txt] w]
  set pins [failing_scan_inputs]
  for {set round 1} {[llength $pins] > 0 && $round <= 3} {incr round} {
    puts "Scan inputs failing hold before round $round: [llength $pins]"
    puts $rounds $pins
    insert_scan_delays $pins
    estimate_parasitics -placement
    set pins [failing_scan_inputs]
  }
  puts "Scan inputs failing hold after the last round: [llength $pins]"
  close $rounds
  exit
}

# REPAIR
load_design [result 8_route.odb]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [result 8_route.spef]
}
set block [ord::get_db_block]
remove_fillers
set locations [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set rounds [open [report eco_scan_pins.txt]]
while {[gets $rounds pins] >= 0} {
  insert_scan_delays $pins
}
close $rounds
puts "Scan delay cells: $inserted"

# On extracted wires the memories' input hold and a few core paths miss by up to 0.1 ns at the fast
# corner, which global-route parasitics did not show.
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Cells that the repair left alone are locked while the new and resized ones are legalised, so that
# the clock tree keeps its routed trunks. A trunk routed again may lose its rule to congestion in the
# global router.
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

# TRUNK RULE
# The tree step gave the double rule only to clock nets without sinks, so a net that drives both
# registers and a tree cell, such as the leaf net that also feeds the fe_clk multiplexer in test
# mode, kept the default rule. A net that feeds a buffer, gate or multiplexer clock input whose output
# carries the rule is a trunk too, and is routed again with it.
set touched [dict create]
set rule [$block findNonDefaultRule clock_trunk]
set added 1
while {$added} {
  set added 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      foreach input [[$term getInst] getITerms] {
        set upstream [$input getNet]
        if {![$input isInputSignal] || $upstream eq "NULL" || [$upstream getNonDefaultRule] eq $rule
            || [[$input getMTerm] getName] ni {A A0 A1 CLK}} {
          continue
        }
        $upstream setNonDefaultRule $rule
        dict set touched [$upstream getName] $upstream
        puts "Trunk rule added to [$upstream getName]"
        set added 1
      }
    }
  }
}

# ROUTING
# Every net of a new or moved cell loses its wires and is routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Nets routed again: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc [report eco_drc.rpt] -verbose 1]
detailed_route {*}$route_args

# The detailed route's own antenna rounds left a few nets over the ratio, and with the filler gone
# their diodes find room now.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file [report eco_antennas.rpt]

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose
write_db [result 9_eco.odb]
