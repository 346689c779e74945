# Scan shift simulation set-up: traces every chain of a level's netlist, and
# of the hardened blocks that it places, from scan_in[k] to scan_out[k],
# then writes the cell models, the testbench's DUT include and the file list
# into SCAN_DIR. The simulator run itself comes from make.
set root [pwd]
source $root/tb/scan/cell_models.tcl

proc setting {name {default ""}} {
    if {[info exists ::env(SCAN_$name)] && $::env(SCAN_$name) ne ""} { return $::env(SCAN_$name) }
    if {$default eq ""} { fail "SCAN_$name is not set" }
    return $default
}

proc fail {message} {
    puts "scan shift FAIL: $message"
    exit 1
}

# netlist reading
# Only what a written netlist holds: port and wire declarations, assigns and
# instances with named connections.
proc net_key {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        regexp {^\\(\S+)\s*(\[[0-9]+\])?$} $text -> name index
        return $name$index
    }
    regsub -all {\s+} $text "" text
    return $text
}

proc read_netlist {file} {
    global modules ports widths instances aliases
    if {![file exists $file]} { fail "no netlist $file" }
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {(^|\s)//[^\n]*} $text " " text
    regsub -all {\mendmodule\M} $text "endmodule;" text

    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} { continue }
        if {[regexp {^endmodule} $statement]} {
            set module ""
            continue
        }
        if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> name]} {
            set module $name
            dict set modules $module 1
            set ports($module) {}
            set widths($module) {}
            set instances($module) {}
            set aliases($module) {}
            continue
        }
        if {$module eq ""} { continue }
        if {[regexp {^(input|output|inout|wire)\s*(\[\s*(-?[0-9]+)\s*:\s*(-?[0-9]+)\s*\])?\s*(.*)$} $statement -> kind range msb lsb names]} {
            foreach name [split $names ,] {
                set name [net_key $name]
                if {$range ne ""} { dict set widths($module) $name [list $msb $lsb] }
                if {$kind ne "wire"} { dict set ports($module) $name $kind }
            }
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            lappend aliases($module) [list $left $right]
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
            set pins {}
            set matches [regexp -all -inline \
                {\.\s*(\\\S+|\w+)\s*\(\s*(\{(?:[^{}]|\{[^{}]*\})*\}|\\\S+\s*(?:\[[0-9]+\])?|[^()\s]*)\s*\)} $connections]
            if {[llength $matches] != 3 * [llength [regexp -all -inline {(?:^|,)\s*\.} $connections]]} {
                fail "unread connection of $name in $module"
            }
            foreach {match pin expression} $matches {
                dict set pins [net_key $pin] $expression
            }
            lappend instances($module) [list $cell [net_key $name] $pins]
            continue
        }
        fail "unread statement in $module: [string range $statement 0 80]"
    }
}

# bits of a connection, most significant first
proc expression_bits {module expression} {
    global widths
    set expression [string trim $expression]
    if {$expression eq ""} { return {} }
    if {[regexp {^\{\s*([0-9]+)\s*\{(.*)\}\s*\}$} $expression -> count inner]} {
        set bits {}
        set part [expression_bits $module "\{$inner\}"]
        for {set copy 0} {$copy < $count} {incr copy} { lappend bits {*}$part }
        return $bits
    }
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $expression 1 end-1] ,] {
            lappend bits {*}[expression_bits $module $part]
        }
        return $bits
    }
    if {[regexp {^([0-9]+)'[bdhBDH]} $expression -> width]} {
        return [lrepeat $width constant]
    }
    set key [net_key $expression]
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $key -> name msb lsb]} {
        return [range_bits $name $msb $lsb]
    }
    if {[dict exists $widths($module) $key]} {
        lassign [dict get $widths($module) $key] msb lsb
        return [range_bits $key $msb $lsb]
    }
    return [list $key]
}

proc range_bits {name msb lsb} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set bit $msb} {1} {incr bit $step} {
        lappend bits "$name\[$bit\]"
        if {$bit == $lsb} { break }
    }
    return $bits
}

proc port_bits {module port} {
    global widths
    if {![dict exists $widths($module) $port]} { return [list $port] }
    lassign [dict get $widths($module) $port] msb lsb
    return [range_bits $port $msb $lsb]
}

