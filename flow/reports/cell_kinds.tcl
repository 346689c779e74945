source [file dirname [info script]]/../lib/common.tcl
flow_init cell_kinds

set stage 6_final
if {[info exists ::env(CELL_KINDS_STAGE)]} { set stage $::env(CELL_KINDS_STAGE) }
read_kit_views
read_db $build/$stage.odb
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]

proc plain_name {name} {
    string map {\\ {}} $name
}

proc leaf_name {name} {
    lindex [split [plain_name $name] /] end
}

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc is_buffer {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

# clock network
# Everything reached from a clock port through buffers, inverters and clock
# gates belongs to the tree. Clock ports are those whose net the database
# marks as a clock.
set tree {}
set gates {}
set pending {}
foreach bterm [$layout getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} { lappend pending $net }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[dict exists $tree $name] || [dict exists $gates $name]} { continue }
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set gates $name 1
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[is_buffer $master]} {
            dict set tree $name 1
            set output [[$inst findITerm Y] getNet]
        } else {
            continue
        }
        if {$output ne "NULL"} { lappend pending $output }
    }
}

# synthesized netlist, flattened
# Each module's cells are read once and its instances expanded with the
# database's hierarchy separator, so names compare with the database's.
set modules {}
set module {}
set netlist [open $build/1_synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
        dict set modules $module {}
    } elseif {$module ne "" && [regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} {
        if {$master in {module input output inout wire assign}} { continue }
        dict lappend modules $module [list $master [string trimleft $name \\]]
    }
}
close $netlist

proc flatten {modules module prefix} {
    set cells {}
    foreach cell [dict get $modules $module] {
        lassign $cell master name
        if {[dict exists $modules $master]} {
            lappend cells {*}[flatten $modules $master $prefix$name/]
        } else {
            lappend cells [list $master $prefix$name]
        }
    }
    return $cells
}

if {![dict exists $modules $block]} { error "cell_kinds: $build/1_synth.v holds no module $block" }
set synthesized {}
set synthesized_cells 0
foreach cell [flatten $modules $block ""] {
    lassign $cell master name
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL" || [$lib_master isBlock]} { continue }
    dict set synthesized $name $master
    incr synthesized_cells
}

# kinds
# The kind follows from the master (class, name and sequential flag), from
# the clock network above, and for cells that the layout added from their
# source type and the name prefix that each repair step gives its cells:
# hold for hold repair, input and output for port buffers, load_slew,
# max_length and wire for electrical repair, rebuffer and split for setup
# repair, remap and clone for logic that setup repair rebuilt.
set kinds {
    tree_script "clock tree buffers, scripted trunk and H-tree"
    tree_balance "clock balance delay buffers"
    tree_builder "clock tree buffers, tree builder"
    clock_gate "clock gates"
    scan_flop "scan flops"
    flop "flops outside the chains"
    logic "combinational logic, synthesized"
    tie "tie cells, synthesized"
    tie_added "tie cells, split off by electrical repair"
    hold "hold delay cells"
    hold_resized "port and repair buffers resized to delay cells"
    port_buffer "port buffers"
    electrical "slew, capacitance and long-wire buffers"
    setup_buffer "setup repair buffers"
    setup_logic "logic rebuilt by setup repair"
    other "not classified"
    end_cap "end caps"
    tap "well taps"
    filler "fillers"
    decap "decaps"
    block "hardened blocks and SRAMs"
}
dict for {kind title} $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
set kept 0
set resized 0
set swapped 0
set unnamed 0

