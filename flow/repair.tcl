# Buffers that placement and repair add inside a lane take the lane's name, and join its fence so
# that legalization keeps them there.
proc join_lane_fences {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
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
  puts "Buffer chain links removed: [llength $links]"
  if {[llength $links]} {
    remove_buffers {*}$links
  }
}
