# gemm_top: clock balance, hold and setup on extracted wires after detailed
# routing
# The clock branches were balanced on placement estimates, which place the
# long branch wires on other layers than the router does, so the branches
# are measured again on extracted wires and the earlier ones delayed to the
# latest. The SRAM inputs, the tile hops and the input ports meet hold
# narrowly, so the endpoints that miss are repaired and the router completes
# their nets. The extraction reaches timing through a SPEF read back.
set layout [ord::get_db_block]
set extracted $build/5_eco.spef
extract_parasitics -ext_model_file $kit(rc_rules)
write_spef $extracted
read_spef $extracted
# The SDC picks the port budgets' register of mean clock arrival as it is
# read, so it is read again on the extracted wires, and the wires after it.
read_constraints
read_spef $extracted

# registers behind a clock net, through the tree's buffers and gates
proc tree_registers {net} {
    set pins {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} { continue }
        set inst [$load getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} { continue }
        if {[string match ICG* $name]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} { lappend pins {*}[tree_registers $gated] }
        } elseif {[$master isSequential]} {
            lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]]
        } elseif {[regexp {^(BUF|HB)} $name]} {
            lappend pins {*}[tree_registers [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}

proc mean_late {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}
}

# the tile's own tree, as in the clock script's balance
source $flow_dir/$block/latency.tcl

# branches: the tiles behind the H-tree's root, and each region behind the
# first buffer of its branch
set branches {}
set root [[[$layout findInst clk_spine_north] findITerm A] getNet]
set root_inst [[$root getFirstOutput] getInst]
set tile_pins {}
foreach inst [$layout getInsts] {
    if {[[$inst getMaster] getName] eq "gemm_tile"} { lappend tile_pins [get_pins [$inst getName]/clk] }
}
set slew [expr {[tcl::mathop::+ {*}[lmap pin $tile_pins { get_property $pin slew_max_rise }]] / [llength $tile_pins]}]
dict set branches tiles [list [$root_inst getName] [expr {[mean_late $tile_pins] + [tile_tree_latency $slew]}]]
foreach region {north west south south_gates} {
    set first [$layout findInst clk_${region}_0]
    if {$first eq "NULL"} { continue }
    set registers [tree_registers [[$first findITerm Y] getNet]]
    # and the large gated branches beside the first buffer, on its input
    foreach iterm [[[$first findITerm A] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend registers {*}[tree_registers [[$inst findITerm GCLK] getNet]]
        }
    }
    if {![llength $registers]} { continue }
    dict set branches $region [list [$first getName] [mean_late $registers]]
}

# one delay buffer's delay, from the chains that the clock script made
set stages {}
foreach inst [$layout getInsts] {
    if {![regexp {^(clk_\w+)_delay_(\d+)$} [$inst getName] -> prefix index] || $index == 0} { continue }
    set previous [expr {$index - 1}]
    lappend stages [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
        - [get_property [get_pins ${prefix}_delay_$previous/Y] arrival_max_rise]}]
}
set stage $setup(delay_stage)
if {[llength $stages]} { set stage [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]] }

set target [tcl::mathfunc::max {*}[lmap {branch entry} $branches { lindex $entry 1 }]]
puts [format "eco: clock branches %s, target %.1f ps, %.1f ps a delay buffer" \
    [join [lmap {branch entry} $branches { format "%s %.1f" $branch [lindex $entry 1] }] {, }] $target $stage]
set inserted 0
dict for {branch entry} $branches {
    lassign $entry first latency
    set count [expr {round(($target - $latency) / $stage)}]
    if {$target - $latency < $setup(balance_tolerance) || $count < 1} { continue }
    set box [[$layout findInst $first] getBBox]
    set dbu [$layout getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    # The clock gates beside the branch's first buffer, on its input net,
    # belong to the branch and take the same delay.
    set loads [list $first/A]
    foreach iterm [[[[$layout findInst $first] findITerm A] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend loads [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $setup(delay_buffer) -load_pins $loads -location $location \
            -buffer_name clk_${branch}_eco_$index -net_name clk_${branch}_eco_${index}_net
    }
    incr inserted $count
    puts "eco: $count delay buffers ahead of the $branch branch"
}

# timing
set eco_setup [worst_slack -max]
set eco_hold [worst_slack -min]
puts "eco: on extracted wires setup $eco_setup ps, hold $eco_hold ps"

if {$inserted || $eco_hold < $setup(eco_hold_margin) || $eco_setup < $setup(eco_setup_margin)} {
    global_route -start_incremental
    if {$inserted} {
        set_propagated_clock [all_clocks]
    }
    if {$eco_setup < $setup(eco_setup_margin)} {
        repair_timing -setup -setup_margin $setup(eco_setup_margin)
    }
    repair_timing -hold -hold_margin $setup(eco_hold_margin)
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter $setup(route_iterations) -verbose 0
    extract_parasitics -ext_model_file $kit(rc_rules)
    write_spef $extracted
    read_spef $extracted
    read_constraints
    read_spef $extracted
    puts "eco: after the round setup [worst_slack -max] ps, hold [worst_slack -min] ps"
}

# threshold voltage
# Setup repair takes SLVT cells where a path needs them on the estimates of
# earlier stages. On extracted wires each SLVT cell outside the clock tree
# goes back to LVT, best slack first, if the paths through it keep the
# routed round's setup margin. The two flavours share their pins, so no wire
# changes.
set clock_insts {}
set nets {}
foreach bterm [$layout getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend nets $net }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $clock_insts [$inst getName]]} { continue }
        if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} { continue }
        dict set clock_insts [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set slack [get_property [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

set candidates {}
foreach inst [$layout getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_SL [$master getName]]} { continue }
    if {[dict exists $clock_insts [$inst getName]]} { continue }
    lappend candidates [list [output_slack $inst] $inst $master]
}
set returned 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst master
    set lvt [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
    if {$slack < $setup(eco_setup_margin) || $lvt eq "NULL"} { continue }
    $inst swapMaster $lvt
    if {[output_slack $inst] < $setup(eco_setup_margin)} {
        $inst swapMaster $master
    } else {
        incr returned
    }
}
puts "eco: $returned of [llength $candidates] SLVT cells back to LVT, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# delay cells that their paths no longer need (flow/lib/delay_cells.tcl)
source $flow_dir/lib/delay_cells.tcl
set delay_removed [remove_spare_delay_cells $extracted $build/reports/5_delay_cells.txt]

# nets left with router violations
# Where the router leaves violations, the nets involved lose their wires and
# are routed again around the others.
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
if {$delay_removed} { set drc_report $build/reports/5_delay_cells_drc.rpt }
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
