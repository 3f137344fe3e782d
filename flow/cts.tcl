source flow/load.tcl
source flow/report.tcl
source flow/repair.tcl
load_design [result 5_place.odb]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# FENCES
# From here on the lane fences hold their lanes' cells but no longer keep other cells out. The tree,
# hold and repair cells that land inside a fence would otherwise be pushed out by legalization, and
# they took one lane's cells with them (49 um on average over 3,400 cells in run R16).
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# CLOCK TREES
# The kit's fanout limit of 8 holds on the tree too, so leaf clusters take at most eight sinks. The
# builder's own rule on the root nets is left off, because the trunks get theirs below.
repair_clock_inverters

# The builder moves clock gates towards their registers, by up to 790 um here, and one that lands in a
# lane fence takes that lane's cells with it in legalization. The gates stay where placement put them.
set clock_gates [lmap inst [$block getInsts] {
  expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $clock_gates {
  $inst setPlacementStatus FIRM
}

clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

# CLOCK NETS
proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d|slgcp|mux2)_} [[$inst getMaster] getName]]
}

proc is_load {term} {
  return [expr {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}}]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getSigType] ni {POWER GROUND}} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# Tree cells driven by a net, without the builder's dummy loads, whose outputs drive nothing. Clock
# muxes are followed only where asked, since in functional mode core_clk stops at them.
proc tree_children {net {through_muxes 1}} {
  set children {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![is_load $term] || ![is_tree_cell $inst] || [output_net $inst] eq "NULL"} {
      continue
    }
    if {!$through_muxes && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend children $inst
  }
  return $children
}

proc sink_pins {net} {
  return [lmap term [$net getITerms] {
    expr {[is_load $term] && ![is_tree_cell [$term getInst]] ? $term : [continue]}
  }]
}

proc pad_net {port} {
  foreach term [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad_output [[$term getInst] findITerm p2c]
    if {$pad_output ne "NULL"} {
      return [$pad_output getNet]
    }
  }
  error "No pad drives the clock port $port"
}

# The nets of a clock's tree, from the net behind its pad down to the nets that reach the sinks.
proc clock_tree_nets {port {through_muxes 1}} {
  set frontier [list [pad_net $port]]
  set nets [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      foreach inst [tree_children $net $through_muxes] {
        lappend frontier [output_net $inst]
      }
    }
  }
  return [dict values $nets]
}

# Latest arrival of the core clock's rising edge at a pin at the slow corner, in ns.
proc clock_arrival {term} {
  sta::redirect_string_begin
  report_arrival -scene slow [get_pins [$term getName]]
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "No core_clk arrival at [$term getName]"
  }
  return $arrival
}

# Latest sink arrival below a tree cell.
proc subtree_latest {inst} {
  set latest 0.0
  set frontier [list [output_net $inst]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    set sinks [sink_pins $net]
    if {[llength $sinks]} {
      set latest [expr {max($latest, [clock_arrival [lindex $sinks 0]])}]
    }
    foreach child [tree_children $net 0] {
      lappend frontier [output_net $child]
    }
  }
  return $latest
}

# Delay cells in front of pins that share a net, as many as make up the shortfall, largest first.
# Each new cell goes between the last one and the pins. Returns the number of cells.
proc delay_pins {terms shortfall location} {
  set added 0
  while {$shortfall >= $::tolerance} {
    if {$shortfall > 0.85} {
      set cell sg13g2_dlygate4sd3_1
      set step 0.7
    } elseif {$shortfall > 0.45} {
      set cell sg13g2_dlygate4sd1_1
      set step 0.35
    } else {
      set cell sg13g2_buf_2
      set step 0.15
    }
    insert_buffer -buffer_cell $cell -net [get_nets [[[lindex $terms 0] getNet] getName]] \
      -load_pins [lmap term $terms {get_pins [$term getName]}] -location $location \
      -buffer_name clock_balance
    set shortfall [expr {$shortfall - $step}]
    incr added
  }
  return $added
}

# LATENCY BALANCE
# The builder makes each gated net a tree of its own and leaves their depths apart: registers behind
# the clock gates nested in the solver were clocked 1.3 ns after the free registers, and the paths
# between them lost that much. The core_clk tree is walked from the root, one level at a time, and
# wherever a branch ends earlier than the latest sink it is delayed at its input by that much, so
# that each delay serves a whole branch and the deeper levels only mend what remains. The gated nets
# of the other clocks reach only slow interfaces and keep the builder's tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
set root [pad_net core_clk]
set latest 0.0
foreach net [clock_tree_nets core_clk 0] {
  foreach term [sink_pins $net] {
    set latest [expr {max($latest, [clock_arrival $term])}]
  }
}
set ::tolerance 0.1
set level [lmap inst [tree_children $root 0] {list $inst $root}]
set depth 0
while {[llength $level]} {
  set added 0
  foreach branch $level {
    lassign $branch inst parent
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set input [lmap term [$inst getITerms] {expr {[$term getNet] eq $parent ? $term : [continue]}}]
    incr added [delay_pins $input [expr {$latest - [subtree_latest $inst]}] $location]

    # Sinks that share a net with deeper branches are delayed on their own.
    set net [output_net $inst]
    set sinks [sink_pins $net]
    if {[llength $sinks] && [llength [tree_children $net 0]]} {
      set sinks_latest [tcl::mathfunc::max {*}[lmap term $sinks {clock_arrival $term}]]
      incr added [delay_pins $sinks [expr {$latest - $sinks_latest}] $location]
    }
  }
  puts [format "Latency balance depth %d: %d branches, %d delay cells" $depth [llength $level] $added]
  set next {}
  foreach branch $level {
    set net [output_net [lindex $branch 0]]
    lappend next {*}[lmap inst [tree_children $net 0] {list $inst $net}]
  }
  set level $next
  incr depth
}
set arrivals {}
foreach net [clock_tree_nets core_clk 0] {
  foreach term [sink_pins $net] {
    lappend arrivals [clock_arrival $term]
  }
}
puts [format "Latency balance: core_clk sinks between %.3f and %.3f ns" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# TRUNK RULE
# Every clock net from a clock pad down to the inputs of the leaf buffers is a trunk, and is routed
# at twice the minimum width and spacing. A net with a register, clock gate output or macro among its
# loads is a leaf net and keeps the default rule.
create_ndr -name clock_trunk -width {*2} -spacing {*2}

set trunks 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    foreach net [clock_tree_nets [get_name $port]] {
      if {![llength [sink_pins $net]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
      }
    }
  }
}
puts "Clock trunk nets with the double rule: $trunks"

# CONSTRAINTS WITH THE TREE
# The constraints are read again now that the tree exists, so that port budgets and latencies
# follow it, and timing repair starts from them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SETUP REPAIR
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_iterations 400 -verbose
remove_buffer_chains
join_lane_fences
detailed_placement

# HOLD REPAIR
# Hold is repaired on the legal placement, at both corners, so that no later move undoes it.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
join_lane_fences
detailed_placement
check_placement -verbose

global_connect

write_db [result 6_cts.odb]

estimate_parasitics -placement
report_stage cts
