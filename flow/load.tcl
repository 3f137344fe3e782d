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
}

proc result {name} {
  return $::env(FLOW_DIR)/results/$name
}

proc report {name} {
  return $::env(FLOW_DIR)/reports/$name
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
}
