source [file dirname [info script]]/../lib/common.tcl
flow_init hold_paths

# One corner a session, as the sign-off times them. SIGNOFF_MODE picks the
# sign-off's func or shift mode, else the layout mode is read.
set corner FF
if {[info exists ::env(HOLD_PATHS_CORNER)]} { set corner $::env(HOLD_PATHS_CORNER) }
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set stage 6_final
if {[info exists ::env(CELL_KINDS_STAGE)]} { set stage $::env(CELL_KINDS_STAGE) }
set setup(corners) [list view $corner]
set ::clock_tree_built 1
load_stage $stage
extract_parasitics -ext_model_file $kit(rc_rules)
set spef $build/reports/hold_paths_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef
set layout [ord::get_db_block]

proc plain_name {name} {
    string map {\\ {}} $name
}

proc bus_name {name} {
    regsub {\[\d+\]$} $name {}
}

# repair cells: the delay cells and the buffers that the layout added
set hold_cells {}
set repair_kind {}
foreach inst [$layout getInsts] {
    set cell [[$inst getMaster] getName]
    set leaf [lindex [split [plain_name [$inst getName]] /] end]
    if {[string match HB* $cell]} {
        set kind hold
        dict set hold_cells [plain_name [$inst getName]] 1
    } elseif {[$inst getSourceType] ne "TIMING" || ![string match BUF* $cell] || [string match clk* $leaf]} {
        continue
    } elseif {[regexp {^(input|output)\d+$} $leaf]} {
        set kind port
    } elseif {[regexp {^(rebuffer|split)\d+$} $leaf]} {
        set kind setup
    } else {
        set kind electrical
    }
    dict set repair_kind [$inst getName] $kind
}

# where a pin stands: a port, a block's pin, a register's pin or logic
proc pin_place {iterm_or_bterm is_bterm} {
    if {$is_bterm} {
        set name [bus_name [$iterm_or_bterm getName]]
        return "port $name"
    }
    set inst [$iterm_or_bterm getInst]
    set master [$inst getMaster]
    set pin [bus_name [[$iterm_or_bterm getMTerm] getName]]
    if {[$master isBlock]} {
        set block_kind [expr {[string match gemm_tile* [$master getName]] ? "tile" : "sram"}]
        return "$block_kind $pin"
    }
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} { return "tie" }
    if {[string match ICG* [$master getName]]} { return "clock gate $pin" }
    if {[$master isSequential]} { return "register $pin" }
    return "logic"
}

# connectivity
# Back from a repair cell through other repair cells to the driver, and on
# through them to the loads.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list $bterm 1] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list $iterm 0] }
    }
    return {}
}

proc chain_start {inst} {
    global repair_kind
    for {set step 0} {$step < 500} {incr step} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "none" }
        set driver [net_driver $net]
        if {![llength $driver]} { return "none" }
        lassign $driver pin is_bterm
        if {$is_bterm || ![dict exists $repair_kind [[$pin getInst] getName]]} { return [pin_place $pin $is_bterm] }
        set inst [$pin getInst]
    }
    return "loop"
}

proc chain_ends {inst} {
    global repair_kind
    set ends {}
    set pending [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set ends [pin_place $bterm 1] 1 }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set load [$iterm getInst]
            if {[dict exists $repair_kind [$load getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[$iterm getSigType] eq "SIGNAL"} {
                dict set ends [pin_place $iterm 0] 1
            }
        }
    }
    lsort [dict keys $ends]
}

# By connectivity, each repair cell counts under its driver and its loads.
set by_place {}
dict for {name kind} $repair_kind {
    set inst [$layout findInst $name]
    set place "[chain_start $inst] -> [join [chain_ends $inst] {, }]"
    dict incr by_place [list $kind $place]
}

# timing
# The candidate paths through each delay cell are the worst hold path to
# every endpoint and the worst from every input port. A cell counts under
# the candidate that would miss most without its delay cells, since a cell
# before a register's input often serves a port path and the register's
# own hold loop alike, and the loop is then the worse path with the cells
# in place.
proc worst_paths {args} {
    find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100000 {*}$args
}
set candidates [concat [worst_paths] [worst_paths -from [all_inputs]]]

