source flow/load.tcl

set ::clock_tree_built 1

# EXTRACTION
# A session of its own writes the routed parasitics, since extraction drops the router's patches from
# the database in memory.
if {[info exists ::env(ECO_EXTRACT)]} {
  load_design [result 8_route.odb]
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef [result 8_route.spef]
  exit
}

load_design [result 8_route.odb] constraints/shift.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [result 8_route.spef]
}
set block [ord::get_db_block]

# SCAN LINKS
# In shift mode every register runs on core_clk, so a chain link between registers on different
# branches of the trees, or between the front-end and core trees, can miss hold. Each failing scan
# input gets a delay cell right at its pin. Only the scan path passes there, so functional timing
# keeps its margins, and shift setup has over 3 ns to spare at 40 ns.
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

remove_fillers
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

global_route -start_incremental
set round 0
set pins [failing_scan_inputs]
puts "Scan inputs failing hold: [llength $pins]"
while {[llength $pins] > 0 && $round < 3} {
  foreach pin $pins {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin]
  }
  estimate_parasitics -placement
  incr round
  set pins [failing_scan_inputs]
  puts "Scan inputs failing hold after round $round: [llength $pins]"
}
detailed_placement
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
detailed_route -output_drc [report eco_drc.rpt] -verbose 1
check_antennas -report_file [report eco_antennas.rpt]

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose
write_db [result 9_eco.odb]
