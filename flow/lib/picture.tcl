set kit(vts) {L SL}
source [file dirname [info script]]/kit.tcl
read_lef $kit(tech_lef)
foreach lef $kit(lefs) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# signal wires, cell internals and fill are left out, so that the cells, the
# grid and the pins show and the picture stays small
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 400}]
set options {}
foreach option {Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/V1 Layers/V2} {
    lappend options -display_option [list $option false]
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
