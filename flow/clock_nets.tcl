# Clock tree nets and their sinks, shared by the tree step and the global-route step.
# Source after flow/load.tcl.

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d|slgcp|mux2)_} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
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

# Every net of the trees of the clocks defined at ports, each once. Generated clocks start on the
# trees of their masters, so they add no net of their own.
proc all_clock_tree_nets {} {
  set nets [dict create]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      if {[[ord::get_db_block] findBTerm [get_name $port]] eq "NULL"} {
        continue
      }
      foreach net [clock_tree_nets [get_name $port]] {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Every clock net that drives a tree cell, from the pad down to the last branch above the leaves,
# mixed nets with sinks too, carries the double-width, double-spacing rule clock_trunk that the
# tree step creates.
proc apply_trunk_rule {} {
  set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
  set trunks 0
  set mixed 0
  foreach net [all_clock_tree_nets] {
    if {[llength [tree_children $net]]} {
      if {[$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $rule
      }
      incr trunks
      if {[llength [sink_pins $net]]} {
        incr mixed
      }
    }
  }
  return "$trunks, $mixed of them with sinks too"
}

# Pins grouped by place, for the slew mends: a group is the pins in one square of CTS_CLUSTER_DIAMETER
# on a side of a grid over the die, at most eight of them (the kit's fanout limit), so that the buffer
# at a group's centre stands next to each of its pins. One buffer at the centre of all the pins of a
# net left R33 with leaf nets up to 1,212 um wide (half perimeter of driver and sinks), whose farthest
# clock pin read 165 ps at the typical corner after routing (limit 150).
proc pin_groups {terms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set side [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
  set squares [dict create]
  foreach term $terms {
    set box [$term getBBox]
    set i [expr {(([$box xMin] + [$box xMax]) / 2) / $side}]
    set j [expr {(([$box yMin] + [$box yMax]) / 2) / $side}]
    dict lappend squares "$i,$j" $term
  }
  set groups {}
  foreach key [lsort [dict keys $squares]] {
    set members [dict get $squares $key]
    for {set k 0} {$k < [llength $members]} {incr k 8} {
      lappend groups [lrange $members $k [expr {$k + 7}]]
    }
  }
  return $groups
}

# The centre of a group of pins, in um.
proc group_centre {terms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes [lmap term $terms {$term getBBox}]
  set x [tcl::mathfunc::avg {*}[lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}}]]
  set y [tcl::mathfunc::avg {*}[lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}}]]
  return [list $x $y]
}

# The slow corner's slew bounds the typical one's, which must stay under 150 ps at every clock pin.
# A smaller leaf driver whose sinks see more than 175 ps at the slow corner is made a size larger,
# and pins that still see more get a buffer next to them, one for each group of pins (pin_groups).
proc slow_pins {net {bound 0.175}} {
  return [lmap term [sink_pins $net] {
    expr {[get_property [get_pins [$term getName]] slew_max_rise] > $bound ? $term : [continue]}
  }]
}

proc tcl::mathfunc::avg {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $args]}]
}
