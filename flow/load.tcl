# Reads the libraries of every corner, a database or the synthesized netlist, and the mode's SDC.
proc load_design {design {sdc constraints/func.sdc}} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }

  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $design
    link_design $::env(DESIGN_NAME)
  }

  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    set_corner_rc $corner $corner
  }
}

proc result {name} {
  return $::env(FLOW_DIR)/results/$name
}

proc report {name} {
  return $::env(FLOW_DIR)/reports/$name
}

# The lines of an SDC file that match a pattern, with those of the SDC files that it sources from its
# own folder.
proc sdc_lines {sdc pattern} {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  foreach line $lines {
    if {[regexp $pattern $line]} {
      lappend found $line
    } elseif {[regexp {^\s*source\s.*\m(\w+\.sdc)\M} $line -> name]} {
      lappend found {*}[sdc_lines [file join [file dirname $sdc] $name] $pattern]
    }
  }
  return $found
}

# Reads a database with the functional and shift modes, each at the slow and fast corners. The scenes
# take the corners' names in functional mode and a _shift suffix in shift mode. Every mode is read from
# a wrapper that propagates its clocks there, because set_mode does not switch the command mode in
# this build and clock settings would otherwise reach only the mode read last. Timing repair then
# works on all four scenes at once.
proc load_modes {design} {
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
  }
  read_db $design

  file mkdir $::env(FLOW_DIR)/modes
  foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    set wrapper $::env(FLOW_DIR)/modes/$mode.sdc
    set channel [open $wrapper w]
    puts $channel "source [file normalize $sdc]"
    puts $channel "set_propagated_clock \[all_clocks\]"
    close $channel
    read_sdc -mode $mode $wrapper
  }
  foreach corner $::env(CORNERS) {
    set libs $::env([string toupper $corner]_LIB_FILES)
    define_scene $corner -mode func -liberty $libs
    define_scene ${corner}_shift -mode shift -liberty $libs
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    set_corner_rc $corner $corner
    set_corner_rc ${corner}_shift $corner
  }
  # OUTPUT LOADS
  # The scenes defined from the modes lose the constraints' set_load in this build: the output pads
  # drove 0 pF in these sessions, where sign-off, one mode a session, has the constraints' 10 pF (on
  # R31's routed database shift setup read +11.48 ns here against sign-off's +4.49 ns on one pad's
  # path). set_mode does not move the command mode, so each mode's set_load lines are given again with
  # one of its scenes as the command scene, and the command scene is set back after.
  set command_scene [sta::cmd_scene]
  foreach {mode sdc scene} [list func $::env(SDC_FILE) [lindex $::env(CORNERS) 0] \
                                 shift $::env(SHIFT_SDC_FILE) [lindex $::env(CORNERS) 0]_shift] {
    set lines [sdc_lines $sdc {^\s*set_load\s}]
    if {![llength $lines]} {
      error "no set_load line in $sdc or the files that it sources"
    }
    sta::set_cmd_scene [sta::find_scene $scene]
    foreach line $lines {
      eval $line
    }
  }
  sta::set_cmd_scene $command_scene
}

# RC CORNERS
# sign-off times the slow corner with maximum RC and the fast one with minimum RC: its SPEF carries the
# kit's extraction with every capacitance scaled by RC_SCALES (C_UNIT 1.12 PF at the slow corner and
# 0.88 PF at the fast one, read in R25's sign-off parasitics), and resistance as extracted. The
# platform's wire estimates are nominal, so on R25's global routes setup read -0.019 ns at the slow
# corner against -0.92 ns at sign-off. Every estimate and extraction of the flow takes the same scale.
proc rc_scale {corner} {
  return [dict get $::env(RC_SCALES) $corner]
}

# The platform's layer and wire figures for one corner or scene, then the project's own layer figures
# (flow/wire_rc.tcl), capacitance scaled. The platform's figures are a correlation fitted on small
# designs: on this chip's routed database the kit's extraction reads Metal5 at 1.9 times their
# capacitance, vias at 10 times their resistance (the technology LEF's 20 ohm) and Metal2 to Metal4 at
# a fifth to two thirds of their resistance. Left so, the global-route estimate read a 421 um Metal5 net
# at 47 fF that extracted at 108 fF, and paths of small cells on such nets 1.6 ns short, which the
# repair before routing never saw. The project's figures are fitted to the extraction of a routed
# database by scripts/fit_wire_rc.py, and replace the platform's for Metal2 to Metal5 and their vias.
proc set_corner_rc {scene corner} {
  set factor [rc_scale $corner]
  set applied 0
  foreach file [list $::env(PLATFORM_DIR)/setRC.tcl $::env(WIRE_RC_FILE)] {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc } $line]} {
        continue
      }
      set args [lrange $line 1 end]
      set at [lsearch $args -capacitance]
      if {$at >= 0} {
        lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * $factor}]
      }
      [lindex $line 0] {*}$args -corner $scene
      incr applied
    }
    if {!$applied} {
      error "no layer or wire figures read from $file"
    }
    set applied 0
  }
}

# A corner's SPEF from a nominal extraction: its capacitance unit scaled, every figure as extracted.
proc write_corner_spef {nominal corner spef} {
  set input [open $nominal]
  set output [open $spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT [rc_scale $corner] PF"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "$nominal has no *C_UNIT 1 PF line to scale"
  }
}