# connectivity of one module: for each net its sinks, for each instance its
# pins by bit
proc connect {module} {
    global modules graph aliases instances
    if {[info exists graph($module)]} { return }
    set parent {}
    foreach pair $aliases($module) {
        lassign $pair left right
        foreach a [expression_bits $module $left] b [expression_bits $module $right] {
            dict set parent $a $b
        }
    }
    set sinks {}
    set pins {}
    set index 0
    foreach instance $instances($module) {
        lassign $instance cell name connections
        set bits {}
        dict for {pin expression} $connections {
            set nets [lmap bit [expression_bits $module $expression] { canonical $parent $bit }]
            if {![llength $nets]} { continue }
            if {[dict exists $modules $cell]} {
                set names [port_bits $cell $pin]
                if {[llength $names] != [llength $nets]} { fail "$name: $pin has [llength $nets] bits, $cell has [llength $names]" }
            } else {
                set names [list $pin]
            }
            foreach bit_name $names net $nets {
                dict set bits $bit_name $net
                dict lappend sinks $net [list $index $bit_name]
            }
        }
        lappend pins $bits
        incr index
    }
    set graph($module) [list $parent $sinks $pins]
}

proc canonical {parent net} {
    for {set depth 0} {[dict exists $parent $net] && $depth < 64} {incr depth} { set net [dict get $parent $net] }
    return $net
}

proc scan_cell {cell} { regexp {^SDF} $cell }

# chain tracing
# From a net, every way on to the chain's next element: the SI pin of a scan
# flop, the scan input of a hardened block, or the module's scan output,
# through buffers, delay cells and inverters.
proc next_elements {module net inversions {depth 0}} {
    global modules graph ports instances scan_out_port
    lassign $graph($module) parent sinks pins
    set found {}
    foreach port [dict keys $ports($module)] {
        if {[dict get $ports($module) $port] ne "output" || $port ne $scan_out_port} { continue }
        foreach bit [port_bits $module $port] {
            if {[canonical $parent $bit] eq $net} { lappend found [list out $inversions $bit] }
        }
    }
    if {$depth > 64 || ![dict exists $sinks $net]} { return $found }
    foreach sink [dict get $sinks $net] {
        lassign $sink index pin
        set cell [lindex $instances($module) $index 0]
        if {[dict exists $modules $cell]} {
            if {[dict exists [chain_map $cell] $pin]} { lappend found [list block $inversions [list $index $pin]] }
        } elseif {[scan_cell $cell]} {
            if {$pin eq "SI"} { lappend found [list flop $inversions $index] }
        } elseif {[regexp {^(BUF|HB|INV)} $cell match kind] && $pin eq "A"} {
            set bits [lindex $pins $index]
            if {![dict exists $bits Y]} { continue }
            set next [expr {$inversions + ($kind eq "INV")}]
            lappend found {*}[next_elements $module [dict get $bits Y] $next [expr {$depth + 1}]]
        }
    }
    return $found
}

# for each scan input bit of a module: the scan output bit that it reaches,
# the flops on the way and the inversions on the way
proc chain_map {module} {
    global modules graph chains ports instances scan_in_port
    if {[info exists chains($module)]} { return $chains($module) }
    connect $module
    lassign $graph($module) parent sinks pins
    set cells $instances($module)
    set map {}
    set seen {}
    if {![dict exists $ports($module) $scan_in_port]} { fail "$module has no port $scan_in_port" }
    foreach start [port_bits $module $scan_in_port] {
        set net [canonical $parent $start]
        set length 0
        set inversions 0
        while {1} {
            set next [next_elements $module $net 0]
            if {[llength $next] == 0} { fail "$module: the chain from $start ends at net $net after $length flops" }
            if {[llength $next] > 1} { fail "$module: the chain from $start forks at net $net after $length flops" }
            lassign [lindex $next 0] kind steps where
            incr inversions $steps
            if {$kind eq "out"} { break }
            if {$kind eq "flop"} {
                set index $where
                set bits [lindex $pins $index]
                if {[dict exists $bits QN]} {
                    set net [dict get $bits QN]
                    incr inversions
                } elseif {[dict exists $bits Q]} {
                    set net [dict get $bits Q]
                } else {
                    fail "$module: [lindex $cells $index 1] has no output"
                }
                incr length
            } else {
                lassign $where index pin
                set cell [lindex $cells $index 0]
                lassign [dict get [chain_map $cell] $pin] out_pin block_length block_inversions
                set bits [lindex $pins $index]
                if {![dict exists $bits $out_pin]} { fail "$module: $out_pin of [lindex $cells $index 1] is open" }
                set net [dict get $bits $out_pin]
                incr length $block_length
                incr inversions $block_inversions
            }
            # a flop once, a block once through each of its scan inputs
            set key [expr {$kind eq "flop" ? $index : "$index $pin"}]
            if {[dict exists $seen $key]} { fail "$module: [lindex $cells $index 1] is reached twice" }
            dict set seen $key 1
        }
        dict set map $start [list $where $length $inversions]
    }
    set chains($module) $map
    return $map
}

# scan flops in a module and in the blocks below it
proc scan_flop_count {module} {
    global modules instances
    set count 0
    foreach instance $instances($module) {
        set cell [lindex $instance 0]
        if {[dict exists $modules $cell]} {
            incr count [scan_flop_count $cell]
        } elseif {[scan_cell $cell]} {
            incr count
        }
    }
    return $count
}

