read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# TREE CELLS
# The clock passes a buffer, inverter or delay cell at its input, a clock mux at either data input
# and a clock gate at its clock pin. Anything else on a clock net is a sink.
proc clock_output {term} {
  set inst [$term getInst]
  set cell [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {!(([regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $cell] && $pin eq "A")
        || ([string match sg13g2_mux2_* $cell] && $pin in {A0 A1})
        || ([regexp {^sg13g2_s?lgcp_} $cell] && $pin eq "CLK"))} {
    return "NULL"
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return "NULL"
}

# Nets driven by tree cells on a net. A cell whose output is unconnected, as the builder's dummy
# loads are, is not a branch.
proc branches {net} {
  set nets {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set output [clock_output $term]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# TRUNKS
# Every net behind a clock pad that drives a branch is a trunk, a net with sinks among its loads
# included. Nets that drive sinks only are leaf nets.
set trunks [dict create]
set clock_trunks [dict create]
set clock_leaves [dict create]
foreach port {core_clk fe_clk apb_pclk} {
  set root "NULL"
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach term [[$bterm getNet] getITerms] {
      set pad_output [[$term getInst] findITerm p2c]
      if {$pad_output ne "NULL" && [$pad_output getNet] ne "NULL"} {
        set root [$pad_output getNet]
      }
    }
  }
  if {$root eq "NULL"} {
    fail "$port: no pad on the port drives a net from its p2c pin"
    continue
  }
  set frontier [list $root]
  set seen [dict create]
  set leaves 0
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set children [branches $net]
    if {![llength $children]} {
      incr leaves
      continue
    }
    dict set trunks [$net getName] $net
    dict lappend clock_trunks $port [$net getName]
    lappend frontier {*}$children
  }
  if {![dict exists $clock_trunks $port]} {
    fail "$port: no trunk net found behind the pad, [$root getName] drives no tree cell"
    continue
  }
  dict set clock_leaves $port $leaves
}

# RULE
# Twice the technology LEF's minimum width and spacing on every signal routing layer, and on any
# other layer a trunk is routed on.
set routing_layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set inside 1
  }
  if {$inside} {
    lappend routing_layers $layer
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    set inside 0
  }
}

proc rule_misses {ndr layer} {
  set rule [$ndr getLayerRule $layer]
  if {$rule eq "NULL"} {
    return "no rule on [$layer getName]"
  }
  set misses {}
  if {[$rule getWidth] < 2 * [$layer getMinWidth]} {
    lappend misses "[$layer getName] width [um [$rule getWidth]] um"
  }
  if {[$rule getSpacing] < 2 * [$layer getSpacing]} {
    lappend misses "[$layer getName] spacing [um [$rule getSpacing]] um"
  }
  return [join $misses ", "]
}

# WIRES
# The decoder gives each path's layer and, when the path carries one, its rule. A segment runs between
# two points of one path. Without a rule a path has the layer's default width, and after a via the
# path takes its rule's width on the new layer.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer "NULL"
  set ndr "NULL"
  set width 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set ndr "NULL"
        set width [$layer getWidth]
        set last {}
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        set ndr [$rule getNonDefaultRule]
        set width [$rule getWidth]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if {$ndr ne "NULL" && [$ndr getLayerRule $layer] ne "NULL"} {
          set width [[$ndr getLayerRule $layer] getWidth]
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && $point ne $last} {
          lappend segments [list $layer $width {*}$last {*}$point]
        }
        set last $point
      }
  }
  return $segments
}

# PIN TAPERS
# The router narrows a trunk to the layer's default width where it enters a cell pin, since a wire at
# twice the width cannot land on the pin. Such a segment is accepted when both its ends lie within
# 5 um of a pin of the net, and is counted. A narrow segment anywhere else is an offender.
set taper_reach [expr {5 * $dbu}]

proc pin_reach {boxes x0 y0 x1 y1} {
  set reach inf
  foreach box $boxes {
    set farther 0.0
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
      set farther [expr {max($farther, hypot($dx, $dy))}]
    }
    set reach [expr {min($reach, $farther)}]
  }
  return $reach
}

# NETS
set clean 0
set routed 0
set tapers 0
set longest_taper 0
set offenders {}
dict for {name net} $trunks {
  set misses {}
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    lappend misses "no non-default rule"
  }

  set segments {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      lappend segments $segment
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend segments [list [$box getTechLayer] [expr {min([$box getDX], [$box getDY])}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $segments]} {
    incr routed
  } else {
    lappend misses "no routed wire"
  }

  set pins [concat [lmap term [$net getITerms] {$term getBBox}] [lmap term [$net getBTerms] {$term getBBox}]]
  set layers $routing_layers
  set narrow 0
  set narrow_text ""
  foreach segment $segments {
    lassign $segment layer width x0 y0 x1 y1
    if {$layer ni $layers} {
      lappend layers $layer
    }
    if {$width >= 2 * [$layer getMinWidth]} {
      continue
    }
    if {$ndr ne "NULL" && [pin_reach $pins $x0 $y0 $x1 $y1] <= $taper_reach} {
      incr tapers
      set longest_taper [expr {max($longest_taper, abs($x1 - $x0) + abs($y1 - $y0))}]
      continue
    }
    incr narrow
    if {$narrow_text eq ""} {
      set narrow_text "[$layer getName] [um $width] um from ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
    }
  }
  if {$narrow} {
    lappend misses "$narrow segments under twice minimum width, first $narrow_text"
  }

  if {$ndr ne "NULL"} {
    foreach layer $layers {
      set text [rule_misses $ndr $layer]
      if {$text ne ""} {
        lappend misses "rule [$ndr getName]: $text"
      }
    }
  }

  if {[llength $misses]} {
    lappend offenders [list $name $misses]
  } else {
    incr clean
  }
}

# REPORT
# Without any routed trunk the missing wires are reported once, not for every net.
if {!$routed} {
  set offenders [lmap offender $offenders {
    lassign $offender name misses
    set misses [lsearch -all -inline -not -exact $misses "no routed wire"]
    expr {[llength $misses] ? [list $name $misses] : [continue]}
  }]
}
dict for {port names} $clock_trunks {
  set bad 0
  foreach name $names {
    if {[lsearch -exact -index 0 $offenders $name] >= 0} {
      incr bad
    }
  }
  puts [format "%-9s %5d trunk nets, %5d offenders, %5d leaf nets" $port [llength $names] $bad \
    [dict get $clock_leaves $port]]
}
puts "[dict size $trunks] trunk nets in all, $routed with routed wires, $clean clean, [llength $offenders] offenders"
puts "$tapers segments narrowed at pins, the longest [um $longest_taper] um"
foreach offender $offenders {
  puts "OFFENDER [lindex $offender 0]: [join [lindex $offender 1] "; "]"
}
if {[dict size $trunks] && !$routed} {
  fail "no trunk net has a routed wire, so no width can be checked (a global route has none)"
}
if {[llength $offenders]} {
  fail "[llength $offenders] trunk nets miss the double width and spacing rule"
}

if {$failures} {
  puts "check_trunk_width: failed"
  exit 1
}
puts "check_trunk_width: passed"
