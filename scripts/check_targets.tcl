# LIBRARIES AND DATABASE
# Every target is judged at the slow corner (1.08 V, 125 C), so only its views are read.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_db $::env(TARGETS_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
  }
}

read_sdc constraints/func.sdc
# A case from tests/cases may add constraints after the project's own.
if {[info exists ::env(TARGETS_SDC_CASE)] && $::env(TARGETS_SDC_CASE) ne ""} {
  read_sdc $::env(TARGETS_SDC_CASE)
}
source $platform/setRC.tcl

# PARASITICS
# A given SPEF is read as it is. A routed database without one is extracted with the kit's rules, and
# anything less routed gets the placement estimate. The kit's rules hold a single nominal model, so
# the extracted figures carry no RC corner.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
  read_spef $::env(TARGETS_SPEF)
  set parasitics "SPEF $::env(TARGETS_SPEF)"
} elseif {$routed} {
  set spef $::env(TARGETS_OUT)/[file rootname [file tail $::env(TARGETS_ODB)]].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extraction with the kit's rules, written to $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Database $::env(TARGETS_ODB), parasitics from the $parasitics"

set missed 0

proc verdict {status target text} {
  puts [format "%-6s %-22s %s" $status $target $text]
  if {$status in {FAIL N/A}} {
    incr ::missed
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ANNOTATION
# Every driver with a load must have parasitics from the SPEF or the extraction. Nets that reach a
# port are left out, since the board's load and drive stand in for them.
if {$parasitics ne "placement estimate"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set name [string trim $line]
    if {[llength [get_ports -quiet $name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL} || [llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    verdict FAIL "parasitics" "no annotation report"
  } elseif {[llength $missing]} {
    verdict FAIL "parasitics" "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  } else {
    verdict PASS "parasitics" "every loaded driver annotated, port nets aside"
  }
}

# DIE AND CORE
# The longest pad edge needs 2,160 um, and each pad ring with its seal ring takes 345 um.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_target [expr {max(max($core_width, $core_height) + 690.0, 2160.0)}]
set die_text [format "die %.1f x %.1f um, core %.1f x %.1f um, target die %.1f um" \
  $die_width $die_height $core_width $core_height $die_target]
if {abs($core_width - $core_height) <= 0.01 * $core_width
    && abs($die_width - $die_target) <= 1.0 && abs($die_height - $die_target) <= 1.0} {
  verdict PASS "die size" $die_text
} else {
  verdict FAIL "die size" $die_text
}

# UTILIZATION
# Cells, taps and macros over the core. Filler and decoupling cells are left out, since after
# routing they fill whatever is free.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set utilization_text [format "%.1f %% of the core, target 56 %% within 3 points" $utilization]
if {abs($utilization - 56.0) <= 3.0} {
  verdict PASS "utilization" $utilization_text
} else {
  verdict FAIL "utilization" $utilization_text
}

# PADS
# A pad belongs to the die edge nearest its centre. Corners and pad fillers are not counted.
set pad_target {west 17 south 13 east 19 north 19}
set pad_count {west 0 south 0 east 0 north 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] eq "PAD_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  dict incr pad_count [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
set pad_text {}
dict for {side count} $pad_count {
  lappend pad_text "[string toupper [string index $side 0]]$count"
}
set pad_text "[join $pad_text] against W17 S13 E19 N19"
if {$pad_count eq $pad_target} {
  verdict PASS "pads per edge" $pad_text
} else {
  verdict FAIL "pads per edge" $pad_text
}

# CLOCK TREE
# The clock network is followed from each clock pad through buffers, inverters, multiplexers
# and the clock pins of clock gates. Before the tree is built a pad drives over a thousand
# pins, and afterwards no net of the network drives more than a cluster of sinks.
set largest_fanout 0
set largest_net ""
foreach clock_pad {u_pad_core_clk u_pad_fe_clk u_pad_apb_pclk} {
  set nets [list [[[$block findInst $clock_pad] findITerm p2c] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      incr loads
      set cell [[[$term getInst] getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {([string match sg13g2_buf_* $cell] && $pin eq "A") || ([string match sg13g2_inv_* $cell] && $pin eq "A")
          || ([string match sg13g2_mux2_* $cell] && $pin in {A0 A1})
          || ([string match sg13g2_*lgcp_* $cell] && $pin eq "CLK")} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$loads > $largest_fanout} {
      set largest_fanout $loads
      set largest_net [$net getName]
    }
  }
}
set tree_built [expr {$largest_fanout <= 32}]
set no_tree "no clock tree yet, $largest_net drives $largest_fanout pins"
set_propagated_clock [all_clocks]

# 1PPS
# Pad to pad is the pps_out pad's arrival less the core_clk pad's, at the slow corner with the
# SDC's load of 10 pF and its late derate. Before the tree only the register to pad part can be
# measured, with an ideal clock.
set pulse_delay 0.0
set pulse_register ""
foreach edge {-rise_to -fall_to} {
  set path [find_timing_paths $edge [get_ports pps_out] -path_delay max]
  set pulse_register [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set pulse_delay [expr {max($pulse_delay, $arrival)}]
}
set clock_arrival [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]
set pulse_delay [expr {$pulse_delay - $clock_arrival}]
if {!$tree_built} {
  unset_propagated_clock [all_clocks]
  set register_to_pad 0.0
  foreach edge {-rise_to -fall_to} {
    set path [find_timing_paths $edge [get_ports pps_out] -path_delay max]
    set register_to_pad [expr {max($register_to_pad, [get_property [lindex [get_property $path points] end] arrival])}]
  }
  set_propagated_clock [all_clocks]
  verdict N/A "1PPS pad to pad" [format "%s (register %s to the pps_out pad %.2f ns with an ideal clock)" \
    $no_tree $pulse_register $register_to_pad]
} elseif {$pulse_delay < 12.0} {
  verdict PASS "1PPS pad to pad" [format "%.2f ns, limit 12 ns" $pulse_delay]
} else {
  verdict FAIL "1PPS pad to pad" [format "%.2f ns, limit 12 ns" $pulse_delay]
}

# 1PPS BOUND IN THE CONSTRAINTS
# The SDC writes the 12 ns bound as a two-cycle output path. Whatever the parasitics, its setup
# required time at the pps_out pad must be 12 ns after the core_clk edge less core_clk's setup
# uncertainty (0.25 ns), and its hold required time the hold uncertainty (0.05 ns) after the
# launch edge, as with a one-cycle output delay of -3.49 ns.
set bound_text {}
set bound_met 1
foreach {delay expected} {max 11.75 min 0.05} {
  foreach edge {-rise_to -fall_to} {
    set path [find_timing_paths $edge [get_ports pps_out] -path_delay $delay]
    if {$path eq ""} {
      set bound_met 0
      lappend bound_text "no $delay path to pps_out"
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
    if {abs($required - $expected) > 0.001} {
      set bound_met 0
      lappend bound_text [format "%s %s required %.3f ns, expected %.3f ns" $delay [string range $edge 1 end] \
        $required $expected]
    }
  }
}
if {$bound_met} {
  verdict PASS "1PPS bound in the SDC" "setup required 11.750 ns after the core_clk edge (12 ns less 0.25 ns), hold 0.050 ns"
} else {
  verdict FAIL "1PPS bound in the SDC" [join $bound_text "; "]
}

# PORT REGISTERS
# Registers that capture an input port or launch an output port, and the arrival of their clock.
# Sign-off bounds the spread, so the figures are printed without a verdict of their own.
if {!$tree_built} {
  verdict N/A "port register clocks" $no_tree
} else {
  set registers {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk fe_clk apb_pclk core_rst_n scan_en test_mode}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1]
      set end endpoint
    } else {
      set paths [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 100000]
      set end startpoint
    }
    foreach path $paths {
      set cell [get_cells -quiet -of_objects [get_property $path $end]]
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
        dict set registers [get_full_name $clock_pin] 1
      }
    }
  }
  # Insertion counts from the clock's own pad.
  set arrivals {}
  foreach clock_pin [dict keys $registers] {
    foreach clock [get_property [get_pins $clock_pin] clocks] {
      set clock [get_name $clock]
      set source [get_property [get_pins u_pad_$clock/pad] arrival_max_rise]
      dict lappend arrivals $clock [expr {[get_property [get_pins $clock_pin] arrival_max_rise] - $source}]
    }
  }
  set figures {}
  dict for {clock values} $arrivals {
    set values [lsort -real $values]
    lappend figures [format "%s %d registers, insertion %.3f to %.3f ns, skew %.0f ps" $clock [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {1000.0 * ([lindex $values end] - [lindex $values 0])}]]
  }
  if {[llength $figures]} {
    verdict FIGURE "port register clocks" [join $figures "; "]
  } else {
    verdict FAIL "port register clocks" "no register found on a port path"
  }
}

# VERDICT
if {$missed} {
  puts "check_targets: $missed targets failed or not measured"
  exit 1
}
puts "check_targets: passed"