foreach inst [$layout getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set cell [$master getName]
    set name [$inst getName]
    set leaf [leaf_name $name]
    set added [expr {[$inst getSourceType] eq "TIMING"}]
    if {[$master isBlock]} {
        set kind block
    } elseif {$type eq "CORE_SPACER"} {
        set kind [expr {[string match DECAP* $cell] ? "decap" : "filler"}]
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind [expr {[string match TAP_* $leaf] ? "tap" : "end_cap"}]
    } elseif {[dict exists $gates $name] || [string match ICG* $cell]} {
        set kind clock_gate
    } elseif {[dict exists $tree $name]} {
        if {[regexp {^clk_\w+_(delay|eco)_\d+$} $leaf]} {
            set kind tree_balance
        } elseif {[string match clk_* $leaf]} {
            set kind tree_script
        } else {
            set kind tree_builder
        }
    } elseif {[$master isSequential]} {
        set kind [expr {[string match SDF* $cell] ? "scan_flop" : "flop"}]
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        set kind [expr {[dict exists $synthesized [plain_name $name]] ? "tie" : "tie_added"}]
    } elseif {[string match HB* $cell]} {
        set kind [expr {[string match hold* $leaf] ? "hold" : "hold_resized"}]
    } elseif {$added && [regexp {^(input|output)\d+$} $leaf]} {
        set kind port_buffer
    } elseif {$added && [regexp {^(load_slew|max_length|wire|max_cap|fanout)\d+$} $leaf]} {
        set kind electrical
    } elseif {$added && [regexp {^(rebuffer|split)\d+$} $leaf]} {
        set kind setup_buffer
    } elseif {$added && [regexp {^(remap|clone)\d+$} $leaf]} {
        set kind setup_logic
    } elseif {!$added && [dict exists $synthesized [plain_name $name]]} {
        set kind logic
    } else {
        set kind other
        puts "cell_kinds: not classified: [plain_name $name] ($cell, [$inst getSourceType])"
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [master_area $master]}]

    # synthesized cells against the netlist
    if {$kind in {block filler decap tap end_cap tree_script tree_balance} || $added} { continue }
    set plain [plain_name $name]
    if {![dict exists $synthesized $plain]} {
        if {[incr unnamed] <= 10} { puts "cell_kinds: not in 1_synth.v: $plain ($cell)" }
        continue
    }
    incr kept
    set before [dict get $synthesized $plain]
    if {$before eq $cell} { continue }
    if {[string match DFF* $before] && [string match SDF* $cell]} {
        incr swapped
    } else {
        incr resized
    }
}

# report
# The table is reStructuredText. The first total is the flow's own cell
# count, which leaves out taps, end caps, fill and blocks.
set total_count 0
set total_area 0.0
set rows {}
dict for {kind title} $kinds {
    if {$kind eq "end_cap"} {
        set placed_count $total_count
        set placed_area $total_area
        lappend rows [list "standard cells, the flow's count" $placed_count [format %.1f $placed_area]]
    }
    if {$kind eq "other" && $count(other) == 0} { continue }
    lappend rows [list $title $count($kind) [format %.1f $area($kind)]]
    incr total_count $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
}
lappend rows [list "instances in the database" $total_count [format %.1f $total_area]]

set rule [format "%-52s %8s %10s" [string repeat = 52] [string repeat = 8] [string repeat = 10]]
set lines [list $rule [format "%-52s %8s %10s" Kind Cells "Area (um2)"] $rule]
foreach row $rows {
    lassign $row title cells cell_area
    lappend lines [format "%-52s %8d %10s" $title $cells $cell_area]
}
lappend lines $rule
lappend lines ""
lappend lines "synthesized cells in $block (1_synth.v, flattened): $synthesized_cells"
lappend lines "of which in $stage: $kept kept by name, $resized of them resized or set to another threshold,\
    $swapped swapped to scan flops; [expr {$synthesized_cells - $kept}] taken out by repair"

set report [open $build/reports/cell_kinds.rpt w]
puts $report "$block $stage"
puts $report ""
foreach line $lines { puts $report $line }
close $report
foreach line $lines { puts $line }

# checks on the count
set instances [llength [$layout getInsts]]
if {$total_count != $instances} { error "cell_kinds: $total_count cells counted against $instances instances" }
if {$count(other)} { error "cell_kinds: $count(other) cells not classified" }
if {$unnamed} { error "cell_kinds: $unnamed cells from the netlist not found in 1_synth.v" }
if {$placed_count != [cell_count]} { error "cell_kinds: $placed_count standard cells against the flow's [cell_count]" }
