# gemm_top clock tree
# clk: a buffered trunk from the south-west pin, an H-tree in the channels to
# the 16 tile clock pins, and branches from the trunk to the north, west and
# south regions of the top, whose leaf trees the tree builder makes.
# reg_clk: the tree builder's own small tree from its pin.

set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# channels
# The tiles' clock pins stand at the middle of their south edges, so the
# pins of tile row r lie in the channel below that row (the drain band for
# row 3). Vertical channel k runs between tile columns k and k + 1.
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set tile_box($row,$column) [box_microns [[$layout findInst u_tile_${row}_${column}] getBBox]]
    }
}
set channel [expr {[lindex $tile_box(0,1) 0] - [lindex $tile_box(0,0) 2]}]
for {set column 0} {$column < 3} {incr column} {
    set vertical($column) [expr {[lindex $tile_box(0,$column) 2] + $channel / 2}]
}
for {set row 0} {$row < 4} {incr row} {
    set pin_channel($row) [expr {[lindex $tile_box($row,0) 1] - $channel / 2}]
    set row_middle($row) [expr {([lindex $tile_box($row,0) 1] + [lindex $tile_box($row,0) 3]) / 2}]
}
set array_box [list [lindex $tile_box(3,0) 0] [lindex $tile_box(3,0) 1] [lindex $tile_box(0,3) 2] [lindex $tile_box(0,3) 3]]
set core [box_microns [$layout getCoreArea]]
set west_band [expr {([lindex $core 0] + [lindex $array_box 0]) / 2}]

# legal places for the tree's buffers
# Each buffer goes to the free row site nearest its target, clear of taps,
# end caps and the buffers placed before it, and is made firm so that
# legalization moves the other cells around it.
set blocked {}
foreach inst [$layout getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED} && ![[$inst getMaster] isBlock]} {
        lappend blocked [box_microns [$inst getBBox]]
    }
}

proc overlaps {box others} {
    lassign $box xl yl xh yh
    foreach other $others {
        lassign $other oxl oyl oxh oyh
        if {$xl < $oxh && $xh > $oxl && $yl < $oyh && $yh > $oyl} { return 1 }
    }
    return 0
}

