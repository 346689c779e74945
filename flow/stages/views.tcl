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
# Liberty view then carries the level's own clock tree and wire delays. A
# level that names VIEW_RC_SPEF takes the extraction made as the sign-off
# makes it (views_rc.tcl); the others take the layout tool's own.
read_kit_views
read_db $build/6_final.odb
if {[info exists ::env(VIEW_RC_SPEF)] && $::env(VIEW_RC_SPEF) ne ""} {
    set extracted $::env(VIEW_RC_SPEF)
    if {![file exists $extracted]} { error "no $extracted" }
    set own 0
} else {
    extract_parasitics -ext_model_file $kit(rc_rules)
    set extracted $build/logs/views_[pid].spef
    write_spef $extracted
    set own 1
}
read_spef $extracted
read_constraints
read_spef $extracted
if {$own} { file delete $extracted }

if {[info exists ::env(VIEW_LIB)]} {
    file mkdir [file dirname $::env(VIEW_LIB)]
    write_timing_model -library_name ${block}_$corner -cell_name $block $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_SPEF)]} {
    file mkdir [file dirname $::env(VIEW_SPEF)]
    if {$own} {
        write_spef $::env(VIEW_SPEF)
    } else {
        # the extraction as made, which this session has only read
        file copy -force $extracted $::env(VIEW_SPEF)
    }
}
if {[info exists ::env(VIEW_SDC)]} {
    file mkdir [file dirname $::env(VIEW_SDC)]
    write_sdc $::env(VIEW_SDC)
}
