# gemm_tile: hold on extracted wires after detailed routing
# Hold inside a tile reads a few ps worse in the top's flat timing than in the
# tile alone, so the endpoints that meet hold by less than the ECO margin on
# extracted wires get delay cells here, and the router completes their nets.
extract_parasitics -ext_model_file $kit(rc_rules)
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
    puts "eco: hold slack after the round [worst_slack -min] ps"
}
