# A sign-off folder whose power check reports a peak of 200 mW, 6.6 times the workload's instance
# table. The layout, the instance table and the current files are the source folder's own.
set source $::env(CHECK_SOURCE)
set folder $::env(CHECK_FOLDER)
file mkdir $folder
foreach part {layout power ir} {
  file delete -force $folder/$part
  file link -symbolic $folder/$part [file normalize $source/$part]
}

set input [open $source/report.json]
set text [read $input]
close $input

set count [regsub -all {("power_mw": \{\s*"value": )[0-9.eE+-]+} $text {\1200.0} text]
if {$count == 0} {
  error "No power_mw figure in $source/report.json"
}
puts "Setting power_mw to 200.0 in $count places"

set output [open $folder/report.json w]
puts -nonewline $output $text
close $output
