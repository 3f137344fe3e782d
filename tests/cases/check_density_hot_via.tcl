# A sign-off folder in which the TopMetal1 to TopMetal2 via with the largest VDD current carries
# twenty times that current. The layout, the power report and the VSS file are the source folder's own.
set source $::env(CHECK_SOURCE)
set folder $::env(CHECK_FOLDER)
file mkdir $folder/layout $folder/ir
file copy -force $source/layout/final.odb $folder/layout/final.odb
file copy -force $source/ir/VSS.current.csv $folder/ir/VSS.current.csv
file copy -force $source/report.json $folder/report.json
file delete -force $folder/power
file link -symbolic $folder/power [file normalize $source/power]

set input [open $source/ir/VDD.current.csv]
set lines [split [string trimright [read $input] \n] \n]
close $input

set hottest -1
set largest 0.0
for {set index 1} {$index < [llength $lines]} {incr index} {
  set fields [split [lindex $lines $index] ,]
  if {[lsort [list [lindex $fields 0] [lindex $fields 3]]] eq {TopMetal1 TopMetal2}
      && abs([lindex $fields 6]) > $largest} {
    set hottest $index
    set largest [expr {abs([lindex $fields 6])}]
  }
}
if {$hottest < 0} {
  error "No TopMetal1 to TopMetal2 via in $source/ir/VDD.current.csv"
}

set fields [split [lindex $lines $hottest] ,]
lset fields 6 [format %.4e [expr {20 * [lindex $fields 6]}]]
puts "Raising [join [lrange $fields 0 5] ,] to [lindex $fields 6] A"
lset lines $hottest [join $fields ,]

set output [open $folder/ir/VDD.current.csv w]
puts $output [join $lines \n]
close $output
