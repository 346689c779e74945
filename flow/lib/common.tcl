set flow_dir [file dirname [file dirname [file normalize [info script]]]]

proc flow_init {stage} {
    global block build flow_dir kit setup
    set block $::env(BLOCK)
    set build $::env(BUILD_DIR)
    file mkdir $build $build/reports $build/logs
    set ::stage $stage
    set ::stage_start [clock seconds]

    source $flow_dir/$block/setup.tcl
    source $flow_dir/lib/kit.tcl
    if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
        source $::env(PNR_HOOKS)
    }
    set_thread_count $::env(PNR_THREADS)
    run_hook init
    puts "flow: $block $stage"
}

# tool settings that the portable scripts leave out
proc run_hook {name} {
    if {[info commands ::hook_$name] ne ""} { ::hook_$name }
}

# views
proc read_kit_views {} {
    global kit setup
    read_lef $kit(tech_lef)
    foreach lef $kit(lefs) { read_lef $lef }
    read_corner_libs
}

proc read_corner_libs {} {
    global kit setup
    define_corners {*}[dict keys $setup(corners)]
    dict for {corner name} $setup(corners) {
        foreach lib [kit_libs $name] { read_liberty -corner $corner $lib }
    }
}

proc read_constraints {} {
    global setup kit
    set ::env(SDC_MODE) layout
    read_sdc $setup(sdc)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $kit(dir)/setRC.tcl
    set_wire_rc -clock -layer $setup(clock_layer)
    set_dont_use $kit(dont_use)
    unset_dont_use $kit(hold_cells)
    run_hook constraints
}

# needs the tracks of the floorplan
proc set_layers {} {
    global setup
    set_routing_layers -signal $setup(signal_layers) -clock $setup(clock_layers)
}

# stage databases
proc load_stage {name} {
    global build
    read_kit_views
    read_db $build/$name.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "flow: saved $name after [expr {[clock seconds] - $::stage_start}] s"
}

# rules that stop a stage: no unconstrained endpoint, every supply pin on
# its net and each supply net joined up
proc check_layout_rules {} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    if {[regexp {(\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
        puts $text
        error "$count unconstrained endpoints"
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} { error "$open supply pins on no net" }
    foreach net {VDD VSS} { check_power_grid -net $net }
}

# reports
proc report_stage {name {parasitics placement}} {
    global build setup
    set file $build/reports/$name.rpt
    set summary [stage_summary $parasitics]
    set out [open $file w]
    foreach {key value} $summary { puts $out [format "%-16s %s" $key $value] }
    close $out
    foreach corner [dict keys $setup(corners)] {
        report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $file
        report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
            -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_clock_skew >> $file
    report_design_area >> $file
    puts "flow: $name $summary"
    set line [list $name]
    foreach {key value} $summary { lappend line $value }
    set metrics [open $build/reports/metrics.tsv a]
    puts $metrics [join $line \t]
    close $metrics
}

# worst slack at each corner, utilization and cell counts
proc stage_summary {parasitics} {
    set summary {}
    dict set summary setup_wns [format %.1f [worst_slack -max]]
    dict set summary setup_tns [format %.1f [total_negative_slack -max]]
    dict set summary hold_wns [format %.1f [worst_slack -min]]
    dict set summary hold_tns [format %.1f [total_negative_slack -min]]
    dict set summary cells [cell_count]
    dict set summary cell_area [format %.1f [cell_area]]
    dict set summary utilization [format %.1f [utilization_pct]]
    dict set summary slvt_pct [format %.1f [slvt_pct]]
    dict set summary parasitics $parasitics
    return $summary
}

proc core_area {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

# standard cells and taps, no fill or decap
proc counted_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set type [[$inst getMaster] getType]
        if {![string match CORE* $type] || $type eq "CORE_SPACER"} { continue }
        lappend found $inst
    }
    return $found
}

proc cell_count {} {
    set count 0
    foreach inst [counted_insts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { incr count }
    }
    return $count
}

proc cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [counted_insts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc utilization_pct {} {
    expr {100.0 * [cell_area] / [core_area]}
}

proc slvt_pct {} {
    set total 0
    set slvt 0
    foreach inst [counted_insts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { continue }
        incr total
        if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    if {$total == 0} { return 0.0 }
    expr {100.0 * $slvt / $total}
}
