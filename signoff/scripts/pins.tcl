# the tile's pin plan: each port on its edge and layer, activations at their
# element row's height, weights and drains at their column's position, and
# every output pin level with the input that it passes on, so that a hop
# between tiles is a straight wire across the channel
set check pins
source signoff/scripts/load.tcl

set rows 4
set columns 8
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [expr {round(0.001 * $dbu)}]

proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "port $name has no pin" }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}

proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    set die $::die
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y1 >= [$die yMax]} { return north }
    if {$y0 <= [$die yMin]} { return south }
    return inside
}

# ports by edge and layer
set plan {
    act_in {west M4} act_tag_in {west M4} act_out {east M4} act_tag_out {east M4}
    wgt_in {north M3} drain_in {north M3} wgt_out {south M3} drain_out {south M3}
    rst_n {west M4} step {west M4} drain_shift {west M4} scan_en {west M4}
    scan_in {west M4} scan_out {west M4} clk {south M5}
}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    regsub {\[[0-9]+\]$} $name {} base
    if {![dict exists $plan $base]} { fail "port $name is not in the pin plan" }
    lassign [dict get $plan $base] edge layer
    set box [pin_box $name]
    if {[edge_of $box] ne $edge} { fail "$name is on the [edge_of $box] edge, not the $edge" }
    if {[lindex $box 4] ne $layer} { fail "$name is on [lindex $box 4], not $layer" }
    incr checked
}

proc centre {box axis} {
    lassign $box x0 y0 x1 y1
    expr {$axis eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}
}

# rows and columns of the element grid, row 0 in the north
set row_height [expr {double([$core dy]) / $rows}]
set column_width [expr {double([$core dx]) / $columns}]
foreach {in out width} {act_in act_out 8 act_tag_in act_tag_out 3} {
    for {set bit 0} {$bit < $rows * $width} {incr bit} {
        set row [expr {$bit / $width}]
        set y [centre [pin_box $in\[$bit\]] y]
        set top [expr {[$core yMax] - $row * $row_height}]
        if {$y > $top || $y < $top - $row_height} { fail "$in\[$bit\] is outside row $row" }
        if {abs($y - [centre [pin_box $out\[$bit\]] y]) > $tolerance} { fail "$out\[$bit\] is not level with $in\[$bit\]" }
    }
}
foreach {in out width} {wgt_in wgt_out 8 drain_in drain_out 32} {
    for {set bit 0} {$bit < $columns * $width} {incr bit} {
        set column [expr {$bit / $width}]
        set x [centre [pin_box $in\[$bit\]] x]
        set left [expr {[$core xMin] + $column * $column_width}]
        if {$x < $left || $x > $left + $column_width} { fail "$in\[$bit\] is outside column $column" }
        if {abs($x - [centre [pin_box $out\[$bit\]] x]) > $tolerance} { fail "$out\[$bit\] is not in line with $in\[$bit\]" }
    }
}

# the clock at the middle of the south edge, within a micron
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {abs([centre [pin_box clk] x] - $middle) > $dbu} { fail "clk is not at the middle of the south edge" }

pass "$checked signal pins on their edges and layers, rows and columns in line"
