# gemm_tile: hold on extracted wires after detailed routing
# The endpoints that miss hold in the layout mode, whose hold uncertainty
# carries the margin, get delay cells here, and the router completes their
# nets. The extraction reaches the timer only through a SPEF read back, and
# the SDC picks its ports' register of mean clock arrival as it is read, so
# the constraints are read again on the extracted wires, and the wires after
# them.
set extracted $build/5_eco.spef
extract_parasitics -ext_model_file $kit(rc_rules)
write_spef $extracted
read_spef $extracted
read_constraints
read_spef $extracted
set eco_hold [worst_slack -min]
puts "eco: hold slack on extracted wires $eco_hold ps"

if {$eco_hold < $setup(eco_hold_margin)} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $setup(eco_hold_margin)
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter $setup(route_iterations) -verbose 0
    extract_parasitics -ext_model_file $kit(rc_rules)
    write_spef $extracted
    read_spef $extracted
    puts "eco: hold slack after the round [worst_slack -min] ps"
}

# delay cells that their paths no longer need (flow/lib/delay_cells.tcl)
source $flow_dir/lib/delay_cells.tcl
remove_spare_delay_cells $extracted $build/reports/5_delay_cells.txt
