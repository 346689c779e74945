# full scan: every flop lies on exactly one of the level's chains, each of
# which runs from scan_in[k] through SI and QN pins to scan_out[k], and every
# scan flop's SE is on scan_en
set check scan_chains
source signoff/scripts/load.tcl

# the enable may pass through buffers on its way from the port
proc scan_enable_tree {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[$net getName] eq "scan_en"} { return 1 }
        set driver {}
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_en"}] }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    if {![string match SDFH* [$master getName]]} { fail "[$inst getName] is no scan flop" }
    dict set flops [$inst getName] 0
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [$enable getName] ne "scan_en" && ![scan_enable_tree $enable]} {
        fail "SE of [$inst getName] is not on scan_en"
    }
}

# follow each chain through buffers, delay cells and the inverter pairs that
# timing repair makes, to the next SI
proc next_scan_inputs {net {depth 0}} {
    set found {}
    if {$depth > 8} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} { lappend found {*}[next_scan_inputs [$out getNet] [expr {$depth + 1}]] }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [reaches_port $out $port]} { return 1 }
        }
    }
    return 0
}

set chains 0
set lengths {}
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
    set net [[$block findBTerm scan_in\[$chains\]] getNet]
    if {$net eq "NULL"} { fail "scan_in\[$chains\] drives nothing" }
    set length 0
    while {1} {
        set next [next_scan_inputs $net]
        if {[llength $next] == 0} { break }
        if {[llength $next] > 1} { fail "chain $chains forks after $length flops" }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {![dict exists $flops $name]} { fail "chain $chains reaches $name, which is no flop" }
        if {[dict get $flops $name]} { fail "$name lies on two chains or twice on one" }
        dict set flops $name 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { fail "QN of $name is open" }
    }
    if {![reaches_port $net scan_out\[$chains\]]} { fail "chain $chains ends after $length flops at [$net getName], not at scan_out\[$chains\]" }
    lappend lengths $length
    incr chains
}
if {$chains == 0} { fail "no scan_in port" }

set missing {}
dict for {name seen} $flops { if {!$seen} { lappend missing $name } }
if {[llength $missing]} { fail "[llength $missing] flops on no chain, such as [lindex $missing 0]" }
pass "$chains chains of [join $lengths {, }] flops hold all [dict size $flops] flops"
