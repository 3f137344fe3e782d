# A results folder whose pps_out pad is the 4 mA output pad in place of the 16 mA one. The SPEFs are
# the source folder's own, since both pads have the same pins.
set source $::env(CHECK_SOURCE)
set folder $::env(CHECK_FOLDER)
file mkdir $folder
foreach corner {slow typ fast} {
  file delete -force $folder/final_$corner.spef
  file link -symbolic $folder/final_$corner.spef [file normalize $source/final_$corner.spef]
}

read_db $source/final.odb
set pad [[ord::get_db_block] findInst u_pad_pps_out]
set weak [[ord::get_db] findMaster sg13g2_IOPadOut4mA]
if {$pad eq "NULL" || $weak eq "NULL"} {
  error "No pps_out pad or no 4 mA output pad"
}
puts "Swapping [[$pad getMaster] getName] for sg13g2_IOPadOut4mA"
$pad swapMaster $weak
write_db $folder/final.odb
