# Every flop takes its scan twin, under its own name and in its own group,
# with SE on the scan enable port. SI stays open until the chains are
# stitched.
proc scan_swap {enable_port} {
    global kit
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $kit(scan_twins) $name]} { continue }
        set twin [$db findMaster [dict get $kit(scan_twins) $name]]
        set inst_name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        if {$group ne "NULL"} { $group addInst $scan }
        incr swapped
    }
    set plain [plain_flops]
    if {[llength $plain]} { error "flops without a scan twin: [lrange $plain 0 9]" }
    puts "scan: $swapped flops swapped"
    return $swapped
}

proc scan_flops {} {
    global kit
    set twins [dict values $kit(scan_twins)]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $twins} { lappend found $inst }
    }
    return $found
}

# sequential cells that are neither scan flops nor clock gates
proc plain_flops {} {
    global kit
    set twins [dict values $kit(scan_twins)]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} { continue }
        set name [$master getName]
        if {$name in $twins || [string match ICG* $name]} { continue }
        lappend found [$inst getName]
    }
    return $found
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# An output port that synthesis tied off is moved onto a new driver's net, and
# the tie cell goes.
proc move_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} { return }
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
}

# Chains by location: chain k takes the k-th horizontal band of the core from
# the north, and runs through the band in strips, west to east and back, so
# that both of its ends lie at the west edge next to its ports.
proc scan_stitch {chains strips in_port out_port report} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set band [expr {double([$core dy]) / $chains}]
    set strip [expr {$band / $strips}]
    set top [$core yMax]

    foreach inst [scan_flops] {
        lassign [inst_centre $inst] x y
        set depth [expr {($top - $y) / $band}]
        set chain [expr {min($chains - 1, max(0, int($depth)))}]
        set row [expr {min($strips - 1, max(0, int(($top - $y - $chain * $band) / $strip)))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend members($chain) [list $row $key [$inst getName] $inst]
    }

    set out [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        # lsort is stable, so the strip order keeps the order along x
        set ordered [lsort -integer -index 1 $members($chain)]
        set ordered [lsort -integer -index 0 $ordered]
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
        puts "scan: chain $chain has $length flops"
    }
    close $out
}
