# Clock insertion delay and skew of each clock on a final database, one corner a session.
# Every sink is found by walking the tree from the clock's pad through buffers, inverters, delay cells,
# clock gates and (for the clocks that the test mux replaces) clock muxes, as the tree step builds it.
# Insertion delay is the latest arrival of the rising edge at a sink less its arrival at the pad pin,
# so it includes the input pad. Each memory clock pin is given with the worst hold slack at its inputs
# and the clock arrival of the register that launches that path.
source flow/clock_nets.tcl

# LIBRARIES AND DATABASE
set corner $::env(CLOCK_CORNER)
set odb $::env(CLOCK_ODB)
set spef $::env(CLOCK_SPEF)
source scripts/corner_session.tcl
# Arrivals are read from the timing graph, which the first slack query builds.
sta::worst_slack -max

# SINKS
# In func mode core_clk stops at the clock muxes, whose other input is the clock that they pass.
set missing 0
foreach clock {core_clk fe_clk apb_pclk} {
  set source [get_property [get_pins u_pad_$clock/pad] arrival_max_rise]
  set through_muxes [expr {$clock ne "core_clk"}]
  set frontier [list [list [pad_net $clock] 0]]
  set seen [dict create]
  set groups [dict create]
  set memory_pins {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net gates
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [sink_pins $net] {
      set inst [$term getInst]
      set name "[$inst getName]/[[$term getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        puts "MISSING $corner $clock $name"
        incr missing
        continue
      }
      # Antenna diodes on a clock net are no sinks.
      if {![[$inst getMaster] isBlock] && ![get_property $pin is_register_clock]} {
        continue
      }
      set insertion [expr {[get_property $pin arrival_max_rise] - $source}]
      if {[[$inst getMaster] isBlock]} {
        set group memory
        lappend memory_pins [list $name $insertion]
      } elseif {$gates == 0} {
        set group registers_ungated
      } elseif {$gates == 1} {
        set group registers_one_gate
      } else {
        set group registers_nested_gates
      }
      dict lappend groups $group [list $insertion $name]
      if {$group ne "memory"} {
        dict lappend groups registers [list $insertion $name]
      }
    }
    foreach child [tree_children $net $through_muxes] {
      lappend frontier [list [output_net $child] [expr {$gates + [is_gate $child]}]]
    }
  }
  if {![dict exists $groups registers]} {
    puts "MISSING $corner $clock no register found on the tree"
    incr missing
    continue
  }
  foreach group {registers registers_ungated registers_one_gate registers_nested_gates memory} {
    if {![dict exists $groups $group]} {
      continue
    }
    set values [lsort -real -index 0 [dict get $groups $group]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + [lindex $value 0]}]
    }
    lassign [lindex $values 0] first first_pin
    lassign [lindex $values end] last last_pin
    puts [format "GROUP %s %s %s %d %.3f %.3f %.3f %.3f %s %s" $corner $clock $group [llength $values] \
      $first $last [expr {$sum / [llength $values]}] [expr {$last - $first}] $first_pin $last_pin]
  }

  # MEMORY CLOCK PINS
  # The worst hold slack among the inputs that each memory clock pin captures, and how far the clock
  # of the register that launches that path arrives after the memory's (the memory's lead).
  foreach item [lsort -index 0 $memory_pins] {
    lassign $item name insertion
    set inst [file dirname $name]
    # A_CLK clocks the A_ inputs but for the BIST's, A_BIST_CLK the A_BIST_ inputs; B_ likewise.
    set port [string index [file tail $name] 0]
    if {[string match *_BIST_CLK $name]} {
      set inputs [get_pins -quiet "$inst/${port}_BIST_*" -filter "direction == input"]
    } else {
      set inputs [lmap pin [get_pins -quiet "$inst/${port}_*" -filter "direction == input"] {
        expr {[string match *_BIST_* [get_full_name $pin]] ? [continue] : $pin}
      }]
    }
    set worst ""
    foreach input $inputs {
      set slack [get_property $input slack_min]
      if {$slack ne "INF" && ($worst eq "" || $slack < [lindex $worst 1])} {
        set worst [list $input $slack]
      }
    }
    if {$worst eq ""} {
      puts "MEMORY $corner $clock $name [format %.3f $insertion] - - -"
      continue
    }
    lassign $worst input slack
    set path [find_timing_paths -to $input -path_delay min]
    set launch_clock [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path startpoint]] \
      -filter "is_register_clock"]
    set lead -
    if {[llength $launch_clock] == 1} {
      set lead [format %.3f [expr {[get_property $launch_clock arrival_max_rise] - $source - $insertion}]]
    }
    puts [format "MEMORY %s %s %s %.3f %s %.3f %s" $corner $clock $name $insertion $lead $slack \
      [get_full_name $input]]
  }
}
puts "RESULT $corner missing $missing"
