source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
flow_init place
load_stage 2_floorplan

# tie cells
# One tie net from synthesis can reach both a register's data input and
# hundreds of pins far away, which then pull the register after them. Where
# a level asks for it, each load gets its own tie cell before placement.
if {[info exists setup(split_ties)] && $setup(split_ties)} {
    foreach tie [list $kit(tie_low) $kit(tie_high)] {
        repair_tie_fanout -separation 1.0 [join $tie /]
    }
}

# first global placement, inside the element regions
global_placement -skip_io -timing_driven -density $setup(density)

# scan chains by location
scan_stitch $setup(chains) $setup(chain_strips) scan_in scan_out $build/reports/scan_chains.tsv
remove_regions

# port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell $setup(port_buffer)
estimate_parasitics -placement
repair_design
run_hook place

detailed_placement
improve_placement
check_placement
check_layout_rules

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
