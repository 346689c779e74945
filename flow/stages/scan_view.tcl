source [file dirname [info script]]/../lib/common.tcl
flow_init scan_view

# The chains are traced in the final database, and their clocks and the
# held ports are those of the shift mode's SDC.
set setup(corners) {view SS}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
load_stage 6_final
set design [ord::get_db_block]
set twins [dict values $kit(scan_twins)]

# instance names as the netlist writes them, without the database's escapes
proc plain {name} { string map {\\ ""} $name }

proc clock_of {pin} {
    set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {[llength $names] != 1} { error "[get_full_name $pin] has the clocks {$names} in the shift mode" }
    return [lindex $names 0]
}

# chains of the hardened blocks, from their own scan views
set block_chains {}
if {[info exists setup(tile_views)]} {
    set file $setup(tile_views)/gemm_tile_scan.txt
    if {![file exists $file]} { error "no $file: the tile's views must be written first" }
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {$line eq "" || [string index $line 0] eq "#" || [string match chain\t* $line]} { continue }
        lassign [split $line \t] chain scan_in scan_out clock_port clock length inverting first last
        dict set block_chains gemm_tile $scan_in [list $scan_out $clock_port $length $inverting $first $last]
    }
    close $in
}

# Every way on from a net to the next element of a chain: the SI pin of a
# scan flop, a scan input of a hardened block or a scan output port, through
# buffers, delay cells and inverters.
proc chain_sinks {net inversions} {
    global block_chains twins
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $block_chains $master $pin]} {
            lappend found [list block $iterm $inversions]
        } elseif {$master in $twins && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master kind] && $pin eq "A"} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} { continue }
            lappend found {*}[chain_sinks $out [expr {$inversions + ($kind eq "INV")}]]
        }
    }
    return $found
}

set rows {}
set placed 0
set seen {}
for {set chain 0} {[$design findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set scan_in scan_in\[$chain\]
    set net [[$design findBTerm $scan_in] getNet]
    if {$net eq "NULL"} { error "$scan_in drives nothing" }
    set length 0
    set inversions 0
    set first ""
    set last ""
    set clocks {}
    while {1} {
        set sinks [chain_sinks $net 0]
        if {[llength $sinks] != 1} { error "chain $chain has [llength $sinks] ways on after $length registers" }
        lassign [lindex $sinks 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} {
            set scan_out $object
            break
        }
        if {$kind eq "flop"} {
            set name [$object getName]
            if {[dict exists $seen $name]} { error "$name is reached twice" }
            dict set seen $name 1
            dict set clocks [clock_of [get_pins $name/CLK]] 1
            if {$first eq ""} { set first [plain $name] }
            set last [plain $name]
            incr length
            incr placed
            incr inversions
            set net [[$object findITerm QN] getNet]
        } else {
            set inst [$object getInst]
            set key "[$inst getName] [[$object getMTerm] getName]"
            if {[dict exists $seen $key]} { error "$key is reached twice" }
            dict set seen $key 1
            lassign [dict get $block_chains [[$inst getMaster] getName] [[$object getMTerm] getName]] \
                block_out clock_port block_length block_inverting block_first block_last
            dict set clocks [clock_of [get_pins [$inst getName]/$clock_port]] 1
            if {$first eq ""} { set first [plain [$inst getName]]/$block_first }
            set last [plain [$inst getName]]/$block_last
            incr length $block_length
            incr inversions $block_inverting
            set net [[$inst findITerm $block_out] getNet]
        }
        if {$net eq "NULL"} { error "chain $chain is open after $last" }
    }
    if {$scan_out ne "scan_out\[$chain\]"} { error "chain $chain ends at $scan_out" }
    if {[dict size $clocks] != 1} { error "chain $chain mixes the clocks [dict keys $clocks]" }
    set clock [dict keys $clocks]
    set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    lappend rows [list $chain $scan_in $scan_out $clock_port $clock $length [expr {$inversions % 2}] $first $last]
}
if {![llength $rows]} { error "no scan_in port" }

# every scan flop of the level on a chain
set flops 0
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] in $twins} { incr flops }
}
if {$flops != $placed} { error "the chains hold $placed of the $flops scan flops" }

# ports that the shift mode holds, a bus on one line
set held {}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    set value [sta::pin_case_logic_value [sta::find_pin $port]]
    if {$value ni {0 1}} { continue }
    set bus [regsub {\[[0-9]+\]$} $port {[*]}]
    dict lappend held "$bus $value" $port
}
set settings {}
dict for {key ports} $held {
    lassign $key bus value
    set bits [expr {[string match {*\[\*\]} $bus] ? " ([llength $ports] bits)" : ""}]
    lappend settings "$bus = $value$bits"
}
set periods [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }]

set out [open $::env(VIEW_SCAN) w]
puts $out "# $block scan chains, traced in $build/6_final.odb by flow/stages/scan_view.tcl"
puts $out "# shift mode: [join $settings {, }]"
puts $out "# shift clocks: [join $periods {, }]"
puts $out "# inverting: 1 where scan_out gives the complement of what entered scan_in"
puts $out [join {chain scan_in scan_out clock_port clock length inverting first_register last_register} \t]
foreach row $rows { puts $out [join $row \t] }
close $out
puts "scan view: [llength $rows] chains, $flops scan flops of the level's own"