proc place_of_pin {pin} {
    global layout
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "port [bus_name $name]" }
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set pin_name [string range $name [expr {$slash + 1}] end]
    set inst [$layout findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$layout findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} { return "unknown" }
    set master [$inst getMaster]
    set pin_name [bus_name $pin_name]
    if {[$master isBlock]} {
        return "[expr {[string match gemm_tile* [$master getName]] ? "tile" : "sram"}] $pin_name"
    }
    if {[string match ICG* [$master getName]]} { return "clock gate $pin_name" }
    if {[$master isSequential]} { return "register $pin_name" }
    return "logic"
}

proc pin_arrival {pin} {
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    expr {($rise + $fall) / 2.0}
}

set chosen {}
set path_index 0
foreach path_end $candidates {
    incr path_index
    set slack [get_property $path_end slack]
    set cells {}
    set added 0.0
    set previous {}
    foreach pin [lreverse [[$path_end path] pins]] {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $hold_cells $inst_name] && [string match */Y $name] && $previous ne ""} {
            set added [expr {$added + [pin_arrival $pin] - [pin_arrival $previous]}]
            lappend cells $inst_name
        }
        set previous $pin
    }
    if {![llength $cells]} { continue }
    set spare [expr {$slack - $added}]
    set path {}
    foreach cell $cells {
        if {[dict exists $chosen $cell] && [lindex [dict get $chosen $cell] 0] <= $spare} { continue }
        if {$path eq ""} {
            set group "[place_of_pin [get_property $path_end startpoint]] -> [place_of_pin [get_property $path_end endpoint]]"
            set path [list $spare $path_index $group $slack $added]
        }
        dict set chosen $cell $path
    }
}

set assigned {}
set groups {}
dict for {cell path} $chosen {
    lassign $path spare index group slack added
    dict set assigned $cell $group
    dict lappend groups $group [list $index $slack $added]
}

# report
proc median {values} {
    if {![llength $values]} { return 0.0 }
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set report [open $build/reports/hold_paths_${mode}_$corner.rpt w]
puts $report "$block $stage, $mode mode, $corner"
puts $report ""
puts $report "repair cells by connectivity: kind, cells, driver -> loads"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_place] {
    lassign $key kind place
    puts $report [format "%-10s %6d  %s" $kind $count $place]
}
puts $report ""
# A path whose slack exceeds the delay of its delay cells would meet hold
# without them, at this corner: an estimate, since taking the cells out also
# changes the wires.
puts $report "delay cells by worst hold path: cells, paths, worst and median slack, median delay of the\
    delay cells on the path (ps), cells on paths that keep 0 and 10 ps of slack without them, start -> end"
set total 0
dict for {group entries} $groups {
    set paths {}
    set spare_0 0
    set spare_10 0
    foreach entry $entries {
        lassign $entry index slack added
        dict set paths $index [list $slack $added]
        if {$slack - $added >= 0} { incr spare_0 }
        if {$slack - $added >= 10} { incr spare_10 }
    }
    set slacks [lmap {index entry} $paths { lindex $entry 0 }]
    set delays [lmap {index entry} $paths { lindex $entry 1 }]
    incr total [llength $entries]
    puts $report [format "%6d %6d %8.1f %8.1f %8.1f %6d %6d  %s" [llength $entries] [dict size $paths] \
        [tcl::mathfunc::min {*}$slacks] [median $slacks] [median $delays] $spare_0 $spare_10 $group]
}
puts $report [format "%6d delay cells on timed hold paths, %d not on the worst path to any endpoint" \
    $total [expr {[dict size $hold_cells] - $total}]]
close $report

# each delay cell with its group and the slack that its path would keep
# without its delay cells, for comparison between stages and corners
set table [open $build/reports/hold_paths_${mode}_$corner.tsv w]
foreach {name kind} $repair_kind {
    set plain [plain_name $name]
    if {$kind ne "hold"} { continue }
    if {[dict exists $chosen $plain]} {
        lassign [dict get $chosen $plain] spare index group
        puts $table [format "%s\t%s\t%.1f" $plain $group $spare]
    } else {
        puts $table "$plain\tnone\t"
    }
}
close $table
puts "hold_paths: $build/reports/hold_paths_${mode}_$corner.rpt, [dict size $hold_cells] delay cells, $total on timed paths"
