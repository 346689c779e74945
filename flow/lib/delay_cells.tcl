# Spare delay cells on the routed database
# Hold repair places delay cells on the estimates of its stage, and later
# stages move the wires and the clock under them, so some of them end on
# paths that keep their group's hold margin without them. The layout mode
# carries each group's margin as hold uncertainty and input delay, so a
# delay cell is spare where the hold slack through it, less its own delay,
# stays at or above zero at both corners there, with a guard for the wire
# that its removal changes. Candidates are taken best first and judged
# again on the timing that the earlier removals left, one at a time, so
# that cells in series on one path are never both taken on the same slack.
# The nets of each removed cell are routed again, the layout is extracted,
# and any endpoint that then misses hold is repaired as in the routed
# round. The caller has read the extraction and the constraints on it.

proc delay_cell_slack {pin corner} {
    set path [find_timing_paths -through $pin -path_delay min -corner $corner]
    if {![llength $path]} { return 1e9 }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { return 1e9 }
    return $slack
}

# the cell's own delay from A to Y at the fast corner (the early arc) and
# at the slow corner (the late arc, which bounds its early delay there)
proc delay_cell_delays {name} {
    set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
    set fast [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    set slow [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    list $fast $slow
}

# hold slack left through the cell's output without it, the worse of the
# two corners
proc delay_cell_excess {name guard} {
    lassign [delay_cell_delays $name] fast slow
    set pin [get_pins $name/Y]
    expr {min([delay_cell_slack $pin fast] - $fast, [delay_cell_slack $pin slow] - $slow) - $guard}
}

proc remove_spare_delay_cells {extracted report} {
    global kit build
    set layout [ord::get_db_block]
    set guard 2.0
    set candidates {}
    foreach inst [$layout getInsts] {
        if {[[$inst getMaster] getName] ni $kit(hold_cells)} { continue }
        set name [string map {\\ {}} [$inst getName]]
        set excess [delay_cell_excess $name $guard]
        if {$excess >= 0} { lappend candidates [list $excess $name] }
    }
    set total 0
    foreach inst [$layout getInsts] {
        if {[[$inst getMaster] getName] in $kit(hold_cells)} { incr total }
    }
    puts "delay cells: [llength $candidates] of $total keep their margin without them, one at a time"

    global_route -start_incremental
    set removed {}
    set touched {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        set name [lindex $candidate 1]
        # remove_buffers takes every buffer when a name matches none
        if {![regexp {^[A-Za-z0-9_]+$} $name]} { continue }
        set inst [$layout findInst $name]
        if {$inst eq "NULL"} { continue }
        if {[delay_cell_excess $name $guard] < 0} { continue }
        # Hold repair resizes port buffers into delay cells too, and those
        # stay, so that every port keeps a buffer between it and the logic.
        set nets {}
        set port 0
        foreach pin {A Y} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { continue }
            lappend nets [$net getName]
            if {[llength [$net getBTerms]]} { set port 1 }
        }
        if {$port} { continue }
        # A port net keeps its name, so the buffer's other net goes.
        remove_buffers $name
        if {[$layout findInst $name] ne "NULL"} { continue }
        lappend removed $name
        lappend touched {*}$nets
    }
    foreach name [lsort -unique $touched] {
        set net [$layout findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    puts "delay cells: removed [llength $removed] of $total"
    set out [open $report w]
    puts $out "# delay cells removed on the routed database, [llength $removed] of $total"
    foreach name $removed { puts $out $name }
    close $out
    if {![llength $removed]} { return 0 }

    detailed_route -output_drc $build/reports/5_delay_cells_drc.rpt -droute_end_iter $::setup(route_iterations) -verbose 0
    extract_parasitics -ext_model_file $kit(rc_rules)
    write_spef $extracted
    read_spef $extracted
    read_constraints
    read_spef $extracted
    set hold [worst_slack -min]
    puts "delay cells: on extracted wires after the removal setup [worst_slack -max] ps, hold $hold ps"
    if {$hold < 0} {
        global_route -start_incremental
        repair_timing -hold -hold_margin 0
        detailed_placement
        check_placement
        global_route -end_incremental
        detailed_route -output_drc $build/reports/5_delay_cells_drc.rpt -droute_end_iter $::setup(route_iterations) -verbose 0
        extract_parasitics -ext_model_file $kit(rc_rules)
        write_spef $extracted
        read_spef $extracted
        read_constraints
        read_spef $extracted
        puts "delay cells: after hold repair setup [worst_slack -max] ps, hold [worst_slack -min] ps"
    }
    return [llength $removed]
}
