source [file dirname [info script]]/../lib/common.tcl
flow_init views

# one corner per session, so that each view has its own clock to output
set corner $::env(VIEW_CORNER)
set setup(corners) [list view $corner]
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
load_stage 6_final

extract_parasitics -ext_model_file $kit(rc_rules)
file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name ${block}_$corner -cell_name $block $::env(VIEW_LIB)