proc place_buffer {inst x y} {
    global layout blocked dbu
    set width [microns [[$inst getMaster] getWidth]]
    set near {}
    foreach other $blocked {
        lassign $other oxl oyl oxh oyh
        if {$oxh > $x - 20 && $oxl < $x + 20 && $oyh > $y - 10 && $oyl < $y + 10} { lappend near $other }
    }
    set best {}
    foreach row [$layout getRows] {
        lassign [box_microns [$row getBBox]] rxl ryl rxh ryh
        set distance_y [expr {abs(($ryl + $ryh) / 2 - $y)}]
        if {$distance_y > 6.0 || $rxh < $x - 12 || $rxl > $x + 12 || $rxh - $rxl < $width} { continue }
        set site [microns [[$row getSite] getWidth]]
        set start [expr {min(max($x - $width / 2, $rxl), $rxh - $width)}]
        set start [expr {$rxl + round(($start - $rxl) / $site) * $site}]
        for {set step 0} {$step < 100} {incr step} {
            set found 0
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $site}]
                if {$left < $rxl - 1e-6 || $left + $width > $rxh + 1e-6} { continue }
                set box [list $left $ryl [expr {$left + $width}] $ryh]
                if {[overlaps $box $near]} { continue }
                set cost [expr {abs($left + $width / 2 - $x) + $distance_y}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $box [$row getOrient]] }
                set found 1
                break
            }
            if {$found} { break }
        }
    }
    if {$best eq ""} { error "no free site near $x $y for [$inst getName]" }
    lassign $best cost box orient
    $inst setOrient $orient
    $inst setLocation [expr {round([lindex $box 0] * $dbu)}] [expr {round([lindex $box 1] * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend blocked $box
}

# A buffer at (x, y) driven by net input; returns its output net.
set tree_nets {}
proc tree_buffer {name master x y input} {
    global layout
    set inst [odb::dbInst_create $layout [[ord::get_db] findMaster $master] $name]
    place_buffer $inst $x $y
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $layout ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::tree_nets [$output getName]
    return $output
}

# Repeaters along a path of points, one every step um or at each corner;
# returns the last one's output net.
proc tree_path {prefix master points step input} {
    set net $input
    set index 0
    set previous [lindex $points 0]
    set travelled 0.0
    foreach point [lrange $points 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set pieces [expr {max(1, int(ceil($length / $step)))}]
        for {set piece 1} {$piece <= $pieces} {incr piece} {
            set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
            set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
            set net [tree_buffer ${prefix}_$index $master $x $y $net]
            incr index
        }
        set previous $point
    }
    return $net
}

# clock loads
# The tiles go on the H-tree, the SRAMs wait until the leaf trees stand,
# and every other sink joins the branch of its region. Clock gates with few
# registers behind them form a branch of their own in each region: at a
# leaf of the region's tree they would clock their registers a gate and a
# buffer late.
# A register counts where it stands, a clock gate where its registers stand.
proc sink_place {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        if {$gated ne "NULL"} {
            foreach load [$gated getITerms] {
                if {[$load isOutputSignal]} { continue }
                lassign [box_microns [[$load getInst] getBBox]] xl yl xh yh
                set sum_x [expr {$sum_x + ($xl + $xh) / 2}]
                set sum_y [expr {$sum_y + ($yl + $yh) / 2}]
                incr count
            }
        }
        if {$count} { return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
    lassign [box_microns [$inst getBBox]] xl yl xh yh
    list [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]
}

proc small_gate {inst} {
    global setup
    set gated [[$inst findITerm GCLK] getNet]
    expr {$gated ne "NULL" && [$gated getITermCount] - 1 <= $setup(early_gate_sinks)}
}

set clock_net [[$layout findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set region_pins {north {} west {} south {}}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    $iterm disconnect
    if {[$master getName] eq "gemm_tile"} {
        dict set tile_pins [$inst getName] $iterm
        continue
    }
    if {[$master isBlock]} {
        lappend sram_pins $iterm
        continue
    }
    lassign [sink_place $inst] x y
    if {$y < [lindex $array_box 1]} {
        set region south
    } elseif {$x < [lindex $array_box 0]} {
        set region west
    } elseif {$y > $row_middle(0)} {
        set region north
    } elseif {$y < $row_middle(3)} {
        set region south
    } else {
        set region west
    }
    if {[string match ICG* [$master getName]] && [small_gate $inst]} { append region _gates }
    dict lappend region_pins $region $iterm
}
if {[dict size $tile_pins] != 16} { error "expected 16 tile clock pins on clk, found [dict size $tile_pins]" }
dict for {region pins} $region_pins { puts "clock: [llength $pins] sinks in the $region region" }

# trunk
# North along the west band to the channel below tile row 2, east along it
# to the middle vertical channel, and north to the root beside the middle
# of tile row 2.
set pin_box [box_microns [[$layout findBTerm clk] getBBox]]
set pin_x [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
set root_x $vertical(1)
set root_y $row_middle(2)
set trunk_points [list \
    [list $west_band [lindex $core 1]] \
    [list $west_band $pin_channel(2)] \
    [list $root_x $pin_channel(2)] \
    [list $root_x $root_y]]
set entry [tree_buffer clk_entry $setup(trunk_buffer) $pin_x [expr {[lindex $core 1] + 0.5}] $clock_net]
set root_net [tree_path clk_trunk $setup(trunk_buffer) $trunk_points $setup(trunk_step) $entry]

# The last trunk buffer is the H-tree's root. A second buffer beside it,
# on the same input, drives the region branches, so that the H-tree's root
# net carries only the two spines.
set root_feed [[[[$root_net getFirstOutput] getInst] findITerm A] getNet]
set region_root [tree_buffer clk_regions $setup(trunk_buffer) $root_x $root_y $root_feed]

# H-tree
# From the root the spine runs up and down the middle channel, a tile pitch
# each way, to the middles of tile rows 1 and 3, and from there half a pitch
# each way to the four channels that hold the tile pins. In each channel a
# buffer at the middle drives one a pitch to each side, between two tiles,
# which feeds both of their pins half a pitch away. Every tile pin is
# therefore three tile pitches of wire and four buffers from the root.
set spine(0) [tree_buffer clk_spine_north $setup(tree_buffer) $root_x $row_middle(1) $root_net]
set spine(1) [tree_buffer clk_spine_south $setup(tree_buffer) $root_x $row_middle(3) $root_net]
for {set row 0} {$row < 4} {incr row} {
    set feed [tree_buffer clk_channel_$row $setup(tree_buffer) $root_x $pin_channel($row) $spine([expr {$row / 2}])]
    foreach side {west east} column {0 2} {
        set vertical_index [expr {$column == 0 ? 0 : 2}]
        set pair [tree_buffer clk_pair_${row}_$side $setup(tree_buffer) $vertical($vertical_index) $pin_channel($row) $feed]
        foreach tile_column [list $column [expr {$column + 1}]] {
            [dict get $tile_pins u_tile_${row}_${tile_column}] connect $pair
        }
    }
}

# region branches
# The north and south branches run from the region root along the middle
# channel to their region's middle, where a tap drives the leaf tree. The
# west band's branch leaves the trunk at its corner in the band instead,
# which spares it the way to the root and back; its first buffer stands at
# the corner, so that the trunk carries no more wire.
set north_y [expr {([lindex $array_box 3] + [lindex $core 3]) / 2}]
set south_y [expr {([lindex $core 1] + [lindex $array_box 1]) / 2}]
set west_y [expr {([lindex $array_box 1] + [lindex $array_box 3]) / 2}]
set trunk_corner [[[$layout findInst clk_trunk_0] findITerm Y] getNet]
set region_points [dict create \
    north [list [list $root_x $root_y] [list $root_x $north_y]] \
    south [list [list $root_x $root_y] [list $root_x $south_y]] \
    west [list [list $west_band $pin_channel(2)] [list $west_band $pin_channel(2)] [list $west_band $west_y]]]
set region_sources [dict create north $region_root south $region_root west $trunk_corner]
set tap_nets {}
dict for {region pins} $region_pins {
    if {![llength $pins]} { continue }
    set base [lindex [split $region _] 0]
    set points [dict get $region_points $base]
    set tap [tree_path clk_${region} $setup(tree_buffer) $points $setup(trunk_step) [dict get $region_sources $base]]
    foreach iterm $pins { $iterm connect $tap }
    dict set tap_nets $region $tap
}

# The trunk, the H-tree and the branches route at twice the width and the
# spacing of the layer.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $tree_nets { assign_ndr -ndr clock_trunk -net $name }

# gated branches
# Each clock gate output gets its own leaf tree. A gate with many registers
# behind it would add its whole subtree after a leaf of the region's tree,
# so it takes its clock from the region tap's input, one buffer ahead of the
# tap, and its subtree grows beside the region's. The gates' own branches
# are left as they are.
set gated_nets {}
set early_gates {}
dict for {region tap} $tap_nets {
    set tap_input [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
    foreach iterm [$tap getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} { continue }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} { continue }
        lappend gated_nets [$gated getName]
        if {![string match *_gates $region] && [$gated getITermCount] - 1 > $setup(early_gate_sinks)} {
            $iterm disconnect
            $iterm connect $tap_input
            dict set early_gates [$inst getName] $region
            puts "clock: [$inst getName] with [expr {[$gated getITermCount] - 1}] registers ahead of the $region tap"
        }
    }
}

# leaf trees
set leaf_nets [lmap net [dict values $tap_nets] { $net getName }]
lappend leaf_nets {*}$gated_nets [[[$layout findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $setup(clock_buffers) -root_buf $setup(clock_root) \
    -max_skew $setup(max_skew) -max_slew $setup(clock_slew)

# SRAM clocks
# Each SRAM takes its clock from a buffer of its own beside its clock pin,
# driven by the net above the south region's leaf buffer nearest that pin,
# so that it is clocked with the registers around it and the leaf's own
# registers keep their clock slew.
set leaves {}
foreach iterm [dict get $region_pins south] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    dict set leaves [$net getName] [list [$driver getInst] {*}[box_microns [[$driver getInst] getBBox]]]
}
set sram_index 0
foreach iterm $sram_pins {
    lassign [box_microns [$iterm getBBox]] xl yl xh yh
    set x [expr {($xl + $xh) / 2}]
    set y [expr {($yl + $yh) / 2}]
    set best {}
    dict for {name leaf} $leaves {
        lassign $leaf buffer lxl lyl lxh lyh
        set distance [expr {abs(($lxl + $lxh) / 2 - $x) + abs(($lyl + $lyh) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $buffer] }
    }
    set parent [[[lindex $best 1] findITerm A] getNet]
    set sram_clock [tree_buffer clk_sram_$sram_index $setup(sram_clock_buffer) $x $y $parent]
    $iterm connect $sram_clock
    incr sram_index
    puts [format "clock: %s from %s, beside the leaf %s %.1f um away" [[$iterm getInst] getName] \
        [$parent getName] [[lindex $best 1] getName] [lindex $best 0]]
}

# latency measures
source $flow_dir/$block/latency.tcl
proc mean_late_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

proc gated_registers {net} {
    set pins {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} { continue }
        set inst [$load getInst]
        if {[string match clkbuf* [$inst getName]]} {
            lappend pins {*}[gated_registers [[$inst findITerm Y] getNet]]
        } else {
            lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]]
        }
    }
    return $pins
}

proc region_registers {iterms} {
    set pins {}
    foreach iterm $iterms {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { continue }
        lappend pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
    return $pins
}

# Clock gates on a net, which belong to the branch of the buffer beside
# them: a large gated branch hangs on the input of its region's first buffer
# where the region's path has only that buffer. The north and south paths
# share the region root, so a gate moved ahead of one region's tap stays
# with that region.
proc gate_loads {net branch} {
    global early_gates
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set name [[$iterm getInst] getName]
        if {[dict exists $early_gates $name] && [dict get $early_gates $name] ne $branch} { continue }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
    }
    return $loads
}

# A chain of delay buffers in front of one tree buffer, beside it, and its
# removal. The clock gates beside the buffer move behind the chain with it,
# so that their branches get the same delay.
proc delay_chain {first_name branch count} {
    global layout setup
    set prefix clk_$branch
    set first_inst [$layout findInst $first_name]
    set first [$first_inst findITerm A]
    lassign [box_microns [$first_inst getBBox]] x y
    set net [$first getNet]
    set gates [gate_loads $net $branch]
    $first disconnect
    foreach gate $gates { $gate disconnect }
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $layout [[ord::get_db] findMaster $setup(delay_buffer)] ${prefix}_delay_$index]
        place_buffer $inst $x $y
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $layout ${prefix}_delay_${index}_net]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
    }
    $first connect $net
    foreach gate $gates { $gate connect $net }
}

proc remove_delay_chain {first_name branch count} {
    global layout blocked
    set prefix clk_$branch
    set first [[$layout findInst $first_name] findITerm A]
    set head [[[$layout findInst ${prefix}_delay_0] findITerm A] getNet]
    set gates [gate_loads [$first getNet] $branch]
    $first disconnect
    foreach gate $gates { $gate disconnect }
    for {set index 0} {$index < $count} {incr index} {
        set inst [$layout findInst ${prefix}_delay_$index]
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set blocked [lrange $blocked 0 end-$count]
    $first connect $head
    foreach gate $gates { $gate connect $head }
}

# Estimates from global routes, which place each clock wire on its layer,
# redone around each edit of the tree.
proc route_estimate {{edit {}}} {
    if {$edit eq ""} {
        global_route -allow_congestion
    } else {
        global_route -start_incremental
        uplevel 1 $edit
        global_route -end_incremental -allow_congestion
    }
    estimate_parasitics -global_routing
}

# balance
# The tiles' registers see the mean arrival at the tile clock pins plus the
# tile's own tree, which its Liberty gives as the clock tree path at that
# pin's slew; each region's are the mean arrival at its own. All of them
# are brought to the latest of these, on estimates from global routes, by a
# chain of delay buffers beside the first buffer of each earlier branch
# (the H-tree's root for the tiles), sized from one trial. The port budgets
# count from the mean of the top's registers, so those at the ports stay
# near it too. Each chain is rounded down, leaving its branch up to one
# delay buffer early: the routed round adds delay buffers ahead of early
# branches on extracted wires but takes none out of late ones, so a branch
# left late delays every other branch (the south gates' branch, rounded up
# from 3.5 buffers, set the routed round's target 22.6 ps above the tiles
# on the first layout of the present outline).
set_propagated_clock [all_clocks]
route_estimate
set tile_clock_pins [lmap name [dict keys $tile_pins] { get_pins $name/clk }]
set root_name [[[$root_net getFirstOutput] getInst] getName]

proc branch_latency {branch} {
    global tile_clock_pins region_pins
    if {$branch eq "tiles"} {
        set slew [expr {[tcl::mathop::+ {*}[lmap pin $tile_clock_pins { get_property $pin slew_max_rise }]] / 16}]
        return [expr {[mean_late_arrival $tile_clock_pins] + [tile_tree_latency $slew]}]
    }
    set pins [dict get $region_pins $branch]
    set registers {}
    foreach iterm $pins {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers {*}[gated_registers [[[$iterm getInst] findITerm GCLK] getNet]]
        }
    }
    if {![string match *_gates $branch]} {
        lappend registers {*}[region_registers $pins]
    }
    mean_late_arrival $registers
}

set branches [dict create tiles $root_name]
dict for {region pins} $region_pins {
    if {[llength $pins]} { dict set branches $region clk_${region}_0 }
}
set latencies {}
dict for {branch first} $branches { dict set latencies $branch [branch_latency $branch] }
set target [tcl::mathfunc::max {*}[dict values $latencies]]
puts [format "clock: branches %s, target %.1f ps" \
    [join [lmap {branch time} $latencies { format "%s %.1f" $branch $time }] {, }] $target]

dict for {branch first} $branches {
    set before [dict get $latencies $branch]
    set lag [expr {$target - $before}]
    if {$lag < $setup(balance_tolerance)} { continue }
    route_estimate { delay_chain $first $branch 4 }
    set stage [expr {([branch_latency $branch] - $before) / 4}]
    set count [expr {max(0, int(floor($lag / $stage)))}]
    route_estimate {
        remove_delay_chain $first $branch 4
        if {$count} { delay_chain $first $branch $count }
    }
    puts [format "clock: %s %.1f ps, %d delay buffers of %.1f ps, now %.1f ps" \
        $branch $before $count $stage [branch_latency $branch]]
}
