set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc pad_net {pad_name pin} {
  set pad [[ord::get_db_block] findInst $pad_name]
  if {$pad eq "NULL"} {
    error "No pad $pad_name"
  }
  return [[$pad findITerm $pin] getNet]
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
    $term connect $net
  }
  return $net
}

# The RTL ties each scan output low at the input of the read-data multiplexer. That input is found
# from the pad back through a few gates, as the one pin driven by a tie-low cell.
proc scan_output_pin {pad_name} {
  set frontier [list [pad_net $pad_name c2p]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      foreach term [[$driver getInst] getITerms] {
        set source [$term getNet]
        if {![$term isInputSignal] || $source eq "NULL"} {
          continue
        }
        set tie [$source getFirstOutput]
        if {$tie ne "NULL" && [[[$tie getInst] getMaster] getName] eq "sg13g2_tielo"} {
          return $term
        }
        lappend next $source
      }
    }
    set frontier $next
  }
  error "No tied scan output found behind $pad_name"
}

# SCAN FLIP-FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set scan_enable [pad_net u_pad_scan_en p2c]

# CHAIN ORDER
# Vertical strips of equal flip-flop count, one a chain, from west to east. Each chain runs down the
# western half of its strip and back up the eastern half, so it starts and ends near its pads on the
# north edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set report [open [report scan_chains.txt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set order [lmap flop [concat $down $up] {lindex $flop 0}]

  # A chain that ended on a synchronizer's first stage would give that stage a second load, so the
  # last flip-flop of another kind moves to the end. Two first stages can end a strip together.
  set last [expr {[llength $order] - 1}]
  while {[string match *sync_stage1* [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [pad_net u_pad_apb_pwdata_$chain p2c]
  foreach inst $order {
    foreach {pin net} [list SCD $previous SCE $scan_enable] {
      set term [$inst findITerm $pin]
      $term disconnect
      $term connect $net
    }
    set previous [output_net $inst Q]
  }

  set scan_output [scan_output_pin u_pad_apb_prdata_$chain]
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts $report [format "chain %d length %d from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
