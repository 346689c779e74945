source [file dirname [info script]]/../lib/common.tcl
flow_init route
set ::clock_tree_built 1
load_stage 4_cts
# reports that a later step of this stage may write, from no earlier run
foreach report {5_eco_drc.rpt 5_delay_cells_drc.rpt 5_delay_cells.txt} { file delete $build/reports/$report }

# global route, judged before any detailed routing
set_global_routing_layer_adjustment $setup(signal_layers) $setup(layer_adjustment)
global_route -verbose -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
# the port budgets' register of mean clock arrival, picked again on the
# global routes' wires
read_constraints
estimate_parasitics -global_routing
report_stage 5_global_route global_routing

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup(setup_margin)
repair_timing -hold -hold_margin $setup(hold_margin)
run_hook route
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 5_global_route_repaired global_routing

# detailed route, only when timing on global routes is nearly met, for a
# level that sets its limit
if {[info exists setup(route_setup_limit)] && [worst_slack -max] < -$setup(route_setup_limit)} {
    error "setup slack [worst_slack -max] ps on global routes: mend it before detailed routing"
}
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter $setup(route_iterations) \
    -verbose 0

# the level's own repair on extracted wires
if {[file exists $flow_dir/$block/eco.tcl]} {
    source $flow_dir/$block/eco.tcl
}
check_antennas -report_file $build/reports/5_antenna.rpt

save_stage 5_route
