# A placed database in which one flip-flop of chain 3 is bypassed: the next flip-flop's scan input
# is moved to the net that feeds the bypassed one, so the chain is one shorter than reported.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

proc scan_input {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCD"} {
      return $term
    }
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      return [scan_input [[[$term getInst] findITerm X] getNet]]
    }
  }
  error "Chain ends at net [$net getName]"
}

set net [[[$block findInst u_pad_apb_pwdata_3] findITerm p2c] getNet]
for {set position 0} {$position < 500} {incr position} {
  set term [scan_input $net]
  set net [[[$term getInst] findITerm Q] getNet]
}

set next [scan_input $net]
puts "Bypassing [[$term getInst] getName]"
$next disconnect
$next connect [$term getNet]

write_db $::env(CHECK_ODB)
