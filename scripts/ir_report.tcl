set net_name $::env(IR_NET)
set scale $::env(IR_SCALE)
set out $::env(IR_OUT)
set volts 1.08                     ;# slow corner

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "ir_report: $net_name is not a net of the layout"
  exit 1
}

# RESISTANCES
# The flow's set_layer_rc rewrote the database's figures, so every layer gets the technology LEF's
# sheet or cut resistance again.
set stream [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set layer [lindex $words 1]
  } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [lindex $words 0] eq "RESISTANCE"} {
    set ohms [lindex $words end-1]
    [$tech findLayer $layer] setResistance $ohms
    puts "resistance $layer $ohms"
  }
}
close $stream

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# INSTANCE POWERS
# The workload's power of each instance, times the scale. Pad cells are left out, as in sign-off's
# own analysis.
set stream [open $::env(IR_INSTANCES)]
set header [split [gets $stream] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  puts "ir_report: $::env(IR_INSTANCES) has no instance or total_w column"
  exit 1
}
set table {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set power [lindex $fields $power_column]
  if {![string is double -strict $power]} {
    puts "ir_report: unreadable power in $line"
    exit 1
  }
  dict set table [lindex $fields $name_column] $power
}
close $stream

# The table's names carry no escapes.
set powered {}
set watts 0.0
set pad_watts 0.0
set set_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $table $name]} {
    continue
  }
  set power [dict get $table $name]
  dict unset table $name
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set pad_watts [expr {$pad_watts + $power}]
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $power}]
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    dict set powered $name 1
  }
  set watts [expr {$watts + $scale * $power}]
  incr set_count
}
if {[dict size $table]} {
  puts "ir_report: [dict size $table] instances of the power table are not in the layout, such as [lindex [dict keys $table] 0]"
  exit 1
}
puts [format "instances %d at %.3f mW (%.4f times the workload's), pads left out %.3f mW" \
  $set_count [expr {$watts * 1e3}] $scale [expr {$pad_watts * 1e3}]]

# FEED POINTS
# The net's pin shapes on its highest layer that lie on a supply pad. The solver feeds a net over all
# of its pins, so the existing pins become plain wires and a new pin holds only those shapes.
set pads {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    lappend pads $inst
  }
}
set top_level -1
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set sources {}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] != $top_level} {
        continue
      }
      foreach pad $pads {
        set outline [$pad getBBox]
        if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin]
            && [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
          lappend sources [list $layer $corners [$pad getName]]
          break
        }
      }
    }
  }
}
if {[llength $sources] == 0} {
  puts "ir_report: $net_name has no pin shape on a pad"
  exit 1
}

set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach source $sources {
  lassign $source layer corners pad
  odb::dbBox_create $pin $layer {*}$corners
  puts [format "feed %s %s (%.2f, %.2f)-(%.2f, %.2f)" $pad [$layer getName] {*}[lmap value $corners {
    expr {double($value) / $dbu}
  }]]
}
$pin setPlacementStatus FIRM

# ANALYSIS
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em \
  -em_outfile $out/$net_name.current.csv

# PAD CURRENTS
# A pad's current is the sum over the resistors that leave its feed shapes: one node on a shape, the
# other off it.
proc on_feed {layer x y} {
  if {$layer ne $::feed_layer} {
    return ""
  }
  foreach source $::sources {
    lassign $source feed_layer corners pad
    lassign $corners x0 y0 x1 y1
    if {$layer eq [$feed_layer getName] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $pad
    }
  }
  return ""
}

set feed_layer [[lindex $sources 0 0] getName]
set pad_current {}
foreach source $sources {
  dict set pad_current [lindex $source 2] 0.0
}
set stream [open $out/$net_name.current.csv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
  set pad0 [on_feed $layer0 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]]
  set pad1 [on_feed $layer1 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {($pad0 eq "") == ($pad1 eq "")} {
    continue
  }
  set pad [expr {$pad0 eq "" ? $pad1 : $pad0}]
  dict set pad_current $pad [expr {[dict get $pad_current $pad] + abs($amperes)}]
}
close $stream
dict for {pad amperes} $pad_current {
  puts [format "PAD %s %s %.3f" $net_name $pad [expr {$amperes * 1e3}]]
}

# WORST INSTANCE
# The lowest VDD or the highest VSS at a pin of a logic cell or macro. Fill, diode and tap cells sit
# at the voltage of their neighbours and are named by none.
set stream [open $out/$net_name.voltage.csv]
set header [split [gets $stream] ,]
foreach name {Instance X Y Voltage} {
  set column($name) [lsearch -glob $header "$name*"]
  if {$column($name) < 0} {
    puts "ir_report: $out/$net_name.voltage.csv has no column $name"
    exit 1
  }
}
set worst ""
set pins 0
set grid_drop 0.0
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  set voltage [lindex $fields $column(Voltage)]
  if {![string is double -strict $voltage]} {
    puts "ir_report: unreadable line $line"
    exit 1
  }
  incr pins
  set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
  set grid_drop [expr {max($grid_drop, $drop)}]
  if {![dict exists $powered [string map {\\ {}} [lindex $fields $column(Instance)]]]} {
    continue
  }
  if {$worst eq "" || $drop > [lindex $worst 0]} {
    set worst [list $drop [lindex $fields $column(Instance)] [lindex $fields $column(X)] [lindex $fields $column(Y)]]
  }
}
close $stream
if {$worst eq ""} {
  puts "ir_report: $out/$net_name.voltage.csv holds no pin"
  exit 1
}
lassign $worst drop inst x y

# The nearest feed point, as the pad that the grid feeds the worst instance from
set nearest ""
foreach source $sources {
  lassign $source layer corners pad
  lassign [lmap value $corners {expr {double($value) / $dbu}}] x0 y0 x1 y1
  set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $pad [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
lassign $nearest distance pad pad_x pad_y
puts [format "RESULT %s %.4f %.3f %s %.3f %.2f %.2f %s %.1f %.1f %.0f %.3f %d" $net_name [expr {100.0 * $grid_drop / $volts}] \
  [expr {1000.0 * $grid_drop}] $inst [expr {1000.0 * $drop}] $x $y $pad $pad_x $pad_y $distance [expr {$watts * 1e3}] $pins]