proc leaf_cells {} {
    global modules instances
    set cells {}
    foreach module [dict keys $modules] {
        foreach instance $instances($module) {
            set cell [lindex $instance 0]
            if {![dict exists $modules $cell]} { dict set cells $cell 1 }
        }
    }
    return [dict keys $cells]
}

# settings
set top [setting TOP]
set work [setting DIR]
set scan_in_port [setting IN scan_in]
set scan_out_port [setting OUT scan_out]
set clocks [setting CLOCKS]
set held {}
foreach pair [setting HOLD] {
    lassign [split $pair =] port value
    dict set held $port $value
}
set modules {}
foreach netlist [setting NETLISTS] { read_netlist $netlist }
if {![dict exists $modules $top]} { fail "no module $top in the netlists" }

# chains of the level
set map [chain_map $top]
set lengths {}
set inverts {}
set total 0
set chain_count [dict size $map]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start "$scan_in_port\[$chain\]"
    if {![dict exists $map $start]} { fail "$top: scan inputs are not numbered from 0 to [expr {$chain_count - 1}]" }
    lassign [dict get $map $start] end length inversions
    if {$end ne "$scan_out_port\[$chain\]"} { fail "$top: chain $chain ends at $end" }
    lappend lengths $length
    lappend inverts [expr {$inversions % 2}]
    incr total $length
}
set flops [scan_flop_count $top]
if {$total != $flops} { fail "$top: the chains hold $total flops of $flops" }

# lengths against the stitching report, where there is one
set report [setting REPORT none]
if {$report ne "none"} {
    if {![file exists $report]} { fail "no chain report $report" }
    set counts {}
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {$line eq ""} { continue }
        if {![regexp {^([0-9]+)\t[0-9]+\t} $line -> chain]} { fail "unread line in $report: $line" }
        dict incr counts $chain
    }
    close $in
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set reported [expr {[dict exists $counts $chain] ? [dict get $counts $chain] : 0}]
        if {$reported != [lindex $lengths $chain]} {
            fail "chain $chain holds [lindex $lengths $chain] flops, the stitching report $reported"
        }
    }
    if {[dict size $counts] != $chain_count} { fail "the stitching report has [dict size $counts] chains, the netlist $chain_count" }
}

# testbench inputs
file mkdir $work
set models [write_cell_models [leaf_cells] $work/cells.v]

set top_ports $ports($top)
set top_widths $widths($top)
set connections {}
set noise 0
foreach port [dict keys $top_ports] {
    set direction [dict get $top_ports $port]
    set width 1
    if {[dict exists $top_widths $port]} {
        lassign [dict get $top_widths $port] msb lsb
        set width [expr {abs($msb - $lsb) + 1}]
    }
    if {$port in $clocks} {
        lappend connections ".$port\(shift_clk\)"
    } elseif {$port eq $scan_in_port} {
        lappend connections ".$port\(scan_in\)"
    } elseif {$port eq $scan_out_port} {
        lappend connections ".$port\(scan_out\)"
    } elseif {[dict exists $held $port]} {
        lappend connections ".$port\($width'd[dict get $held $port]\)"
    } elseif {$direction eq "input"} {
        lappend connections ".$port\(noise\[$noise +: $width\]\)"
        incr noise $width
    } else {
        lappend connections ".$port\(\)"
    }
}
foreach port [concat $clocks [dict keys $held]] {
    if {![dict exists $top_ports $port]} { fail "$top has no port $port" }
}

set out [open $work/chains.svh w]
puts $out "localparam int CHAINS = $chain_count;"
puts $out "localparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
puts $out "localparam int NOISE_BITS = [expr {max($noise, 1)}];"
close $out

set out [open $work/dut.svh w]
puts $out "$top dut ("
puts $out "  [join $connections ",\n  "]"
puts $out ");"
close $out

set out [open $work/files.f w]
puts $out "+incdir+[file normalize $work]"
foreach file [kit_model_files] { puts $out $file }
puts $out [file normalize $work/cells.v]
# behavioural models of the level's macros, such as SRAMs, from SCAN_MODELS
if {[info exists ::env(SCAN_MODELS)]} {
    foreach file $::env(SCAN_MODELS) {
        if {![file exists $file]} { fail "no model $file" }
        puts $out [file normalize $file]
    }
}
foreach netlist [setting NETLISTS] { puts $out [file normalize $netlist] }
puts $out $root/tb/scan/scan_shift_tb.sv
close $out

puts "scan shift: $top has $chain_count chains of [join $lengths {, }] flops ($flops in all),\
    [llength [lsearch -all $inverts 1]] of them inverting; $models cell models written"
