set kit(vts) {L SL}
source [file dirname [info script]]/kit.tcl
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 900 $::env(PICTURE_PNG)
