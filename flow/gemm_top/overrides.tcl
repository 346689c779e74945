# gemm_top's own versions of flow library procedures

# The top's sequential cells also include the SRAMs and the tiles, which are
# blocks, and the asynchronous stages of the two reset synchronizers, which
# stay off the chains because no scan flop has an asynchronous reset.
proc plain_flops {} {
    global kit
    set twins [dict values $kit(scan_twins)]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} { continue }
        set name [$master getName]
        if {$name in $twins || [string match ICG* $name] || [string match DFFASRHQN* $name]} { continue }
        lappend found [$inst getName]
    }
    return $found
}

# The tile chains are wired in the RTL through the tile columns, so the
# layout stitches only the top's own chains. Each chain holds the scan flops
# of one clock, given as {chain clock ...}. The clk flops are shared out
# among their chains in bands of equal count from the north, and each chain
# runs through its band in strips, west to east and back. The strips argument
# gives the strips of a band. No chain ends on a synchronizer's first stage,
# whose output must reach only the second.
proc scan_stitch {chains strips in_port out_port report} {
    global setup
    set by_clock {}
    foreach {chain clock} $chains { dict lappend by_clock $clock $chain }
    set out [open $report w]
    dict for {clock numbers} $by_clock {
        set flops {}
        # the timer's names carry no escapes, the database's do
        set names {}
        foreach cell [all_registers -clock $clock -cells] { dict set names [get_full_name $cell] 1 }
        foreach inst [scan_flops] {
            if {[dict exists $names [string map {\\ {}} [$inst getName]]]} {
                lassign [inst_centre $inst] x y
                lappend flops [list $x $y [$inst getName] $inst]
            }
        }
        set flops [lsort -integer -decreasing -index 1 $flops]
        set count [llength $flops]
        set per_chain [expr {int(ceil(double($count) / [llength $numbers]))}]
        set index 0
        foreach chain $numbers {
            set band [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
            incr index
            set ordered [serpentine $band $strips]
            set ordered [last_not_first_stage $ordered]
            set net [port_net $in_port\[$chain\]]
            set length 0
            foreach member $ordered {
                set inst [lindex $member 3]
                [$inst findITerm SI] connect $net
                set net [output_net $inst QN]
                puts $out "$chain\t$length\t[$inst getName]"
                incr length
            }
            move_port $out_port\[$chain\] $net
            puts "scan: chain $chain ($clock) has $length flops"
        }
    }
    close $out
}

# members {x y name inst}, north first, in strips of equal count
proc serpentine {members strips} {
    set per_strip [expr {max(1, int(ceil(double([llength $members]) / $strips)))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $members [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        if {$strip % 2} {
            lappend ordered {*}[lsort -integer -decreasing -index 0 $part]
        } else {
            lappend ordered {*}[lsort -integer -index 0 $part]
        }
    }
    return $ordered
}

proc last_not_first_stage {ordered} {
    global setup
    set last [lindex $ordered end]
    if {![string match $setup(first_stage) [lindex $last 2]] || [llength $ordered] < 2} { return $ordered }
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match $setup(first_stage) [lindex $ordered $index 2]]} {
            set other [lindex $ordered $index]
            lset ordered $index $last
            lset ordered end $other
            return $ordered
        }
    }
    error "every flop of a chain is a synchronizer's first stage"
}
