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
