source [file dirname [info script]]/../lib/common.tcl
flow_init views

# one corner per session, so that each view has its own clock to output
set corner $::env(VIEW_CORNER)
set setup(corners) [list view $corner]
set ::clock_tree_built 1

# The timing model is written without the drivers of the SDC, which would
# count the clock port's driving cell into every arc. The hand-off SDC is
# that of one sign-off mode, as read.
if {[info exists ::env(VIEW_MODE)]} {
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
} else {
    set ::env(SDC_NO_DRIVERS) 1
}

# The extraction reaches the timer only through a SPEF read back, and the
# mode's SDC picks the register of mean clock arrival as it is read, so the
# wires are read before the constraints and again after their loads. The
# Liberty view then carries the tile's own clock tree and wire delays.
read_kit_views
read_db $build/6_final.odb
extract_parasitics -ext_model_file $kit(rc_rules)
set extracted $build/logs/views_[pid].spef
write_spef $extracted
read_spef $extracted
read_constraints
read_spef $extracted
file delete $extracted

if {[info exists ::env(VIEW_LIB)]} {
    file mkdir [file dirname $::env(VIEW_LIB)]
    write_timing_model -library_name ${block}_$corner -cell_name $block $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_SPEF)]} {
    file mkdir [file dirname $::env(VIEW_SPEF)]
    write_spef $::env(VIEW_SPEF)
}
if {[info exists ::env(VIEW_SDC)]} {
    file mkdir [file dirname $::env(VIEW_SDC)]
    write_sdc $::env(VIEW_SDC)
}
