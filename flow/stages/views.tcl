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

# The mode's SDC picks the register of mean clock arrival as it is read, so
# for the hand-off SDC the timer gets the extracted wires first, as in the
# sign-off's own sessions.
if {[info exists ::env(VIEW_SDC)]} {
    read_kit_views
    read_db $build/6_final.odb
    extract_parasitics -ext_model_file $kit(rc_rules) -for_timing
    read_constraints
} else {
    load_stage 6_final
    extract_parasitics -ext_model_file $kit(rc_rules)
}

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
