# Buffers that placement and repair add inside a lane take the lane's name, and join its fence so
# that legalization keeps them there. Hold cells stay out, because the fences are full: legalizing
# 1,316 hold cells into them moved cells by 5.8 um on average and added 12% of wire length, against
# 0.8 um and 2% with the cells left free.
proc join_lane_fences {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![regexp {(^|/)hold\d+$} [$inst getName]]
        && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      [$block findGroup lane_$lane] addInst $inst
    }
  }
}

# Timing repair strings long chains of single-load buffers on some side paths, which legalization
# then spreads out into the slowest paths of the block. Every link of such a chain is taken out again.
proc remove_buffer_chains {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]] \
        && [llength [$input getITerms]] == 2} {
      lappend links [$inst getName]
    }
  }
  # One link a call: with two links of one chain in a single call, the global router's net
  # callback crashed (signal 11 in grt::GlobalRouter::removeNet). An empty or unmatched argument
  # would strip every buffer, so each name is looked up first.
  set removed 0
  foreach name $links {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 1} {
      remove_buffers $cell
      incr removed
    }
  }
  puts "Buffer chain links removed: $removed of [llength $links]"
}

# Every memory output feeds a register that must sit at the macro, because the pin's own limit of
# 64 fF leaves room for little wire (an output 300 um from its register read 89 fF extracted). The
# registers behind each data output, through any buffers, are put in front of the pin, just outside
# the halo, and legalization takes them from there.
proc place_memory_registers {} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set placed 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
      if {![string match {[AB]_DOUT*} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
        continue
      }
      lassign [$term getAvgXY] found x y
      set frontier [list [$term getNet]]
      while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[string match sg13g2_buf_* [$master getName]]} {
            lappend frontier [[$inst findITerm X] getNet]
            continue
          }
          if {![$master isSequential] || [$inst isFixed]} {
            continue
          }
          set width [$master getWidth]
          set height [$master getHeight]
          set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                         [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
          switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 {set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]]}
            1 {set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]]}
            2 {set location [list [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]]}
            3 {set location [list [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]]}
          }
          $inst setLocation {*}$location
          $inst setPlacementStatus PLACED
          incr placed
        }
      }
    }
  }
  puts "Memory output registers placed at their pins: $placed"
}
