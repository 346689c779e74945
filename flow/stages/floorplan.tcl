source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
flow_init floorplan

read_kit_views
read_verilog $build/1_synth.v
link_design $block
read_constraints

source $flow_dir/$block/floorplan.tcl
scan_swap scan_en

report_stage 2_floorplan
save_stage 2_floorplan
