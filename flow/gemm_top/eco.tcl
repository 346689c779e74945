# gemm_top: hold and setup on extracted wires after detailed routing
# The SRAM inputs, the tile hops and the input ports meet hold narrowly, and
# extraction reads them differently from the global-route estimate, so the
# endpoints that miss on extracted wires are repaired here and the router
# completes their nets.
extract_parasitics -ext_model_file $kit(rc_rules)
set eco_setup [worst_slack -max]
set eco_hold [worst_slack -min]
puts "eco: on extracted wires setup $eco_setup ps, hold $eco_hold ps"

if {$eco_hold < $setup(eco_hold_margin) || $eco_setup < 0} {
    global_route -start_incremental
    if {$eco_setup < 0} {
        repair_timing -setup -setup_margin 0
    }
    repair_timing -hold -hold_margin $setup(eco_hold_margin)
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter $setup(route_iterations) -verbose 0
    extract_parasitics -ext_model_file $kit(rc_rules)
    puts "eco: after the round setup [worst_slack -max] ps, hold [worst_slack -min] ps"
}

# nets left with router violations
# Where the router leaves violations, as beside the 64x256 SRAM whose pins
# take every M4 track, the nets involved lose their wires and are routed
# again around the others.
proc violating_nets {report} {
    set names {}
    if {![file exists $report]} { return $names }
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] { lappend names $name }
    }
    close $file
    lsort -unique $names
}

set drc_report $build/reports/5_route_drc.rpt
if {[file exists $build/reports/5_eco_drc.rpt]} { set drc_report $build/reports/5_eco_drc.rpt }
for {set round 1} {$round <= 2} {incr round} {
    set names [violating_nets $drc_report]
    if {![llength $names]} { break }
    puts "eco: rerouting [llength $names] nets with violations: [join [lrange $names 0 5] { }]"
    global_route -start_incremental
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set drc_report $build/reports/5_eco_reroute_$round.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $setup(route_iterations) -verbose 0
}
